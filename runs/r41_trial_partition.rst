r41: gated branches of the 2.0 trial partition
==============================================

The trial partition of release 2.0 is ``mms_port`` synthesized with clock
gates on the six banks of ``flow/mms_port/clock_gates.txt`` and laid out by
the 2.0 flow to a routed database. Synthesis put 202 gates
(``ICGx1_ASAP7_75t_R``, eight bits a gate) in front of 1,616 bits and kept the
23 gates of the RTL. We read back every gated branch of that database, the
Liberty check at each gate's ``ENA``, and the layout figures, and compared the
gated banks with their D-pin slack in release 1.1 (run r39). No layout was
changed.

The routed results were copied unchanged from the trial's build
(``6_final.odb`` sha256 ``a8b3fccb...``, ``6_final.spef`` ``7835694e...``)
into a build folder of our own, with the trial's synthesis folder, and the
targets were run on it without their layout prerequisites::

  make BUILD=<folder> RELEASE=2.0 -o mms_port-final mms_port-figures
  make BUILD=<folder> RELEASE=2.0 -o mms_port-final mms_port-gates \
    GATE_BASELINE=<1.1 power-banks folder of r39>

Both passed.

Skew and gated branches
-----------------------

The figures repeat those that the trial's own figures run wrote: skew at SS
of 54.4 ps on ``core_clk``, 32.9 ps on ``rx_clk`` and 21.8 ps on ``tx_clk``,
insertion 253.0, 151.2 and 134.2 ps. Every figure but the new ones came out
the same. Hold buffers are 3,173 cells with 276.1 um2, 3.92% of the cell
area.

The tree builder put one ``BUFx16f_ASAP7_75t_L`` (174 gates) or two
``BUFx4_ASAP7_75t_L`` (28) behind every inferred gate. The BUFx16f is the
root buffer of the tree settings, taken for each gated net as for a clock
root: 55.8 um2 over the 174, for eight flops each. Its power was not
measured. Their ``CLK`` pins see the clock at 148.4 to 153.9 ps
(early, SS), about one leaf level above their registers. The branches
(arrivals at the registers behind the gates, in ps) against the free
registers of each domain:

========== ====== ===== ====== =============== =============== ============ ============
domain     corner gates behind branches        free registers  earliest     latest
========== ====== ===== ====== =============== =============== ============ ============
core_clk   SS     219   3,936  199.7 to 253.0  198.7 to 244.3  +1.0         +8.7
rx_clk     SS     6     876    118.4 to 151.2  121.8 to 147.7  -3.4         +3.5
tx_clk     SS     0     0      \-              112.4 to 134.2  \-           \-
core_clk   FF     219   3,936  119.8 to 152.2  124.3 to 153.5  -4.5         -1.3
rx_clk     FF     6     876    67.3 to 85.3    71.3 to 87.1    -4.0         -1.8
========== ====== ===== ====== =============== =============== ============ ============

``core_clk`` holds the 202 inferred gates and 17 of the RTL, ``rx_clk`` the
six receive FIFO rows. The last two columns are the earliest branch less the
earliest free register and the latest branch less the latest free register.
The latest ``core_clk`` sink (``u_tx_merge.pre_slot_state[3][5]``) is behind
an inferred gate, so the gated branches add 8.7 ps to the domain's skew (the
free registers alone span 45.6 ps). Every branch lies well inside the window
that the check allows (164.3 to 278.7 ps for ``core_clk`` at SS).

Enable checks and banks
-----------------------

The worst ``ENA`` setup slack at SS is 107.5 ps among the inferred gates
(``clockgate$_66``, ``pre_slot_data``) and 66.8 ps among the RTL's
(``u_rx_align.u_buffer.g_entry[1].u_gate.u_icg``). The worst hold slack at
FF is 101.0 ps (``clockgate$_111``) and 111.6 ps (``u_tx_fifo.g_row[0]``).

Each gated bank at SS, with its worst D-pin slack in release 1.1 (r39) and
in the trial. The difference is the 1.1 slack less the trial's ``ENA``
slack, the slack that the gate took from the enable:

================================== ==== ===== ======== ===== ========== =======
bank                               bits gates ENA (ps) 1.1 D difference trial D
================================== ==== ===== ======== ===== ========== =======
``u_tx_merge.exp_slot_data``       512  64    156.2    84.8  -71.4      481.0
``u_tx_merge.pre_slot_data``       640  80    107.5    111.6 +4.1       449.7
``u_tx_merge.pre_slot_state``      160  20    412.7    387.7 -25.0      453.3
``u_tx_merge.u_exp_crc.end_crc_q`` 32   4     415.8    71.1  -344.7     81.0
``u_tx_pre_reg.out_q``             136  17    192.2    96.3  -95.9      86.2
``u_tx_pre_reg.skid_q``            136  17    410.9    112.0 -298.9     141.7
================================== ==== ===== ======== ===== ========== =======

In 1.1 the worst D path of the three ``u_tx_merge`` slot banks was their
enable, which fans out through two buffer levels into an AO32 mux before
each D (57.7 to 67.5 ps at SS). Behind gates each slot's enable drives one
``ENA`` pin for eight bits in place of a mux at every bit, and that relief
outweighs the gate for all but ``pre_slot_data``. The other three banks were limited in 1.1 by
data paths (the CRC for ``end_crc_q``, the ``tx_pre_*`` inputs for ``out_q``
and ``skid_q``), so their difference only says that the enable was never
their limit. ``out_q`` lost 10.1 ps at its D pins from one layout to the other,
although its mux is gone.

The gate's own penalty
----------------------

Apart from the fanout, the gate moves the enable's required time earlier.
The gate's clock arrives about 50 ps before that of its registers, and its
setup at ``ENA`` is 78.7 ps against 29.5 to 30.1 ps at the D pin of the
flop. Read by hand in a session on the trial at SS (arrival plus slack at each
pin), the required time at ``ENA`` of the 202 inferred gates lies 52.5 to
99.6 ps before the earliest one at the D pins of its own branch. Less the
smallest mux that the gate removes (57.7 ps), an enable of unchanged fanout
loses up to 42 ps.

Rule
----

- A bank may be gated when its 1.1 D-pin slack at SS is at least 62 ps: the
  42 ps that the gate takes from an enable of unchanged fanout, and 20 ps,
  twice the change of ``out_q`` between the two layouts.
- A wide bank whose enable was its limit gains from the gate (up to 71.4 ps
  in the trial), so the rule is conservative there.
- The trial gated 8 bits behind each gate, as synthesis chose. At this width
  the branches stayed within 8.7 ps of the free registers.

``end_crc_q`` (71.1 ps) meets the rule. At the top, ``u_regs1.count_q``
(58.4 ps in r39) falls just short.

Not run or not checked
----------------------

- The second trial (other bank list) was being rebuilt during this run, and
  its synthesis was newer than its routed database, so it was not read.
- The top, since no 2.0 top was routed. ``mms_top-gates`` has not run.
- Sign-off on the trial, and shift mode. The read-back times functional mode
  only.
- The 1.1 slack of the enable paths of the three data-limited banks was not
  measured, and a bank narrower than 32 bits was not in the trial, so the
  42 ps penalty comes from the required times and not from a measured bank.

``make checks-test`` passed. The gated-branch check refused each of its 14
bad report pairs and an empty register list.
