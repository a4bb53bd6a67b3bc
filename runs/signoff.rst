Sign-off runs
=============

Short excerpts of the whole sign-off runs of the routed levels. The full
reports are in ``build/signoff/<level>/report.json`` of the run that made
them. ``signoff.csv`` beside this file holds the recorded figures.

mms_port, run r13
-----------------

The whole run passed, both modes at SS, TT and FF:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 672 s
   PASS  electrical   13 of 13 items passed, 660 s
   PASS  clocks       22 of 22 items passed, 1726 s
   PASS  ir           2 of 2 items passed, 2023 s
   PASS  gatesim      16 of 16 items passed, 2110 s
   PASS  drc          3 of 3 items passed, 2310 s
   PASS  mutants      2 of 2 items passed, 2379 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_gbps=100 synth_cells=35849 die_area_um2=14157 core_area_um2=13523 cell_area_um2=7084.8
     wire_length_um=2.8888e+05 power_mw=21.997 period_ns=0.8 setup_slack_ns=0.02445 hold_slack_ns=0.008932
   SIGNOFF PASS mms_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Setup slack is +24.5 ps (func, SS) and hold slack +8.9 ps (func and shift,
FF). IR drop is 0.36% (2.5 mV) against the partition's 1%, utilization
52.95%, 42,046 cells, no router violation and no DRC violation outside the
stock block's classes (15,673 such markers, not judged). Coverage is 97.5%
of lines and 97.0% of branches, and every mutant was caught.

mms_port, run r13 on commit 4dc349e
-----------------------------------

The whole run again, since the partition's bench, coverage and mutants run
in the top's bench, which changed with the divider. The layout files were
the same as in the first r13 run (the report's input sums match for every
file but ``rtl/mms_top.sv`` and ``tb/mms_tb.sv``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 758 s
   PASS  coverage     3 of 3 items passed, 2019 s
   PASS  ir           2 of 2 items passed, 2102 s
   PASS  gatesim      16 of 16 items passed, 2450 s
   PASS  drc          3 of 3 items passed, 2530 s
   PASS  mutants      2 of 2 items passed, 2640 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mms_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Coverage 97.54% of lines and 97.04% of branches, 30 of 30 and 20 of 20
mutants caught, IR drop 0.36%; timing figures as in the first r13 run.

mms_top, run r12
----------------

The first whole run of the routed top. Its failures are described in
:doc:`r08_top_route` (placement check stopped, structure, crossings, slew at
59 pins, port buffers, IR 2.47% at the descriptor stores).

mms_top, run r18
----------------

With the partition counted at its own power (set after this run, checked
with ``--only power,ir``), IR drop reads 1.88% (13.1 mV) against the top's 2%.
The run itself failed on two items and was stopped before DRC and mutants:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1122 s
           fail slew/func/SS: 1 pins over; worst u_port1/scan_in[0] 0.282 ns (at most 0.2768)
   PASS  slack        42 of 42 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1971 s
   FAIL  gatesim      8 of 16 items passed, 2588 s
           fail final/test=registers: fails from seed2: BENCH FAIL (4 errors), after: ERROR 14.250 ns: port 3 AXI: bvalid with no write accepted

mms_top, run r21
----------------

The whole run on the final top, with the partitions counted at their own
power. Every check that had ended when this was written passed, except two
that stand in ``signoff/pending``. DRC and mutants were still running.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 55 s
           error legal: check_placement gave no verdict [open: tool: ...]
   PASS  structure    7 of 7 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  electrical   13 of 13 items passed, 1108 s
   PASS  slack        42 of 42 items passed, 1110 s
   PASS  lvs          7 of 7 items passed, 1153 s
   PASS  crossings    4 of 4 items passed, 1209 s
   PASS  routing      6 of 6 items passed, 1266 s
   PASS  power        11 of 11 items passed, 1472 s
   PASS  coverage     3 of 3 items passed, 1657 s
   PASS  bench        19 of 19 items passed, 1789 s
   PASS  ir           2 of 2 items passed, 1862 s
   PASS  rtl          6 of 6 items passed, 1866 s
   OPEN  gatesim      8 of 16 items passed, 3127 s
           fail final/test=workload: fails from seed1: BENCH FAIL (8 errors), after: ERROR 14.250 ns: port 1 AXI: bvalid with no write accepted

IR drop is 1.86% on VDD and 1.88% on VSS (13.1 mV) against the top's 2%,
with each partition a 22.0 mW load.

mms_top, run r23, first whole run
---------------------------------

The top on the frozen RTL. Started while the partition's own run was still
going, and with the row ``mms_top:gatesim`` still pending:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 49 s
           error legal: check_placement gave no verdict [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 685 s
   PASS  lvs          7 of 7 items passed, 1199 s
   PASS  bench        19 of 19 items passed, 1475 s
   PASS  slack        42 of 42 items passed, 1682 s
   PASS  ir           2 of 2 items passed, 2144 s
   FAIL  gatesim      16 of 17 items passed, 3883 s
           fail pending/*: nothing fails under the pending row mms_top:gatesim: remove the row
   ERROR sdc          0 of 1 items passed, 5493 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
   (the same error for exceptions, clocks and constrained)
   PASS  mutants      2 of 2 items passed, 7706 s
   PASS  drc          3 of 3 items passed, 8221 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mms_port: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL mms_top (not signed off): 22 passed; failed: gatesim, clocks, sdc, constrained,
     exceptions, levels; open: placement

- Gate-level simulation passed every item, on the synthesized and the
  routed netlist from three random starts and all ones; the check failed
  only on the stale row, which was then removed. The gate-level check alone
  without the row: ``PASS gatesim 16 of 16 items passed, 534 s``.
- The constraint audit behind sdc, exceptions, clocks and constrained
  walks every top port in one session and was stopped at 60 minutes, on the
  last ports of partition 3. ``signoff/mms_top.toml`` now sets
  ``patience = 5``.
- levels: the partition's own run (SIGNOFF PASS on the same GDS) was
  emptied and rerun while this run started, so this run found no verdict
  for it.
- Setup slack +20.0 ps (func, SS, in the divider: ``run_q`` to ``phase``),
  hold +11.9 ps, IR drop 1.86% on VDD and 1.88% on VSS (13.1 mV) against
  2%, DRC 0 violations outside the stock block's classes (69,823 such
  markers, not judged; 188 windows), LVS clean, 29 of 30 and 20 of 20
  mutants caught.

mms_top, run r23, second whole run (stopped)
--------------------------------------------

Started without the gatesim row, before ``patience = 5`` was set. Every
check that ended passed (gate-level simulation 16 of 16 items, timing 42 of
42, LVS, IR, bench, coverage) except the constraint audit, which was again
stopped at 60 minutes: the shift audit ended after 59 minutes, the func one
did not.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1578 s
   PASS  gatesim      16 of 16 items passed, 3923 s
   ERROR sdc          0 of 1 items passed, 5749 s
   ERROR exceptions   0 of 1 items passed, 5749 s
   ERROR clocks       0 of 1 items passed, 5749 s
   ERROR constrained  0 of 1 items passed, 5749 s

The run was then stopped, since the third run, with ``patience = 5``, was
already going and gives every check.

mms_top, run r23, third whole run
---------------------------------

With ``patience = 5`` and no gatesim row, after the partition's own run had
said PASS. The verdict is OPEN, with the one listed ``tool:`` row:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 43 s
           error legal: check_placement gave no verdict [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  lvs          7 of 7 items passed, 1187 s
   PASS  bench        19 of 19 items passed, 1743 s
   PASS  ir           2 of 2 items passed, 1905 s
   PASS  slack        42 of 42 items passed, 1940 s
   PASS  coverage     3 of 3 items passed, 2107 s
   PASS  gatesim      16 of 16 items passed, 3103 s
   PASS  sdc          28 of 28 items passed, 5861 s
   PASS  mutants      2 of 2 items passed, 7477 s
   PASS  drc          3 of 3 items passed, 8248 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_gbps=100 synth_cells=36598 die_area_um2=91329 core_area_um2=90013 cell_area_um2=6744.3
     wire_length_um=5.2271e+05 power_mw=208.92 period_ns=0.8 setup_slack_ns=0.020043 hold_slack_ns=0.011872
     timed_endpoints=46417 exceptions=18 excepted_endpoints=91 max_delays_ns=14.8
   SIGNOFF OPEN mms_top (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

Setup +20.0 ps and hold +11.9 ps over both modes and three corners, IR drop
1.88% against 2% with each partition a 22.0 mW load, DRC with no violation
outside the stock block's classes (69,823 such markers, not judged, on 188
of 936 windows), coverage 97.5% of lines and 97.4% of branches, 29 of 30
and 20 of 20 mutants caught (the survivor is the synchronized pointer bit
described in the verification document). The constraint audit ran about
75 minutes, from about 23 minutes into the run to 5,861 s.

mms_port, run r25 on the 54% outline
------------------------------------

The whole run on commit 86f8aa3 (``-j 4``, about 40 minutes), recorded in
``signoff.csv``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 38 s
   PASS  slack        36 of 36 items passed, 891 s
   PASS  routing      6 of 6 items passed, 1429 s
   PASS  coverage     3 of 3 items passed, 1431 s
   PASS  gatesim      16 of 16 items passed, 2155 s
   PASS  drc          3 of 3 items passed, 2292 s
   PASS  ir           2 of 2 items passed, 2330 s
   PASS  mutants      2 of 2 items passed, 2387 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_line_gbps=100 synth_cells=35849 die_area_um2=13898 core_area_um2=13273 cell_area_um2=7082 wire_length_um=2.8825e+05 power_mw=21.896 period_ns=0.8 setup_slack_ns=0.044632 hold_slack_ns=0.008672 timed_endpoints=38755 exceptions=44 excepted_endpoints=1484 max_delays_ns=12.08
   SIGNOFF PASS mms_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The die-area goal (13,900 um2) passes at 13,898 um2, utilization 53.92%.
Setup slack is +44.6 ps (func, SS), hold +8.7 ps (FF, both modes), IR drop
0.31% (2.2 mV) against 1%, power 21.9 mW. DRC judged 36 of 144 windows with
no violation outside the stock block's classes (15,486 such markers).
Coverage 97.5% of lines and 97.0% of branches, every mutant caught.

mms_top, run r29
----------------

The whole run on commit 8342eea with the partition's PASS of run r25 in
place (``-j 8``, 68 minutes), recorded in ``signoff.csv``:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 43 s
           error legal: check_placement gave no verdict [open: tool: ...]
   PASS  slack        42 of 42 items passed, 422 s
   PASS  gatesim      16 of 16 items passed, 1022 s
   PASS  coverage     3 of 3 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 3957 s
           note: the deck ran on 182 of the die's 910 windows; --seed draws others
           note: 67980 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4013 s
           note: survivor 12 (all): rtl/mms_sync2.sv:14: u_port0.u_rx_fifo.u_sync_rd_ptr.sync_q[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)
           note: survivor 13 (all): rtl/mms_clk_div2.sv:23: 'rst_n && run_q' stuck at 1 in 'rst_n && run_q && !div_q', in the logic of u_clk_div.div_next_n
           note: survivor 109 (control): rtl/mms_rx_align.sv:548: 't_entry.kind == KIND_CHECK' inverted, in the logic of u_port3.u_rx_align.squash_next
   PASS  sdc          28 of 28 items passed, 4105 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_line_gbps=100 synth_cells=36582 die_area_um2=90209 core_area_um2=88902 cell_area_um2=6681.5 wire_length_um=5.2059e+05 power_mw=208.91 period_ns=0.8 setup_slack_ns=0.030902 hold_slack_ns=0.010754 timed_endpoints=46417 exceptions=18 excepted_endpoints=91 max_delays_ns=14.8
   SIGNOFF OPEN mms_top (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

Only the listed placement row is open; the router's check stands in
(``make mms_top-legal``, legal). Setup slack is +30.9 ps and hold +10.8 ps
over both modes and three corners, IR drop 1.88% against the top's 2%, power
208.9 mW with each partition a 22.0 mW load. The die-area goal passes at
90,209 um2 against 90,250. Mutants: 28 of 30 and 19 of 20 against bars of 26
and 14. Survivor 13 is new, because the divider's RTL change of commit
f7ae89f changed the draw: tied high, the reset and start terms of the
divider leave it toggling through reset, which the bench did not notice.
It is answered by a bench case in a later run (see the run table).


Release run r34: make signoff on commit b807ab9
-----------------------------------------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit b807ab9 with an empty build folder, from synthesis on: the partition,
its views, the top, both whole runs and the own checks, in 2 hours (04:15 to
06:16 UTC, exit 0). The rebuilt layouts are byte for byte those of partition
run r25 and top run r33 (GDS, netlist, DEF and SPEF of both levels).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 328 s
   PASS  bench        13 of 13 items passed, 952 s
   PASS  coverage     3 of 3 items passed, 1093 s
   PASS  gatesim      16 of 16 items passed, 1357 s
   PASS  drc          3 of 3 items passed, 1386 s
           note: the deck ran on 36 of the die's 144 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 1442 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_gbps=100 synth_cells=35849 die_area_um2=13898 core_area_um2=13273 cell_area_um2=7082 wire_length_um=2.8825e+05 power_mw=21.896 period_ns=0.8 setup_slack_ns=0.044632 hold_slack_ns=0.008672 timed_endpoints=38755 exceptions=44 excepted_endpoints=1484 max_delays_ns=12.08
   SIGNOFF PASS mms_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   OPEN  placement    3 of 4 items passed, 44 s
           error legal: check_placement gave no verdict [open: tool: ...]
   PASS  slack        42 of 42 items passed, 657 s
   PASS  bench        20 of 20 items passed, 688 s
   PASS  coverage     3 of 3 items passed, 951 s
   PASS  ir           2 of 2 items passed, 1389 s
   PASS  gatesim      18 of 18 items passed, 1439 s
   PASS  mutants      2 of 2 items passed, 3790 s
           note: survivor 12 (all): rtl/mms_sync2.sv:14: u_port0.u_rx_fifo.u_sync_rd_ptr.sync_q[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)
           note: survivor 109 (control): rtl/mms_rx_align.sv:548: 't_entry.kind == KIND_CHECK' inverted, in the logic of u_port3.u_rx_align.squash_next
   PASS  sdc          28 of 28 items passed, 3845 s
   PASS  drc          3 of 3 items passed, 3870 s
           note: the deck ran on 182 of the die's 910 windows; --seed draws others
           note: 69349 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_line_gbps=100 synth_cells=36579 die_area_um2=90209 core_area_um2=88902 cell_area_um2=6766.3 wire_length_um=5.2749e+05 power_mw=209.37 period_ns=0.8 setup_slack_ns=0.046704 hold_slack_ns=0.010776 timed_endpoints=46417 exceptions=18 excepted_endpoints=91 max_delays_ns=14.8
   SIGNOFF OPEN mms_top (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

The partition passes: setup +44.6 ps, hold +8.7 ps, IR drop 0.31%, power
21.9 mW, coverage 97.5% of lines and 97.0% of branches, every mutant caught,
die 13,898 um2 against the goal of 13,900. The top is open on the listed
placement row only (the vector range error, now index 1271 of 409 rows); the
router's check stands in and passed in the same make run (``make
mms_top-legal``: legal). Setup +46.7 ps and hold +10.8 ps over both modes
and three corners, IR drop 1.88% against 2%, power 209.4 mW with each
partition a 22.0 mW load, die 90,209 um2 against 90,250, coverage 97.5% of
lines and 97.4% of branches, mutants 29 of 30 and 19 of 20. Both survivors
are the known ones (a proof answers the first, the second is argued in the
verification document).

The own checks that followed passed, each one: layout figures of both
levels, the skew schedule read-back (14 of 14), the router's placement check
and its test on a bad input, flat timing (setup +34.8 ps, hold +4.6 ps func
and +2.6 ps shift at FF, core spread 80.4 ps, insertion 383.3 ps), the
partition model against flat timing (error +6.7 to -13.3 ps), loop paths
(12 loop registers, no problem), scan shift through every chain (9,423 and
46,870 flops) with its test on bad chains, reset simulation (no control
output unknown at either level) and the receive FIFO proof with its two
expected failures.

Release run r34: signoff run --release
--------------------------------------

In the same clone, after the whole runs, each level's sign-off with the
release bars, each in a folder of its own (``--out``), the partition on 4
jobs and the top on 6:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1287 s
   PASS  mutants      2 of 2 items passed, 2611 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mms_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   ERROR placement    3 of 4 items passed, 43 s
           error legal: check_placement gave no verdict; see .../signoff_release/mms_top/placement/legal.log [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4473 s
   PASS  mutants      2 of 2 items passed, 4515 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mms_top (not signed off): 29 passed; failed: placement; not applicable: frozen, antenna, rebuilt, faults

The partition passes the release bars. The top fails them on the placement
row alone: the release bars allow no open item, and the row is the listed
fault of sign-off's own placement check (``tool:``), for which the router's
check stands in. Every other check of the top passes, and the record check
finds the recorded figures of the whole run.


Release run r38: make signoff on commit 7f9c529
-----------------------------------------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 7f9c529 with an empty build folder: both 1.0 layouts from synthesis
on, the ECO of the partition, the 1.1 top, both whole runs of the 1.1
configurations and the own checks of 1.1, in 2 hours 33 minutes (11:23 to
13:56 UTC, exit 0). The ECO'd partition's DEF, netlist, SPEF, GDS, LEF and
three Liberty views, and the 1.1 top's DEF, GDS and fast view, had the same
sha256 as those of the step-by-step build of run r37.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 353 s
   PASS  frozen       7 of 7 items passed, 395 s
   PASS  bench        13 of 13 items passed, 1803 s
   PASS  gatesim      16 of 16 items passed, 1957 s
   OPEN  equiv        4 of 5 items passed, 1983 s
           error registers: 65 of 9479 registers' next states are undecided: u_rx_align.u_crc_exp.term_q[0], ... [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2029 s
   PASS  mutants      2 of 2 items passed, 2051 s
   PASS  rtl          6 of 6 items passed, 2070 s
   PASS  ir           2 of 2 items passed, 2083 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_gbps=100 synth_cells=36224 die_area_um2=13898 core_area_um2=13273 cell_area_um2=7079.8 wire_length_um=2.8827e+05 power_mw=21.883 period_ns=0.8 setup_slack_ns=0.044627 hold_slack_ns=0.008672 timed_endpoints=38729 exceptions=44 excepted_endpoints=1460 max_delays_ns=12.08
   SIGNOFF OPEN mms_port_eco (not signed off): 27 passed; open: equiv; not applicable: macros, antenna, rebuilt, levels, faults, record

   OPEN  placement    3 of 4 items passed, 52 s
           error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]
   PASS  frozen       4 of 4 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 431 s
   PASS  slack        42 of 42 items passed, 467 s
   PASS  gatesim      18 of 18 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  mutants      2 of 2 items passed, 4731 s
           note: survivor 12 (all): .../eco/rtl/mms_sync2.sv:14: u_port0.u_rx_fifo.u_sync_rd_ptr.sync_q[0] inverted (Yosys's $dff, pin Q, bit 0 of 4)
   PASS  drc          3 of 3 items passed, 5018 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail mms_port: build/signoff/mms_port_eco/report.json says OPEN [open: listed at the block's level]
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_line_gbps=100 synth_cells=36579 die_area_um2=90209 core_area_um2=88902 cell_area_um2=6766.3 wire_length_um=5.2749e+05 power_mw=209.37 period_ns=0.8 setup_slack_ns=0.046704 hold_slack_ns=0.006478 timed_endpoints=46417 exceptions=18 excepted_endpoints=91 max_delays_ns=14.8
   SIGNOFF OPEN mms_top_eco (not signed off): 28 passed; open: placement, levels; not applicable: antenna, rebuilt, faults, record

The partition is open on the listed equivalence row only. Every other check
passes. Slack, IR drop, coverage and mutants give the figures of 1.0 (r34),
the cell area is 7,079.8 against 7,082.0 um2 and the power 21.88 against
21.90 mW. ``synth_cells`` is that of the patched copy's synthesis. The top is open on the
listed placement row (the same vector range error, index 1271 of 409 rows)
and on its levels check, which takes the partition's OPEN verdict as open at
the block's level. Its setup slack is that of 1.0, +46.7 ps. Its hold slack
is +6.5 ps, in shift at SS from ``scan_in[8]`` into ``u_port2/scan_in[0]``,
against +10.8 ps in 1.0, because the partition's 1.1 views carry the
corrected hold checks at the inputs (run r35). The top's mutant check proved
the aligner's check-entry mutant equivalent before simulation this time, so
the receive FIFO bit is its one survivor.

The own checks of 1.1 that followed passed, each one: layout figures of both
levels, the skew schedule read-back (14 of 14), the router's placement check
and its test, the views test, flat timing (setup +34.8 ps, hold +4.6 ps func
and +2.6 ps shift at FF), the partition model against flat timing (error
+2.4 to -21.6 ps, the figures of run r35), loop paths (12 loop registers, no
problem), scan shift through every chain (9,416 and 46,842 flops) with its
test, reset simulation on the patched copy, both proofs with their expected
failures, and ``eco-equiv`` (EQUIVALENT).

Release run r38: signoff run --release
--------------------------------------

In the same clone, each 1.1 configuration with the release bars in a folder
of its own (``--out``): the partition on 4 jobs after its whole run, the top
on 6 jobs alongside the top's whole run, whose record row was written before
the release run reached its record check.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 315 s
   PASS  slack        36 of 36 items passed, 1684 s
   ERROR equiv        4 of 5 items passed, 2233 s
           error registers: 65 of 9479 registers' next states are undecided: u_rx_align.u_crc_exp.term_q[0], ... [open: tool: ...]
   PASS  rtl          6 of 6 items passed, 2799 s
   PASS  mutants      2 of 2 items passed, 3576 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mms_port_eco (not signed off): 28 passed; failed: equiv; not applicable: macros, antenna, rebuilt, levels, faults

   ERROR placement    3 of 4 items passed, 57 s
           error legal: check_placement gave no verdict; see .../signoff_release/mms_top_eco/placement/legal.log [open: tool: ...]
   PASS  slack        42 of 42 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 6162 s
   PASS  drc          3 of 3 items passed, 6266 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail mms_port: build/signoff/mms_port_eco/report.json says OPEN [open: listed at the block's level]
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mms_top_eco (not signed off): 29 passed; failed: placement, levels; not applicable: antenna, rebuilt, faults

Both levels fail the release bars on the listed items alone: the
partition's undecided CRC points and the top's placement fault, both
``tool:`` rows, and the top's levels check, which follows the partition's
verdict. Every other check passes at both levels, and the record check finds
the recorded figures of the whole runs. ``make handoff RUN=r38`` then wrote
the 20 files of the hand-off, with a manifest that names commit 7f9c529 with
no local change (``r38_handoff_manifest.csv`` beside this file).

mms_port_lp and mms_top_lp, run r44
-----------------------------------

Both 2.0 levels with the seven repairs, built and judged by
``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from commit 474c588
in the development checkout. The partition passed whole:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 183 s
   PASS  equiv        5 of 5 items passed, 261 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  crossings    6 of 6 items passed, 311 s
   PASS  rtl          6 of 6 items passed, 959 s
   PASS  coverage     3 of 3 items passed, 995 s
   PASS  bench        16 of 16 items passed, 1484 s
   PASS  power        5 of 5 items passed, 1618 s
   PASS  ir           2 of 2 items passed, 1702 s
   PASS  mutants      2 of 2 items passed, 1800 s
   figures: ... power_mw=18.383 period_ns=0.8 setup_slack_ns=0.03657 hold_slack_ns=0.008274 ...
   SIGNOFF PASS mms_port_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top is open only on its listed placement row:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 50 s
           error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]
   PASS  frozen       4 of 4 items passed, 125 s
   PASS  slack        42 of 42 items passed, 310 s
   PASS  bench        23 of 23 items passed, 947 s
   PASS  power        11 of 11 items passed, 1108 s
           note: each mms_port counts with the 18.38 mW of its own run
   PASS  ir           2 of 2 items passed, 1423 s
   PASS  drc          3 of 3 items passed, 3843 s
   PASS  mutants      2 of 2 items passed, 3954 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=190.47 period_ns=0.8 setup_slack_ns=0.015297 hold_slack_ns=0.009915 ...
   SIGNOFF OPEN mms_top_lp (not signed off): 29 passed; open: placement; not applicable: antenna, rebuilt, faults, record

The placement check's log reads
``vector::_M_range_check: __n (which is 1276) >= this->size() (which is 409)``,
and ``make mms_top-legal`` gives ``Placement of mms_top: legal``. The top's
mutant check caught 27 of 30 and 18 of 20 in control (bars 85% and 70%).
The survivors are the receive FIFO's pointer bit of 1.1 (answered by a
proof) and four new ones. The rerun with the extended bench caught two of them,
and the other two are equivalent (run record r44).

``signoff run --release signoff/mms_port_lp.toml`` on the same partition build,
with the extended bench:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1755 s
   PASS  mutants      2 of 2 items passed, 2409 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mms_port_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

mms_port_lp and mms_top_lp, run r45
-----------------------------------

Both 2.0 levels with the repair of the line-ended frame's close (commit
d19d203), built from synthesis and judged by ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` from commit b53bb15. The first whole run was cut
off by a machine stop during the top's sign-off, and its build folder was
lost; the run below was made again from an empty build folder at the same
commit. The partition passed whole, with the same figures as in the first
run:

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 127 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  crossings    6 of 6 items passed, 168 s
   PASS  bench        16 of 16 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 715 s
   PASS  power        5 of 5 items passed, 816 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 884 s
   figures: ... power_mw=17.875 period_ns=0.8 setup_slack_ns=0.033133 hold_slack_ns=0.007801 ...
   SIGNOFF PASS mms_port_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top is open only on its listed placement row:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 27 s
           error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  electrical   13 of 13 items passed, 165 s
   PASS  slack        42 of 42 items passed, 169 s
   PASS  bench        23 of 23 items passed, 379 s
   PASS  power        11 of 11 items passed, 672 s
           note: each mms_port counts with the 17.88 mW of its own run
   PASS  ir           2 of 2 items passed, 795 s
   PASS  drc          3 of 3 items passed, 2184 s
   PASS  mutants      2 of 2 items passed, 2319 s
           note: survivor 11 (all): rtl/mms_sync2.sv:14: u_port0.u_rx_fifo.u_sync_rd_ptr.sync_q[0] inverted ...
           note: survivor 102 (control): rtl/mms_tx_merge.sv:988: 'kind_q == KIND_PRE' stuck at 1, ... pre_abort_line
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=189.42 period_ns=0.8 setup_slack_ns=0.024248 hold_slack_ns=0.009727 ...
   SIGNOFF OPEN mms_top_lp (not signed off): 29 passed; open: placement; not applicable: antenna, rebuilt, faults, record

The placement check's log reads
``vector::_M_range_check: __n (which is 1270) >= this->size() (which is 409)``,
and ``make mms_top-legal`` gives ``Placement of mms_top: legal``. The top's
mutant check caught 29 of 30 and 19 of 20 in control; the two survivors are
those of run r44 (run record r45).

``signoff run --release signoff/mms_port_lp.toml`` on the same partition build:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1230 s
   PASS  mutants      2 of 2 items passed, 1659 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mms_port_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

``signoff run --release signoff/mms_top_lp.toml`` on the same top build:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 30 s
           error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1951 s
   PASS  mutants      2 of 2 items passed, 2072 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mms_top_lp (not signed off): 30 passed; failed: placement; not applicable: antenna, rebuilt, faults

mms_port_lp and mms_top_lp, run r46
-----------------------------------

The RTL and layout scripts of run r45 with the bench run
``end_word_errors`` added (commit 20fce4c), built from an empty build folder
and judged by ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. Every
recorded figure of both levels equals r45's. The partition:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 111 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  equiv        5 of 5 items passed, 148 s
   PASS  bench        16 of 16 items passed, 692 s
   PASS  power        5 of 5 items passed, 786 s
   PASS  ir           2 of 2 items passed, 887 s
   PASS  mutants      2 of 2 items passed, 904 s
   figures: ... power_mw=17.875 period_ns=0.8 setup_slack_ns=0.033133 hold_slack_ns=0.007801 ...
   SIGNOFF PASS mms_port_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top, open only on its listed placement row:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 27 s
           error legal: check_placement gave no verdict; see .../placement/legal.log [open: tool: ...]
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 362 s
   PASS  slack        42 of 42 items passed, 366 s
   PASS  power        11 of 11 items passed, 800 s
   PASS  bench        23 of 23 items passed, 800 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  drc          3 of 3 items passed, 2186 s
   PASS  mutants      2 of 2 items passed, 2332 s
           note: survivor 11 (all): rtl/mms_sync2.sv:14: u_port0.u_rx_fifo.u_sync_rd_ptr.sync_q[0] inverted ...
           note: survivor 102 (control): rtl/mms_tx_merge.sv:988: 'kind_q == KIND_PRE' stuck at 1, ... pre_abort_line
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=189.42 period_ns=0.8 setup_slack_ns=0.024248 hold_slack_ns=0.009727 ...
   SIGNOFF OPEN mms_top_lp (not signed off): 29 passed; open: placement; not applicable: antenna, rebuilt, faults, record

The placement check's log reads
``vector::_M_range_check: __n (which is 1270) >= this->size() (which is 409)``.

``signoff run --release signoff/mms_port_lp.toml`` on the same partition build:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mms_port_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

``signoff run --release signoff/mms_top_lp.toml`` on the same top build:

.. code-block:: text

   ERROR placement    3 of 4 items passed, 33 s
   PASS  drc          3 of 3 items passed, 4587 s
   PASS  mutants      2 of 2 items passed, 4592 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL mms_top_lp (not signed off): 30 passed; failed: placement; not applicable: antenna, rebuilt, faults
