r44: seven functional faults repaired, both 2.0 levels laid out again
=====================================================================

Run r44 lays both 2.0 levels out again from synthesis, with the RTL that
repairs seven functional faults: a frame started inside an open frame was
lost, the frame after an SMD-S frame's close took the old preemption flag,
a short packet started in lane 8 was not an SMD error, a lowered
``VERIFY_TIME`` stopped a running timer, a verify or respond packet cut by a
transmit reset was not sent again, a preempted frame that the output's
safety net ended was continued with SMD-C, and ``TX_ABORTS`` counted events
that never happened when a port's line clocks started after the core reset.
The receive parser patch of 1.1 is now part of ``rtl/`` (commit 747c81a).

Bench
-----

Each fault has a run of its own in the bench. The simulator ran every run
alone on the RTL before the repairs (commit 747c81a, with the new bench) and
after them (commit bbaf873, and at 64eaeac again at ``CDC_DEPTH`` 6), at
``CDC_DEPTH`` 6 and 12:

================== ============================ ==============
run                before the repairs (6 / 12)  after (6 / 12)
================== ============================ ==============
restart            FAIL, 10 / 14 errors         PASS / PASS
flag_change        FAIL, 14 / 5 errors          PASS / PASS
short_start8       FAIL, 27 / 27 errors         PASS / PASS
verify_time        FAIL, 16 / 16 errors         PASS / PASS
verify_reset       FAIL, 4 / 4 errors           PASS / PASS
line_end           FAIL, 8 / 5 errors           PASS / PASS
late_line_clocks   FAIL, 1 / 1 error            PASS / PASS
================== ============================ ==============

The nine earlier runs pass at both depths after the repairs, and
``workload`` prints ``FIGURE line_gbps 100.00`` at both. Sign-off's bench
takes at most twelve runs, and its first run on the partition failed the
design check with fifteen (``bench/runs: 15 runs (at most 12)``). The seven
runs therefore go into its list as ``transmit_repairs``,
``receive_verify_repairs`` and ``late_line_clocks``. These pass at both
depths after the repairs and fail before them (27 / 24, 60 / 60 and 1 / 1
errors).

Skew schedule
-------------

The first top of this RTL failed ``make mms_top-schedule`` on one row:

.. code-block:: text

   FAIL u_reasm3.u_desc.u_macro/clk   105   168.1   71.6   173.3   89.9   36
        offset 168.1 ps is not within 35 ps of 105; offset outside 0 to 120 ps

The schedule had entered the SRAM's chain at its last buffer, a BUFx8, at a
tap seven levels up, so that buffer drove 136 um of wire. Placement's
estimate gave 98.3 ps. The eleven other chains keep the BUFx8 3 to 4 um from
the SRAM pin. With the last buffer kept at the sink (commit a62451d) the
next top failed on another row, ``u_reasm0.u_bank0`` at 125.0 ps against an
estimate of 103.7 ps. Routed offsets had come out 8 ps below to 21 ps above
their estimates, so the schedule now aims at the table's offset or below it
and leaves the 20 ps up to the 120 ps bound for the error. The third top
passed 14 of 14 rows, with the SRAMs at 79.0 to 109.8 ps at SS (estimates
84.4 to 104.1 ps). The partition's database came out byte for byte the same
in each rebuild.

==================== ========== ============ ============
top                  rows pass  worst row    hold buffers
==================== ========== ============ ============
first (bbaf873)      13 of 14   168.1 ps     2.28%
last buffer kept     13 of 14   125.0 ps     2.11%
estimate at or below 14 of 14   109.8 ps     2.21%
==================== ========== ============ ============
