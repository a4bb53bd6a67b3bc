r36: sign-off's RTL check without the register keep policy
==========================================================

Synthesis keeps every register under its RTL name and polarity, and run r24
put the cost of that policy at 2,371 cells for the top. The policy was held
for sign-off's RTL check, while that check's own help says that renamed,
merged and cloned registers are handled. We settled the question on the
partition, where the free synthesis merges or drops 20 registers, with one
run of sign-off's logic group on a partition netlist synthesized without the
policy. The RTL check failed, so the policy stays.

Netlists
--------

The synthesis script now takes ``keep=0``, which leaves out the register
policy and the keeping of constant and equal registers. ``-same_polarity``
stays. With the default, ``make synth-port`` gave a netlist byte for byte
equal to the one of release 1.0 (``cmp``, sha256 8f40b450cef7). The run
without the policy repeats the figures of r24.

========================== =========== =========== =========== ========= =========== =============
partition netlist          cells       logic cells registers   area um2  merged /    sha256
                                       (sign-off)                        removed
========================== =========== =========== =========== ========= =========== =============
policy kept (default)      35,849      35,843      9,486       5,803.3   0 / 35      8f40b450cef7
without the policy         36,246      36,240      9,466       5,757.6   18 / 37     702044ef2915
========================== =========== =========== =========== ========= =========== =============

The 35 removed registers of both runs are never read. The free run also
removes ``u_rx_parse.dec_term_end_q[4]`` and ``u_tx_merge.end_check_q[2]``
as constant 0 and merges the other 18 registers listed in r24.

Commands
--------

Synthesis, with the Makefile's partition arguments, its own ``out=``, and
no ``record=``:

.. code-block:: text

   tools/synth.tcl top=mms_port out=build/mms_port/synth_free sdc=constraints/mms_port_func.sdc \
     parameter=CDC_DEPTH=6 reset=core_rst_n reset=rx_rst_n reset=tx_rst_n keep=0 <PORT_RTL>

Sign-off writes the final netlist from ``files.def``, so the router linked
the netlist and wrote it as an unplaced DEF on the partition's outline:

.. code-block:: tcl

   set platform $::env(FLOW_HOME)/platforms/asap7
   read_lef $platform/lef/asap7_tech_1x_201209.lef
   foreach vt {R L SL} {
     read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
   }
   read_verilog build/mms_port/synth_free/mms_port.v
   link_design mms_port
   initialize_floorplan -die_area {0 0 59.994 231.66} -core_area {0 0 59.994 231.66} -site asap7sc7p5t
   write_def build/keep/mms_port_free.def

The configuration was a copy of ``signoff/mms_port.toml`` at
``build/keep/mms_port.toml`` whose only change is ``files.synth =
"build/mms_port/synth_free/mms_port.v"``. The DEF came in through ``[vars]``:

.. code-block:: text

   signoff run build/keep/mms_port.toml -D def=build/keep/mms_port_free.def \
     --only logic -j 4 --out build/keep/signoff_logic

The group took 5 min 47 s. Synthesis took 12 s.

Result
------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 22 s
   FAIL  structure    4 of 6 items passed, 23 s
           fail constant_output: 4 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": scan_en, scan_in[0], scan_in[1], scan_in[2], scan_in[3]
   PASS  equiv        5 of 5 items passed, 30 s
   PASS  crossings    8 of 8 items passed, 84 s
   FAIL  rtl          4 of 5 items passed, 342 s
           fail registers: 197 of 9446 registers' next states differ from the RTL: u_rx_align.word_bytes, u_rx_align.a_bytes[3], u_rx_align.a_bytes[4], u_rx_align.a_fill_data[3], u_rx_align.a_lanes[0] and 192 more
           note: 43 registers of the RTL have no partner: u_rx_parse.in_term_q[0], u_rx_parse.in_near_pos_q[1], u_rx_parse.in_near_pos_q[0], u_rx_parse.in_near_end_q[3], u_rx_parse.fill_q[2] and 38 more
           note: 24 registers of the final netlist have no partner: u_rx_parse.fill_q[0], u_rx_parse.fill_q[1], u_rx_parse.fill_q[2], u_rx_parse.fill_q[3], u_rx_parse.rotate_q[0] and 19 more
   SIGNOFF FAIL mms_port (not signed off): 3 passed; failed: rtl, structure; not applicable: frozen

The RTL check proved the ports, all 438 outputs, and the clocks and resets
of 9,444 registers. Release run r34 passed the same check on the routed
partition with 9,322 of 9,486 registers proved and the other 164, all in
CRC units, left to 64 random runs.

========================================== ================== ==================
RTL check                                  r34 (routed,       r36 (synthesized,
                                           policy kept)       without policy)
========================================== ================== ==================
registers without a partner, RTL / netlist 0 / 0              43 / 24
registers unmatched or different           0                  197
registers undecided                        164                477
random runs                                64, no difference  none reported
check time                                 2,057 s            342 s
========================================== ================== ==================

The structure failures come from judging a netlist from before scan
insertion, whose scan ports are still tied off. The routed netlist has the
chains stitched and passed in r34. They say nothing about the policy.

Cause
-----

The check does not follow the registers that synthesis merged. The merged
twins (``in_near_pos_q``, ``in_near_end_q[4:3]``, ``in_term_q[0]``, nine
bits of ``word_rotate`` and ``cmd_delimiter[1,5,6]``) have no partner, and
every register whose next state reads one of them is then left unpaired or
unproved, even where its name is the same on both sides. ``fill_q`` and
``rotate_q`` are loaded from ``fill_after``, which adds ``in_near_end_q``.
From them the unpaired set runs through the parse stage's word registers
into the aligner's first stage (128 bits of ``a_lanes``, ``a_bytes``,
``a_fill_data``), through ``in_term_q`` into the terminate decoder of
``u_rx_parse`` (``dec_term_at_q``, ``dec_term_end_q`` and the other
``dec_*_q`` flags), and from the delimiter bits into the six bits of every
transmit FIFO row that store them (``data_q[49]``, ``[53]``, ``[54]``,
``[113]``, ``[117]``, ``[118]``). Of the 197, 196 are listed as unmatched
and one (``u_rx_align.word_bytes``, the check's name for the parse stage's
output register) as different. The two registers removed as constant gave
no failure.

The netlist itself is right. The project's equivalence check, run on the
same DEF with the free run's stages, proved it equal to the RTL in 24 s
(EQUIVALENT). That check does not pair registers one to one and starts from
reset, which is what a merge of registers that are equal from reset on
needs.

.. code-block:: text

   tools/equiv.sh mms_port build/keep/mms_port_free.def build/mms_port/synth_free/stages \
     build/keep/equiv_free CDC_DEPTH=6 -- <PORT_RTL>

The policy therefore stays in the flow, and ``keep=0`` is kept for size
studies only.

Not run
-------

- The top was not synthesized without the policy for this run. In r24 its
  free run merged and dropped no register, so this result does not show
  whether the RTL check would fail there. The 2,371 cells stay open for a
  later area job, which would have to run the RTL check on the top.
- The free netlist was not laid out, and scan was not inserted into it.
- Listing ``u_rx_parse`` and ``u_rx_align`` under ``[[retimed]]``, which
  would leave their registers to random runs, was not tried.
