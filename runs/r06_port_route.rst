r06: mms_port clock tree, routing and GDS
=========================================

The placed partition (r04) was taken on through the clock tree, global and
detailed routing, fill and GDS by the new ``make`` stages of
``flow/flow.mk`` (``mms_port-cts`` to ``mms_port-gds``), and its views for the
top were written from the routed database by ``make mms_port-views``. Timing
was judged at each stage by ``clock_STAGE.rpt`` and then by sign-off's timing
checks. Run r07 is the same flow with the two fixes below.

Flow
----

- The tree is built with LVT buffers (BUFx4 to BUFx12f, BUFx16f at the root)
  and a skew bound of 60 ps, with clock wires estimated on M5 in a hook ahead
  of the tree (``cts_setup.tcl``).
- The flow's own repair after the tree is off. Our hook (``cts_repair.tcl``)
  sets ``clock_tree_built``, reads the functional constraints again so that
  the port budgets count from the mean clock arrival, propagates the clocks,
  repairs setup and hold and legalizes.
- Repair and the reports see both corners (``CORNERS = slow fast``), so setup
  is repaired at SS and hold at FF, with 10 ps of hold in hand.
- Signals route on M2 to M6 over the M1 rails and pins.

The whole flow from the netlist to the GDS took 4 minutes on 4 threads.

Cause
-----

r06 routed clean and met functional timing at both corners, but sign-off
found two faults that the flow could not see:

- Hold in ``shift`` failed on 177 paths at FF, all from receive FIFO words
  (``rx_clk``) into core registers. In ``shift`` the clocks are separate
  clocks of one period, so the 90 ps by which the core tree is later than the
  receive tree counts against hold on every short crossing. The ``func``
  constraints cut these paths as a bounded crossing, while the ``shift``
  constraints had no such exception for the FIFO words, only for the
  pointers. In ``shift`` every scan flop takes its scan input, so these
  functional inputs are never captured.
- Slew at SS was 329 ps against the Liberty limit of 320 ps on 12 pins, the
  test enables of the clock gates in ``u_rx_align`` on the long
  ``test_mode`` net. The flow's estimate had them just under the limit.

.. code-block:: text

   fail hold/shift/FF: -0.040257 ns (at least 0), u_rx_fifo.g_row[2].data_q[145]$_DFF_P_/QN
     to u_rx_parse.in_start8_q$_DFF_P_/D; 177 of 18902 endpoints miss, by 4.797 ns in all
   fail slew/func/SS: 12 pins over; worst load_slew4309/A 0.3287 ns (at most 0.32),
     u_rx_align.u_pre_acc_gate.u_icg/SE 0.3278 ns (at most 0.32)

Fix
---

- ``constraints/mms_port_shift.sdc`` bounds the FIFO words of both FIFOs in
  ``shift`` by the scan period with ``set_max_delay -ignore_clock_latency``
  and removes their hold check, as ``func`` does, each with its reason.
- ``SLEW_MARGIN = 10``: repair keeps 10% of the slew limit in hand.

Results
-------

From r07, the flow's reports and sign-off:

.. code-block:: text

   Clock report final: core_clk           29.3          0.0         10.0
   Clock report final: rx_clk            460.4          0.0          9.8
   Clock report final: tx_clk            414.9          0.0         17.3
   Clock report final: cells 40944, area 6991.9 um2, SLVT 1472 (3.6%), hold buffers 1729, 133.4 um2 (1.9% of the area)
   [INFO CTS-0901]  Latency 248.9 - 261.9 ps, skew 13.1 ps, largest slew at a register 44.7 ps, wire 12909 um
   PASS  constrained  19 of 19 items passed, 1193 s
   PASS  clocks       22 of 22 items passed, 1193 s
   figures: period_ns=0.8 setup_slack_ns=0.034491 hold_slack_ns=0.009456 timed_endpoints=38755

Slack is at SS for setup and at FF for hold, worst over the three clocks
unless a clock is named. Insertion is the latest late arrival at a register
at SS with derates, and the spread is between the earliest early and the
latest late arrival there, so it holds the 10% between the derates as well.
The tree builder's skew is without derates.

=================================== =================== ===================
figure                              r06                 r07
=================================== =================== ===================
core_clk WNS, placement (ideal)     +35.4 ps            +34.3 ps
core_clk WNS / hold, tree           +25.4 / +9.9 ps     +30.5 / +9.8 ps
core_clk WNS / hold, global route   +9.5 / +10.9 ps     +19.9 / +11.0 ps
core_clk WNS / hold, extracted      +17.0 / +8.6 ps     +29.3 / +10.0 ps
rx_clk / tx_clk WNS, extracted      +458.2 / +410.2 ps  +460.4 / +414.9 ps
insertion core / rx / tx, routed    \-                  265 / 159 / 73 ps
insertion core / rx / tx, global    288 / 169 / 89 ps   286 / 168 / 77 ps
arrival spread core / rx / tx       \-                  53 / 33 / 15 ps
tree builder's skew core / rx / tx  17 / 5 / 2 ps       13 / 3 / 2 ps
global route overflow               0                   0
detailed route violations           0                   0
utilization at global route         51.9%               52.3%
cells (without taps) / area         40,590 / 6,938 um2  40,944 / 6,992 um2
hold buffers                        1,334, 1.5% area    1,729, 1.9% area
SLVT cells                          2.6%                3.6%
sign-off setup func SS              +23.3 ps            +34.5 ps
sign-off hold func FF               +9.1 ps             +9.5 ps
sign-off hold shift FF              -40.3 ps            +9.5 ps
sign-off slew at SS                 12 pins over        none over
sign-off clock_skew_ns              0.0197              0.0158
=================================== =================== ===================

The budgets are 320 ps of core insertion inside the partition, 350 ps for
receive and transmit, 80 ps of skew per domain, hold buffers under 8% of the
cell area and SLVT at most 32% of the cells. Hold buffers are counted by the
names that repair gives them (``hold*``), SLVT by the ``_SL`` masters.

Layout checks
-------------

Sign-off's placement, macros, grid, routing and antenna checks were run on
the r07 layout. Each failed only on its own pending row, which was then
removed.

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 359 s
           fail pending/*: nothing fails under the pending row mms_port:routing: remove the row
   figures: die_area_um2=14157 core_area_um2=13523 cell_area_um2=6991.9 wire_length_um=2.8511e+05

The drc and lvs checks then ran on the r07 GDS and also failed only on their
pending rows. The kit's LVS traces the metal and vias of the GDS to the cells'
pins and extracts no device.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 772 s
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
           note: 15653 markers lie in 13 rules that stock blocks break too, and are not judged

Sign-off gives 52.3% utilization, 285 mm of signal wire (M3 97 mm, M5 90 mm,
M4 46 mm, M2 41 mm, M6 11 mm), 420,547 vias and no router violation. The
placed DEF of the same run passed CI's partition steps again: the floorplan
and scan check (50.4%, 9,423 scan flops on 4 chains), equivalence against the
RTL and ``signoff run --early``.

What failed or was not checked
------------------------------

- The r06 column has no routed insertion or spread, since r07 replaced its
  reports. Its sign-off figures come from the run on r06's layout.
- Sign-off ran slack, clocks, electrical, sdc, constrained, exceptions,
  corners and parasitics, then the layout checks and the decks above, on
  r07, each group in a run of its own. Power, IR drop, the netlist checks
  (equiv, rtl, structure, crossings) and gate-level simulation were not run
  on the routed partition, and no whole sign-off run was made.
- Of the checks whose rows were removed, only slack and electrical were run
  again with the final pending list (both PASS, 443 s). In the others every
  item passed but the one that names their old pending row.
- The rule deck judged 36 of the 144 windows of the die only.
- The views at the paths that ``signoff/mms_top.toml`` names come from the
  routed partition (``make mms_port-views``). ``make mms_port-abstract``, which
  CI runs, writes the same files from placement.
- No skew schedule is applied yet: every offset is zero.
