r45: a new frame lost behind a line-ended frame, repaired in one new layout
=========================================================================

Run r45 repairs a fault that the repair of the safety-net continuation (run
r44) brought in, and lays both 2.0 levels out again from synthesis. When the
merge closed a preemptable frame that the output's safety net had ended, it
dropped the rest of the input frame whenever no end word was queued. If the
source had already given that frame up and started a new one, the new
frame's start word was queued behind the old frame's last words, the frame
open at the input was the new one, and the drop took it: the new frame went
out as an 8- or 16-byte packet ended with ``/E/`` and counted in
``TX_ABORTS``. The drop is now made only while no start word is queued
(commit d19d203).

Bench
-----

The new run ``line_end_restart`` (commit d40321d, also part of
``transmit_repairs``) gives each port 40 trials of that case. Its gap length
and word counts come from probe runs: a ``$display`` of the merge's close
with a start word queued, in a scratch copy of the RTL that is not committed.
With the first, random ranges (gap 8 to 11 cycles, 8 to 18 words after it)
the state came about once in 150 trials, with a gap of 10 cycles and 11 or 12
words about once in 25. The simulator ran it alone on the RTL before the
repair (commit a468a28) and after it (d19d203):

================== ====================================== ==============================
run                before the repair                      after the repair
================== ====================================== ==============================
line_end_restart   ``CDC_DEPTH`` 6: FAIL on its own seed  PASS on the same 12 seeds at 6,
                   (15) with 8 errors, and on each of     and on seeds 15, 1 and 2 at 12
                   seeds 1 to 11 with 7 to 14 errors.
                   ``CDC_DEPTH`` 12: PASS on seeds 15, 1
                   and 2 (the case is not reached)
transmit_repairs   ``CDC_DEPTH`` 6: FAIL, 11 errors       PASS at 6 and at 12
================== ====================================== ==============================

Sign-off's bench ran both again on copies of the RTL of each commit
(``signoff run --only design,bench`` with the two runs as its plusargs,
``CDC_DEPTH`` 6, from a scratch script that is not committed): before the
repair ``line_end_restart`` failed with 11 errors and ``transmit_repairs``
with 7, after it both passed. The counts differ from those of the
simulator's runs above, with the same seeds; the cause was not traced.
Every error before the repair reads "tx preemptable frame ... (336 bytes)
ended with /E/ after 8 bytes" (or 16 bytes). ``transmit_repairs`` now ends at
31,638 cycles (25.3 us of simulated time, watchdog 40 us). Sign-off's list
stays at twelve runs.

Layout
------

Both levels were laid out from synthesis with ``make signoff`` (its layout
steps), in a new run rather than by an ECO on the databases of r44. The
repair is a change of logic in the merge, and the logic ECO of release 1.1
left sign-off's equivalence check undecided on CRC registers, since the
synthesis of the changed RTL maps them differently from the netlist that an
ECO'd layout keeps; a run from synthesis is judged by every check as it
stands. Two partitions were built and judged before the one that was kept:

* The first partition failed sign-off's electrical check, ``port_buffers: 1
  ports meet logic with no buffer or pad between: tx_pre_valid``. Placement
  had left a BUFx2 (``rebuffer932``) at that input, and timing repair after
  the tree removed it (``RSZ-0059``, 257 buffers removed), so the input
  drove an AO21x2 directly. Every other check that had run passed, with
  setup +31.2 ps and hold +8.4 ps.
* Commit ff40dcc kept every buffer at a port from that repair on. The
  partition then passed sign-off (28 checks), but the top built on it failed
  its electrical check with 16 pins over the 0.32 ns slew limit at SS: the
  ``scan_out[0]`` and ``scan_out[1]`` pins of all four partitions (worst
  ``u_port1/scan_out[1]``, 0.380 ns, into a repeater 2 um from the pin). With
  its output buffers held as placement left them, the partition drove
  ``scan_out[1]`` from a BUFx3 where the repair of r44 had sized a BUFx4f.
* Commit b53bb15 keeps only the buffers that an input meets (448 on the
  partition, 1,889 on the top). The partition keeps ``rebuffer932``, and the
  top's electrical and slack checks passed on a top built on it before the
  whole runs were started.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran from commit
b53bb15 in the development checkout. The first whole run was cut off by a
machine stop while the top's sign-off was running, and its build folder was
lost with it. By then the partition had passed (the figures below) and the
top had passed every check that had ended except its ``tool:`` placement
row. The run was then made again from an empty build folder at the same
commit: synthesis, both layouts and both sign-offs. The partition came out
with the same figures to the last digit (setup, hold, power, cell area and
wire length). Excerpts are in ``runs/signoff.rst``.

================== ============================== ==============================
figure             partition (``mms_port_lp``)    top (``mms_top_lp``)
================== ============================== ==============================
verdict            SIGNOFF PASS, 28 checks        SIGNOFF OPEN, 29 checks pass,
                                                  open: placement (``tool:``)
setup at SS        +33.1 ps (r44: +36.6)          +24.2 ps (r44: +15.3)
hold at FF         +7.8 ps (r44: +8.3)            +9.7 ps (r44: +9.9)
power, TT          17.875 mW (goal 19.0)          189.42 mW (goal 195.0)
IR drop            0.31%                          1.88%
coverage           98.1 / 97.6%                   98.0 / 97.8%
mutants            30/30, 20/20                   29/30, 19/20
================== ============================== ==============================

The partition has 35,763 synthesized cells (36,088 in r44) with the same
9,525 registers, and 41,611 placed cells at 53.32% utilization. The top has
44,985 placed cells of its own (43,946 in r44), 1,039 more, most of them the
input buffers that timing repair now keeps. The top's placement row stops
as before, now at index 1270 of 409 (``vector::_M_range_check``), and
``make mms_top-legal`` gives ``Placement of mms_top: legal``. The top's
power counts each partition at the 17.88 mW of its own run.

The top's mutant check left two survivors, both known from r44: the receive
FIFO's pointer bit of 1.1 (``u_sync_rd_ptr.sync_q[0]`` inverted, answered
by its proof) and, in control, ``'kind_q == KIND_PRE'`` stuck at 1 in
``pre_abort_line`` (``mms_tx_merge``), equivalent by argument only. The
repair leaves ``pre_abort_line`` as it was, so that argument is unchanged.
Sign-off proved one mutant of each draw equivalent: a constant address bit
of a reassembly memory write (all), and in control the ``squash_next``
mutant of ``mms_rx_align`` that a k-induction proof had shown equivalent in
r44.

``signoff run --release`` on the same builds, each with its own ``--out``:

* ``mms_port_lp``: SIGNOFF PASS, 29 checks (record 16 of 16);
* ``mms_top_lp``: SIGNOFF FAIL, 30 checks pass (record 16 of 16), failed:
  placement. A release run does not accept the ``tool:`` row, so the top
  fails on the same vector range error (index 1270 of 409). Every other
  figure and verdict equals the whole run's; the mutant check again caught
  29 of 30 and 19 of 20.

Own checks
----------

``make signoff`` ran them after both sign-offs, and all passed:

* layout figures: partition utilization 53.32%, hold buffers 3.74% of cell
  area, SLVT 1.98%, core / rx / tx skew 58.2 / 30.6 / 14.8 ps with
  insertion 249.4 / 156.6 / 77.8 ps; top channels 9.18 um, hold buffers
  2.78%, SLVT 1.65%, core insertion 371.0 ps;
* skew schedule 14 of 14 rows, the SRAMs at 79.5 to 100.4 ps at SS, and the
  top's legal placement;
* flat timing of both netlists: setup +19.9 ps at SS, hold +7.2 ps (func)
  and +3.8 ps (shift) at FF, core spread 82.2 ps, 47,303 of 47,303 register
  clock pins clocked; rx / tx insertion from the top's port 169.6 / 95.0 ps
  (spread 32.8 / 17.3 ps);
* model timing: the partition's views at most +0.8 ps optimistic in setup
  and in hold, down to -22.7 ps pessimistic;
* the gated branches against the free registers at SS, earliest and latest
  branch: partition -2.0 and +7.4 ps (54 core gates) and -1.2 and -0.4 ps
  (6 rx gates), top +5.8 and +3.7 ps (16 gates); no gate failed at SS or
  FF;
* loop paths (12 registers), scan shift of all chains with every bad case
  refused, reset simulation of both netlists, both proofs, the placed
  partition's equivalence (EQUIVALENT) and the bench's resets test on the
  routed partition netlist.

The routed top drives the partition inputs from 15 masters. Four of them,
on 59 inputs, are outside the list that the views' input checks are
corrected for (BUFx12f_ASAP7_75t_R, _L and _SL, BUFx4_ASAP7_75t_L;
``make mms_top-input-drivers``). Model timing reads no input more than
+0.4 ps optimistic in setup and +0.3 ps in hold.

Line rate
---------

``make line-rate`` gave ``FIGURE line_gbps`` 100.00 at ``CDC_DEPTH`` 6 and
at 12, with the express cut assertion on (RTL of commit d19d203).

Hand-off
--------

``make handoff RUN=r45`` wrote the 20 files of the hand-off; the manifest is
``r45_handoff_manifest.csv`` beside this file.

Not done
--------

* No run of ``make signoff`` from a clean checkout of the final commit was
  made, so 2.0 is not released.
