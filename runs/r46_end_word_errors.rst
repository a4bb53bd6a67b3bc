r46: a control character ahead of /T/ in the end word, bench run and sign-off
=============================================================================

Run r46 adds the bench run ``end_word_errors`` (commit 20fce4c) for a fault
that passed every earlier bench run, and judges the unchanged RTL and
layouts again with it. The RTL, constraints and layout scripts are those of
run r45.

The fault
---------

In ``mms_rx_parse`` the decode register ``dec_bad_term_q`` flags a control
character ahead of ``/T/`` in the word that holds ``/T/``; the packet
tracking stage ORs it into the packet's error when that word ends the
packet. With its update removed (the statement left empty), the register
keeps its start value. It has no reset, and the bench's registers start at
0, so the fault makes it 0 throughout.

An ``/E/`` that the earlier runs send takes the place of a data or check
byte of the packet. Unless that byte was 0xFE, the check sequence then fails
as well, and the frame ends with ``error`` for that reason alone, whatever
the control bit shows. That no earlier case meets the fault in another way
is shown only by the pass below.

Bench
-----

``end_word_errors`` sends, on every port, 21 express frames and 21
preemptable frames of two fragments whose end packet has ``/T/`` in lane 5
to 15 of its word, with ``/E/`` in lane 0 of that word or in its last data
lane (one frame for lane 5, where the two are the same lane). The byte sent
in the ``/E/`` lane is 0xFE, the code of ``/E/``, so the check sequence
matches the data on the line and only the control bit marks the packet bad.
Express frames must end with ``error`` and count in ``RX_EXP_ERRORS``;
preemptable frames must be lost and count once each in
``RX_PRE_FCS_ERRORS`` (specification, Short and damaged packets). A good
express frame follows each at once with ``/S/`` in lane 8, in the same word
where ``/T/`` is in lane 5 to 7. The run is part of
``receive_verify_repairs``, which now ends at 12,165 cycles, so sign-off's
list stays at twelve runs.

Sign-off's bench (``signoff run --only design,bench``) on copies of the RTL,
from a scratch script that is not committed; the copy with the fault differs
from ``rtl/`` only in that statement:

=============================================== =================== ===========================
bench run                                       RTL                 RTL with the fault
=============================================== =================== ===========================
all twelve runs of the top, bench of 0f13073    \-                  PASS, 23 of 23 items
``end_word_errors`` alone, top                  PASS                FAIL, 184 errors
``receive_verify_repairs``, partition           PASS                FAIL, 184 errors
=============================================== =================== ===========================

The 184 errors are 46 on each port: 21 express frames that arrived without
``error``, 21 preemptable frames that arrived where none was expected, and
four counters (``RX_EXP_FRAMES`` and ``RX_PRE_FRAMES`` over,
``RX_EXP_ERRORS`` and ``RX_PRE_FCS_ERRORS`` short). On the RTL
``RX_PRE_FCS_ERRORS`` counts each such frame exactly once. ``make bench``
(both levels, lock, design and bench) passed at commit 20fce4c: the
partition 16 of 16 bench items, the top 23 of 23.

Mutants and coverage with the new bench
---------------------------------------

Sign-off's mutant and coverage groups alone, each with its own ``--out``,
at commit 20fce4c, as CI runs them:

============ =========================== =====================================
level        mutants, all / control      coverage, lines / branches
============ =========================== =====================================
mms_port_lp  30 of 30 / 20 of 20         98.123% / 97.615%
mms_top_lp   29 of 30 / 19 of 20         97.99% / 97.823%
============ =========================== =====================================

The top's two survivors are those of run r45: the receive FIFO's pointer bit
(``u_sync_rd_ptr.sync_q[0]`` inverted, answered by its proof) and, in
control, ``'kind_q == KIND_PRE'`` stuck at 1 in ``pre_abort_line``,
equivalent by argument only. The sign-off draw does not hold the fault
above, so these figures do not show it.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran at commit
20fce4c from an empty build folder: synthesis, both layouts, both
sign-offs and the own checks. Every recorded figure of both levels came out
equal to run r45's, so ``runs/signoff.csv`` did not change. Excerpts are in
``runs/signoff.rst``.

================== ============================== ==============================
figure             partition (``mms_port_lp``)    top (``mms_top_lp``)
================== ============================== ==============================
verdict            SIGNOFF PASS, 28 checks        SIGNOFF OPEN, 29 checks pass,
                                                  open: placement (``tool:``)
setup at SS        +33.1 ps                       +24.2 ps
hold at FF         +7.8 ps                        +9.7 ps
power, TT          17.875 mW (goal 19.0)          189.42 mW (goal 195.0)
bench items        16 of 16                       23 of 23
mutants            30/30, 20/20                   29/30, 19/20
================== ============================== ==============================

The top's placement row stops as in r45, at index 1270 of 409
(``vector::_M_range_check``); it was retried by this run.

``signoff run --release`` on the same builds, each with its own ``--out``:

* ``mms_port_lp``: SIGNOFF PASS, 29 checks (record 16 of 16);
* ``mms_top_lp``: SIGNOFF FAIL, 30 checks pass (record 16 of 16), failed:
  placement, since a release run does not accept the ``tool:`` row.

Own checks
----------

``make signoff`` ran them after both sign-offs, and all passed: layout figures (partition utilization 53.32%, 41,611 cells;
top 44,985 cells), skew schedule, the top's legal placement, flat timing
(setup +19.9 ps at SS, hold +7.2 ps func and +3.8 ps shift at FF, core spread
82.2 ps, 47,303 of 47,303 register clock pins clocked), model timing (at
most +0.8 ps optimistic, down to -22.7 ps pessimistic), loop
paths, scan shift and reset simulations with their bad cases refused, both
proofs, the gated branches (partition and top, none failed at SS or FF),
the placed partition's equivalence (EQUIVALENT) and the bench's resets test
on the routed partition netlist.

CI
--

``.ci/run`` on a clean clone of commit 20fce4c: 16 passed, 0 failed.

Not done
--------

* The hand-off views were not written again; those of r45 (manifest
  ``r45_handoff_manifest.csv``) come from the same RTL and layout scripts.
* No run of ``make signoff`` from a clean checkout was made, so 2.0 is not
  released.
