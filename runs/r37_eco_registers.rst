r37: the partition's registers without function out by ECO
============================================================

Release 1.0 keeps seven registers of ``u_rx_parse`` that serve no function
(``in_near_end_q[4:0]``, ``dec_term_end_q[4]``, ``in_near_at_q[0]``, run
r24). A resynthesis without them spread the mapping by 375 cells, so release
1.1 takes them out of the routed 1.0 database of ``mms_port`` instead. The
RTL change is ``eco/mms_rx_parse.patch``, applied by ``make eco-rtl`` to a
copy of ``rtl/``. The layout change is ``flow/scripts/eco_registers.tcl``,
run by ``make mms_port-eco`` on the 1.0 ``6_final.odb``. No cell is
synthesized or placed again, and the top's own layout is the 1.0 one.

The script
----------

Each register of ``ECO_REGISTERS`` (``flow/mms_port/eco.mk``) names a
register that stays and the relation between the two. The script checks the
relation in the database before it changes anything:

========================== =========== ============================== =====
register                   relation    register that stays            loads
========================== =========== ============================== =====
``in_near_end_q[0]``       twin        ``in_near_pos_q[0]``           1
``in_near_end_q[1]``       twin        ``in_near_pos_q[1]``           1
``in_near_end_q[2]``       complement  ``in_near_pos_q[2]``           2
``in_near_end_q[3]``       complement  ``in_near_pos_q[2]``           2
``in_near_end_q[4]``       twin        ``in_near_pos_q[2]``           1
``dec_term_end_q[4]``      constant 0                                 1
``in_near_at_q[0]``        twin        ``in_term_q[0]``               1
========================== =========== ============================== =====

A twin loads the same D net, a complement loads that net through one
inverter, and the constant register loads a tie cell. Each register's scan
input takes over the scan input of the register after it in the chain, so
the seven chain links close over the gaps. In each freed site a new cell
drives the register's old output net from the output of the register that
stays: a buffer for a twin, an inverter for a complement (the flops have an
inverted output only), and a tie cell of the opposite value for the
constant. The inverter ``rebuffer3459`` and the tie cell ``_63088_`` then
drive nothing and are removed. Fill goes into the rest of the freed sites,
the supply pins join the grid, and the 30 nets whose pins changed lose their
wires and are routed again incrementally. The router ended with 0
violations.

A first version wired the loads straight to the register that stays. It
missed setup at SS by 62.9 ps, since the twins of ``in_near_end_q[2:3]``
sit up to 35 um from the loads and the inverter of the twin already had
loads of its own. The cells in the freed sites keep each load's wire as
it was.

================================ ============ ============
figure                           1.0 (r34)    1.1 (r37)
================================ ============ ============
cells removed / added            \-           9 / 7
fill cells added                 \-           24
nets routed again                \-           30
cells moved or resized           \-           0 / 0
cell area, um2                   7,082.0      7,079.8
utilization (own figures)        53.92%       53.90%
die area, um2                    13,898       13,898
setup at SS / hold at FF, ps     +44.6 / +8.7 +44.6 / +8.7
power, mW                        21.9         21.9
================================ ============ ============

The freed cell area is 2.2 um2. Die and core stay those of 1.0, and the
DEF differs from the 1.0 DEF only in the 30 routed nets and the cells
above.

Sign-off
--------

``signoff/mms_port_eco.toml`` includes the same locked limits, takes the
synthesis of the patched copy (``make eco-synth``, 36,224 cells) as
``files.synth`` and the patched copy as the design, and freezes ports,
pins, pin order, outline, clock tree and placement against the 1.0 DEF,
with the nine removed cells under ``except``. Its goals are the script's
figures. A whole run of that configuration (``-j 6``, 42 minutes) gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 287 s
           note: clock_tree: frozen.except allows 7 changes
           note: placement: frozen.except allows 9 changes
   PASS  grid         7 of 7 items passed, 292 s
   PASS  slack        36 of 36 items passed, 804 s
   ERROR equiv        4 of 5 items passed, 1700 s
           error registers: 65 of 9479 registers' next states are undecided: u_rx_align.u_crc_exp.term_q[0], ...
   PASS  rtl          6 of 6 items passed, 2448 s
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL mms_port_eco (not signed off): 27 passed; failed: equiv, record

The record check needs a row written by ``--record``, which the release run
writes. An earlier trial without the ``global_connect`` step failed grid and
IR on the 14 supply pins of the new cells.

Equivalence
-----------

Sign-off's equivalence check leaves the next states of the ``term_q``
registers of two CRC units (``u_rx_align.u_crc_exp``,
``u_tx_merge.u_pre_crc``) undecided: 65 in this run, and 64 in a run of the
check alone at ``patience = 4``, so more time does not decide them. The
layout carries the 1.0 synthesis of those XOR trees, and the synthesis of
the patched copy maps them differently, so the check compares two unlike
structures. Its rtl check, against the patched RTL, passes on the same
layout. The project's equivalence check stands in (``make eco-equiv``, in
the own checks of 1.1). It compares the ECO'd DEF with the patched RTL from
reset and gave EQUIVALENT in 64 s. Given a copy of that DEF in which the
inverter of ``in_near_end_q[2]`` is a buffer, it did not pass (INCONCLUSIVE
after its 960 s search budget, exit 2). The row ``mms_port_eco:equiv``
in ``signoff/pending`` gives the reason.

The top
-------

``signoff/mms_top_eco.toml`` takes the ECO'd partition's GDS, LEF, Liberty
and sign-off report, and the patched RTL. The top's 1.1 database is a copy
of the 1.0 one. Sign-off refuses a start that equals the final layout, so
its ``[frozen]`` start is the 1.0 routed netlist, which keeps ports, netlist,
logic and clock tree. Placement and wires are not compared by that check.
The flow stage copies the 1.0 files unchanged, after checking with ``cmp``
that the ECO left the partition's LEF, which the top holds, as it was.

Own checks
----------

``make own-checks RELEASE=1.1`` ran on the 1.1 databases: layout figures
and skew schedule of both levels, legal placement, flat timing (4 passed),
the partition model against flat timing, loop paths, scan shift through
every chain of both levels, the reset simulation on the patched copy, the
receive FIFO proof and ``eco-equiv``. All passed. The model's worst
optimism is that of run r35 (+2.4 ps setup and +0.9 ps hold, both at
outputs).

Not run
-------

- The seven registers of the other three partitions are the same cells,
  since all four instances are one hardened block.
- No resynthesis of the partition was laid out for comparison.

Release run r38 rebuilt the ECO from a clean clone and gave the same sha256
for the partition's DEF, netlist, SPEF, GDS, LEF and Liberty views, and the
same sign-off results, with the record row written (``runs/signoff.rst``).
