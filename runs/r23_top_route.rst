r23: the top on the frozen RTL
==============================

The top was synthesized from commit 4dc349e (the configuration clock runs
through its reset) and taken through placement, the clock tree with the skew
schedule, routing and GDS with the scripts and settings of run r21. The
partition is run r13: rebuilt from the same inputs in this build folder, its
layout files came out identical to the ones that sign-off judged in r13.
4 threads, about 13 minutes for both levels together.

Flow
----

.. code-block:: text

   synthesis: mms_top cells 36614 registers 9191 area_um2 16537.254
   Clock report final: cfg_clk           159.7          0.0          9.2
   Clock report final: core_clk           13.9          0.0         12.3
   Clock report final: cells 45411, area 6744.3 um2, SLVT 2172 (4.8%), hold buffers 1984, 168.0 um2 (2.5% of the area)
   [INFO GRT-9010] 358 gcell edges exceed the adjusted capacity by 519 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

Columns of the clock report: worst setup slack at SS, total negative slack,
worst hold slack at FF (ps). No gcell edge is short of tracks, and the
detailed router ends with no violation.

Skew schedule read-back (make mms_top-schedule)
-----------------------------------------------

All 14 rows pass. The ``nearest`` search chose three levels for every SRAM:

.. code-block:: text

   sink                              table      SS      FF  setup SS  hold FF hold buffers
   PASS u_reasm0.u_bank0.u_macro/clk         75    56.5    25.9     114.4     40.4            0
   PASS u_reasm0.u_desc.u_macro/clk          90    62.2    29.9     277.5     24.1            0
   PASS u_reasm2.u_bank1.u_macro/clk         75    51.2    24.4      98.6     40.0            0
   PASS u_reasm3.u_bank0.u_macro/clk         75    64.5    31.2     112.7     47.7            0
   PASS u_clk_div.div_q$_DFF_P_/CLK         394   394.2   187.6      36.3     12.1            0
   PASS u_clk_div.u_clk_mux/A2              200   197.6    87.4      36.3     12.1            0
   mms_top: hold buffers 1984, 168.0 um2 of 6744.3 um2 cell area (2.49%)
   mms_top skew schedule: 14 sinks, 0 failed

SRAMs: 51.2 to 69.2 ps early at SS, 24.4 to 35.0 ps at FF, setup at their
pins +98.6 ps or more, hold at FF +24.1 ps or more, no hold buffer in any
input cone. The two clock-path rows read back within 3 ps of the table, so
the table is unchanged.

Own checks
----------

.. code-block:: text

   PASS channel_max_um 9.180 um (at most 10 um)
   PASS hold_buffer_pct 2.49% (below 10%)
   PASS slvt_pct 4.78% (at most 32%)
   PASS clock.core_clk.insertion_ps 386.1 ps (at most 600 ps)
   Placement of mms_top: legal
   PASS func SS: worst setup slack 13.9 ps, spread 83.9 ps, insertion 386.1 ps
   PASS func FF: worst hold slack 9.1 ps, spread 51.6 ps, insertion 235.4 ps
   PASS shift SS: worst setup slack 6060.5 ps, spread 83.9 ps, insertion 386.1 ps
   PASS shift FF: worst hold slack 7.2 ps, spread 51.6 ps, insertion 235.4 ps
   SCAN_SIM PASS mms_top: 46870 flops, ... chain 16 4327, chain 17 4327, chain 18 524
   RESET_SIM PASS mms_top: 86 control outputs (712 bits), 32570 samples, none unknown

Flat timing of the hierarchy (make flat-timing): core arrivals at SS with
derates run from 308.3 to 386.1 ps at the top's registers and from 302.2 to
372.9 ps inside the four partitions, a spread of 83.9 ps against 100 ps and
an insertion of 386.1 ps against 600 ps. The scan chains gained one flop
(46,869 to 46,870) from the divider change: ten delay flops replace nine.
make legal-test, scan-sim-test and checks-test pass, so every judge still
fails on its bad inputs.

Sign-off
--------

Three whole runs of ``signoff run signoff/mms_top.toml --record``
(excerpts in :doc:`signoff`):

1. FAIL. It kept the pending row ``mms_top:gatesim``: gate-level
   simulation passed all 16 items, on the synthesized and the routed
   netlist from three random starts and from all ones, and the check failed
   only because nothing failed under that row any more; the row was
   removed. It also failed levels, since the partition's own run was being
   redone when it started, and the constraint audit (sdc, exceptions,
   clocks, constrained), stopped at 60 minutes. DRC, LVS, timing, IR,
   bench, coverage and mutants passed.
2. Stopped. Without the row, still at patience 3: the audit was stopped at
   60 minutes again; every other check that ended passed.
3. SIGNOFF OPEN with ``patience = 5``: 28 checks pass, and placement stays
   open under its ``tool:`` row (the same vector range error, index 1287 of
   409 rows). Setup +20.0 ps, hold +11.9 ps, IR 1.88%, DRC 0 violations,
   levels on the partition's passing run. Its figures are in
   ``runs/signoff.csv``.
