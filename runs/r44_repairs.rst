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

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran from commit
474c588 in the development checkout, whose build folder already held the
layouts of that commit. Excerpts are in ``runs/signoff.rst``.

================== ============================== ==============================
figure             partition (``mms_port_lp``)    top (``mms_top_lp``)
================== ============================== ==============================
verdict            SIGNOFF PASS, 28 checks        SIGNOFF OPEN, 29 checks pass,
                                                  open: placement (``tool:``)
setup at SS        +36.6 ps (r43: +28.4)          +15.3 ps (r43: +28.9)
hold at FF         +8.3 ps (r43: +8.0)            +9.9 ps (r43: +10.9)
power, TT          18.383 mW (goal 19.0)          190.47 mW (goal 195.0)
IR drop            0.36%                          1.88%
coverage           98.1 / 97.6%                   98.0 / 97.8%
mutants            30/30, 20/20                   27/30, 18/20
================== ============================== ==============================

The first sign-off of the partition, from commit 67b8f69 in a clean clone,
failed its design check with fifteen bench runs, sign-off's limit being
twelve, and passed every other check. The runs were grouped as the Bench
section says, and the whole run was made again.

Mutants
-------

The top's mutant check left five survivors:

* the receive FIFO's pointer bit of 1.1, answered by its proof as before;
* ``mms_pcs_tx``, ``'header[63:56] == SMD_V'`` stuck at 1: ``verify_reset``
  now also cuts a verify packet right behind an express frame, which fails on
  the mutant (4 errors) and passes on the RTL at both depths;
* ``mms_tx_merge``, ``kind_q == KIND_PRE`` inverted in ``smd_closing``:
  ``flag_change`` now ends the express frame that cuts A by a new express
  start and reads ``STATUS``, which fails on the mutant (4 errors, port 2);
* ``mms_tx_merge``, ``kind_q == KIND_PRE`` stuck at 1 in ``pre_abort_line``:
  taken as equivalent by argument, with a probe of 168 express aborts that
  never met the state where it acts (not proven);
* ``mms_rx_align``, ``t_entry.kind == KIND_CHECK`` inverted in
  ``squash_next``: equivalent, by a k-induction proof that the squash flag is
  never set with a frame open.

Sign-off's design, bench, coverage and mutant checks were run again on both
levels with the extended bench (Mutant rerun below).

Own checks
----------

All passed on both routed levels: layout figures, skew schedule 14 of 14,
legal placement of the top, flat timing (setup +12.4 ps at SS, hold +8.5 ps
func and +7.9 ps shift at FF, core spread 75.5 ps, 47,303 of 47,303 clock
pins in every run), model timing (at most +2.0 ps optimistic in setup and
+1.4 ps in hold), loop paths (12 registers), scan shift through all chains
with every bad case refused, reset simulation of both netlists, both proofs,
the gated branches (partition +0.7 to +7.2 ps, top +3.3 to +3.7 ps at SS),
the placed partition's equivalence (EQUIVALENT) and the bench's resets test
on the routed partition netlist. ``make line-rate`` gave ``line_gbps``
100.00 at ``CDC_DEPTH`` 6 and 12.

Not done
--------

* ``signoff run --release`` on the partition, with the extended bench and
  the recorded figures committed, gave SIGNOFF PASS with 29 checks (record
  16 of 16). The top's ``--release`` run and a run from a clean checkout of
  the final commit were not made, so 2.0 is not released.
* The routed top drives the partition inputs from two masters outside the
  views' driver list (integration notes). Model timing reads no input more
  than +1.3 ps optimistic.

Mutant rerun
------------

With the two extended cases (commits 3c78adb and 9e9cc22), sign-off's design,
bench, coverage and mutant checks ran again on both levels, each with its
own ``--out`` (``signoff run --only lock,design,bench,coverage,mutants``):

============ ======== ========== =================== ====================
level        bench    coverage   mutants (all)       mutants (control)
============ ======== ========== =================== ====================
mms_port_lp  all pass 97.9/97.5% 30 of 30            20 of 20
mms_top_lp   all pass 97.8/97.7% 29 of 30            18 of 20
============ ======== ========== =================== ====================

The top's survivors are now the receive FIFO's pointer bit (proof) and the two
equivalent mutants above. Coverage fell by 0.1 to 0.2 points against the
whole run. The cause was not traced.
