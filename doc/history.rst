Release history
===============

The block is handed off as the routed ``mms_port`` partition and the routed
``mms_top`` that holds it four times, with their views. Release 1.0 was the
first full layout of both levels. Release 1.1 is the same layout with seven
registers without function taken out of the partition by an ECO. Release
2.0, with the repairs of eight functional faults, is in development. Each
release is judged by a release run of ``make signoff`` in a clean clone with
an empty build folder, and every figure below names the run that made it.
The excerpts of each whole run are in ``runs/signoff.rst``.

Release 1.0
-----------

Release 1.0 is commit b807ab9, judged by release run r34. ``make
signoff-1.0`` repeats that run's steps on the current checkout.

* The partition gave SIGNOFF PASS with 27 checks, and SIGNOFF PASS with 28
  under ``--release``.
* The top gave SIGNOFF OPEN on the placement row (28 checks pass), and
  SIGNOFF FAIL under ``--release`` on that row alone (29 checks pass).
* The hand-off of 20 files had the same sha256 as the step-by-step build of
  run r33.

Release 1.0 kept the seven registers of the receive parser that serve no
function. Its partition views read hold at the inputs up to 6.7 ps
optimistic (r34). With those views the top's worst hold in sign-off was
+10.8 ps (r34).

Release 1.1
-----------

Release 1.1 is commit 7f9c529, judged by release run r38. It holds four
items:

* The seven registers of the receive parser that serve no function leave
  the routed 1.0 partition by a scripted ECO (``make mms_port-eco``,
  ``flow/scripts/eco_registers.tcl``, run r37). Each register's loads take
  its twin's value through a cell in the freed site, the 30 touched nets
  are routed again, and no other cell moves. The RTL change is
  ``eco/mms_rx_parse.patch``, applied to a copy of ``rtl/``. The synthesis
  of that copy is the reference for equivalence, and its bench runs in CI.
* The partition's timing views take input checks corrected for the wire
  behind each pin (run r35), so hold at the inputs is no longer read
  optimistically by more than 0.2 ps.
* The surviving mutant of port 3's receive aligner is answered by an
  unbounded proof (``make rx-align-proof``).
* Run r36 settled the register keep policy. Sign-off's RTL check fails on a
  partition synthesized without it, so the policy stays.

The RTL under ``rtl/`` is still that of 1.0, and the change of 1.1 is the
patch in ``eco/``. The top's own layout is that of 1.0. Commits after
7f9c529 change documents, run records and ``signoff/pending`` only.

Release run r38
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a clean
       clone, empty build folder
     - exit 0 in 2 hours 33 minutes. Both 1.0 layouts were rebuilt as the
       ECO's start, and the ECO and the 1.1 top came out byte for byte
       those of run r37. Both whole runs ran, and every own check of 1.1
       passed.
   * - ``signoff run signoff/mms_port_eco.toml``
     - SIGNOFF OPEN, 27 checks pass, open: equiv (``tool:`` row)
   * - ``signoff run signoff/mms_top_eco.toml``
     - SIGNOFF OPEN, 28 checks pass, open: placement (``tool:`` row) and
       levels (the partition's run is OPEN)
   * - ``signoff run signoff/mms_port_eco.toml --release``
     - SIGNOFF FAIL, 28 checks pass (the record check among them), failed:
       equiv
   * - ``signoff run signoff/mms_top_eco.toml --release``
     - SIGNOFF FAIL, 29 checks pass (the record check among them), failed:
       placement (the ``tool:`` fault) and levels (the partition is not
       PASS)
   * - ``make handoff RUN=r38``
     - 20 files with their manifest, which names commit 7f9c529 with no
       local change (``runs/r38_handoff_manifest.csv``). The ECO'd
       partition's files have the same sha256 as in run r37.

Neither level of 1.1 is signed off. Both die-area goals pass. The top's
worst hold in sign-off is +6.5 ps, in shift at SS from ``scan_in[8]`` into
port 2, against +10.8 ps in 1.0, because the partition's 1.1 views carry
the corrected input checks (r38). The top's mutant check proved the
aligner's check-entry mutant equivalent before simulation in r38, so the
receive FIFO bit is its one survivor (29 of 30 and 20 of 20 caught), and
that survivor is answered by a proof.

Release 2.0 (in development)
----------------------------

Release 2.0 is a new base-layer revision of 1.1 with the outlines, pins and
pin order and the top's floorplan of 1.1. Its RTL is that of 1.1 (the patch
of ``eco/`` is now part of ``rtl/``) with the repairs of eight functional
faults (see Repairs below). Its goals are on power, as sign-off reports it
(``power_mw``, TT corner, sustained workload):

============ ================ ==================== ============== ============== ===================
level        2.0 goal         1.1, release run r38 2.0, run r43   2.0, run r44   2.0, run r45
============ ================ ==================== ============== ============== ===================
``mms_port`` at most 19.0 mW  21.88 mW             18.219 mW      18.383 mW      17.875 mW, goal met
``mms_top``  at most 195.0 mW 209.37 mW            190.12 mW      190.47 mW      189.42 mW, goal met
============ ================ ==================== ============== ============== ===================

In run r45, with the RTL of all eight repairs, the partition is signed off
(SIGNOFF PASS) and the top is OPEN only on its ``tool:`` placement row, with
the router's check passing. The partition's ``--release`` run passed too.
The top's ``--release`` run fails on that row (see Run r45). Run r46 judged
the same RTL and layouts again with the bench run ``end_word_errors`` added,
with the same verdicts and figures (see Run r46). A release run of ``make
signoff`` from a clean checkout has not been made, so 2.0 is not released.

Repairs
~~~~~~~

Seven functional faults of 1.1 are repaired in the RTL of 2.0, each with a
bench run that fails before the repair and passes after it at ``CDC_DEPTH``
6 and 12 (run r44). The repair of the safety-net continuation brought in an
eighth fault, repaired in run r45, whose run fails before its repair at
``CDC_DEPTH`` 6 only:

================================================ ======================
fault                                            bench run
================================================ ======================
a frame started inside an open frame was lost    ``restart``
the frame after an SMD-S frame's close took the  ``flag_change``
old preemption flag
a short packet started in lane 8 was not an SMD  ``short_start8``
error
a lowered ``VERIFY_TIME`` stopped a running      ``verify_time``
timer until its count wrapped
a verify or respond packet cut by a transmit     ``verify_reset``
reset was not sent again
a preempted frame that the output's safety net   ``line_end``
ended was continued with SMD-C
``TX_ABORTS`` counted events that never happened ``late_line_clocks``
when a port's line clocks started late
a new frame behind a frame that the safety net   ``line_end_restart``
ended was lost when its source had given that
frame up (r45)
================================================ ======================

The transmit-to-core abort crossing of each partition carries seven toggles
in place of one: the abort, one for each SMD index that the safety net ended,
and one each for the ``/T/`` of a verify and of a respond packet leaving the
line. Both levels were laid out again from synthesis (run r44, and again
with the eighth repair in run r45).

Method
~~~~~~

Flops clocked every cycle take more than half of the partition's power, and
most of it at their clock pins (run r39). Release 2.0 therefore has
synthesis infer clock gates (ICGx1) in front of banks that hold their value
behind an enable:

* ``flow/<level>/clock_gates.txt`` lists the banks. A bank is listed where
  its enable's path to the bank's D pins had at least 62 ps at SS in the
  routed 1.1 level, the 42 ps that a gate took from such an enable in the
  trial and 20 ps in hand (run r41). Enables from the transmit cut decision
  and the CRC compares are not listed.
* Synthesis puts a weight of 5 on power, so that each bank sits behind few
  gates. The partition has 37 inferred gates for 2,340 bits, the top 16 for
  1,580 bits (``u_reasm*.elastic_data`` and ``next_bytes``).
* Every inferred gate takes ``scan_en`` on its test pin (review finding P1),
  and ``test_mode`` is timed for synthesis only
  (``constraints/<level>_gating.sdc``).
* The partition's tree is built without a fixed root cell
  (``flow/mms_port/lp.mk``), so that every gated net gets a subtree of its
  own.
* The top's layout gives every scan input the minimum delay of shift
  (``constraints/mms_top_layout_lp.sdc``), because flat timing of the first
  2.0 top found -13.1 ps of hold in shift at FF.

The [frozen] tables of ``signoff/mms_port_lp.toml`` and
``signoff/mms_top_lp.toml`` hold ports, pins, pin order and outline against
1.1. ``make signoff`` builds and judges 2.0 under ``build/lp``, and
``make signoff-1.1`` and ``make signoff-1.0`` keep the earlier releases'
steps in their own folders. The 2.0 changes to the synthesis and layout
scripts leave those steps as they were: after them, synthesis gave the 1.0
netlists of both levels byte for byte, and the 1.0 partition, the 1.1 ECO and
the 1.0 top, laid out again from their floorplans, gave the same DEF files
byte for byte. The whole ``make signoff-1.1`` and ``signoff-1.0`` runs were
not made again.

Trials
~~~~~~

Seven routed trials of the partition, one change each, took its power from
21.88 mW to 18.22 mW (run r42). A gate on every eight bits of the plan's
banks cost more than it saved (22.48 mW), since the tree's root cell went
behind most gates. Timing ``test_mode`` for synthesis and choosing the banks
by slack gave 20.98 mW, dropping the root cell 20.24 mW, the enable-path
rule 19.30 mW and the weight on power 18.22 mW. Run r41 read back the gated
branches of the first trial and derived the 62 ps rule.

Development run r43
~~~~~~~~~~~~~~~~~~~

Run r43 built both 2.0 levels from synthesis to GDS in the development
checkout, ran the partition's whole sign-off with ``--record`` and the own
checks of 2.0 (``runs/r43_lp_development.rst``).

* ``mms_port_lp``: SIGNOFF PASS, 28 checks pass. Setup +28.4 ps at SS and
  hold +8.0 ps at FF, 18.219 mW, IR drop 0.30%, die 13,898 um2. The frozen
  check finds no change to ports, pins, pin order or outline. The equivalence
  check proves all 9,479 registers, and the rtl check leaves the same 165
  CRC points to random cycles as in 1.1.
* ``mms_top_lp``: SIGNOFF OPEN, 29 checks pass, open only placement, whose
  check stops on the same vector range error as in 1.0 and 1.1 (``tool:``;
  ``make mms_top-legal`` passes). Setup +28.9 ps at SS and hold +10.9 ps at
  FF, 190.12 mW with each partition at its own 18.22 mW, IR drop 1.88%,
  frozen ports, pins, pin order and outline unchanged, levels passed.
* Against 1.1 the flops take 2.55 mW less and the clock buffers 0.86 mW
  less. The 60 gates of the partition take 0.05 mW.
* Own checks: layout figures of both levels, skew schedule 14 of 14, flat
  timing (setup +24.1 ps, hold +7.4 ps func and +5.1 ps shift at FF, core
  spread 85.9 ps), the gated branches of both levels (partition +0.3 to
  +9.0 ps, top -1.4 to -4.4 ps at SS), model timing, loop paths, scan shift,
  reset simulation and the bench's resets test on the netlists, and the
  placed partition's equivalence all passed. The two proofs passed once
  their model path was fixed.
* The partition's timing views read boundary paths at most +1.0 ps
  optimistic in setup and +1.3 ps in hold (r43).
* The partition's transmit tree is 160.2 ps deep against 75.6 ps in 1.1
  (r43, r38), though ``tx_clk`` has no gate. The cause was not traced.

Run r44
~~~~~~~

Run r44 built both levels with the seven repairs from synthesis to GDS in the
development checkout, with ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` at commit 474c588 (``runs/r44_repairs.rst``).

* ``mms_port_lp``: SIGNOFF PASS, 28 checks pass. Setup +36.6 ps at SS and
  hold +8.3 ps at FF, 18.383 mW, IR drop 0.36%, utilization 53.92%. The
  partition has 46 registers more than in r43 (9,525), for the toggles of
  the transmit-to-core crossing and the state of the repairs.
* ``mms_top_lp``: SIGNOFF OPEN, 29 checks pass, open only placement
  (``tool:``, index 1276 of 409; ``make mms_top-legal`` passes). Setup
  +15.3 ps at SS and hold +9.9 ps at FF, 190.47 mW with each partition at
  its own 18.38 mW, IR drop 1.88%.
* Own checks, all passed: layout figures, skew schedule 14 of 14 (after two
  tap rules, see the run record), flat timing (setup +12.4 ps, hold +8.5 ps
  func and +7.9 ps shift at FF, core spread 75.5 ps), the gated branches,
  model timing (at most +2.0 ps optimistic in setup, +1.4 ps in hold), loop
  paths, scan shift, reset simulation, the bench's resets test on the
  partition netlist, the placed partition's equivalence and both proofs.
* ``make line-rate``: ``line_gbps`` 100.00 at ``CDC_DEPTH`` 6 and 12.
* The top's mutant check caught 27 of 30 and 18 of 20 in control. Two
  survivors got better bench cases (``verify_reset``, ``flag_change``), two
  are equivalent by argument or proof, and the receive FIFO's is answered by
  its proof as before (see :doc:`verification`).

Run r45
~~~~~~~

The repair of the safety-net continuation (r44) brought in a fault: when
the merge closed a frame that the safety net had ended, it dropped the rest
of the input frame, and if the source had already given that frame up and
started a new one, the new frame was dropped with it. The drop is now made
only while no start word is queued (commit d19d203), and the bench run
``line_end_restart`` fails before the repair and passes after it at
``CDC_DEPTH`` 6 (run record ``runs/r45_line_end_restart.rst``). Run r45 built
both levels from synthesis to GDS with ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` at commit b53bb15, whose two layout commits keep
the input buffers of placement through timing repair after the tree.

* ``mms_port_lp``: SIGNOFF PASS, 28 checks pass. Setup +33.1 ps at SS and
  hold +7.8 ps at FF, 17.875 mW, IR drop 0.31%, utilization 53.32%.
  ``--release`` on the same build: SIGNOFF PASS, 29 checks.
* ``mms_top_lp``: SIGNOFF OPEN, 29 checks pass, open only placement
  (``tool:``, index 1270 of 409; ``make mms_top-legal`` passes). Setup
  +24.2 ps at SS and hold +9.7 ps at FF, 189.42 mW with each partition at
  its own 17.88 mW, IR drop 1.88%. ``--release`` on the same build: SIGNOFF
  FAIL, 30 checks pass, failed only placement, since a release run does not
  accept the ``tool:`` row.
* Own checks, all passed: layout figures, skew schedule 14 of 14, flat
  timing (setup +19.9 ps, hold +7.2 ps func and +3.8 ps shift at FF, core
  spread 82.2 ps), the gated branches, model timing (at most +0.8 ps
  optimistic), loop paths, scan shift, reset simulation, the bench's resets
  test on the partition netlist, the placed partition's equivalence and both
  proofs.
* ``make line-rate``: ``line_gbps`` 100.00 at ``CDC_DEPTH`` 6 and 12.
* The top's mutant check caught 29 of 30 and 19 of 20 in control. Its
  survivors are the receive FIFO's pointer bit (answered by its proof) and
  the mutant of ``pre_abort_line`` that is equivalent by argument (see
  :doc:`verification`).
* ``make handoff RUN=r45`` wrote the 20 files of the hand-off.

Run r46
~~~~~~~

With the update of ``dec_bad_term_q`` in ``mms_rx_parse`` removed, so that
a control character ahead of ``/T/`` in a packet's end word no longer
marked the packet bad, every earlier bench run passed (sign-off's bench at
the top, all twelve runs). The bench run ``end_word_errors`` (commit
20fce4c, inside ``receive_verify_repairs``) sends 0xFE in the ``/E/`` lane,
so that the check sequence matches and only the control bit marks the
packet; it fails with 184 errors on that fault and passes on the RTL (run
record ``runs/r46_end_word_errors.rst``). The RTL and the layout scripts are
unchanged. ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at commit
20fce4c rebuilt both levels from an empty build folder:

* ``mms_port_lp``: SIGNOFF PASS, 28 checks, every recorded figure equal to
  r45's (setup +33.1 ps, hold +7.8 ps, 17.875 mW).
* ``mms_top_lp``: SIGNOFF OPEN, 29 checks pass, open only the ``tool:``
  placement row (index 1270 of 409, retried), every recorded figure equal to
  r45's (setup +24.2 ps, hold +9.7 ps, 189.42 mW). The mutant check caught
  29 of 30 and 19 of 20, with the survivors of r45.
* Own checks: all passed (layout figures, skew schedule, flat timing,
  model timing, gated branches, loop paths, scan shift, reset simulation,
  equivalence, both proofs and the netlist bench). Flat timing (setup
  +19.9 ps, hold +7.2 ps func and +3.8 ps shift, spread 82.2 ps) and model
  timing (at most +0.8 ps optimistic) read as in r45.
* ``--release`` on the same builds: the partition SIGNOFF PASS, 29 checks
  (record 16 of 16); the top SIGNOFF FAIL, 30 checks pass (record 16 of
  16), failed only placement, the ``tool:`` row.

Open items of 2.0
~~~~~~~~~~~~~~~~~

* A release run of ``make signoff`` from a clean checkout, with a hand-off
  from it.
* The top's placement item (``tool:``), as in 1.0 and 1.1. The top's
  ``--release`` run fails on it.
* The routed top of r45 drives 59 partition inputs from four masters that
  the views' input checks were not corrected for (BUFx12f_ASAP7_75t_R, _L
  and _SL, BUFx4_ASAP7_75t_L). Model timing reads no input more than
  +0.4 ps optimistic.
* The partition's transmit tree was deeper in r43 and r44 than in 1.1
  (145.5 ps from the top's port in r44, against 93.3 ps in 1.1), though
  ``tx_clk`` has no gate. In r45 it is 95.0 ps from the top's port (77.8 ps
  inside the partition). The cause of the deeper trees was not traced.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - level
     - run
     - verdict
     - what failed or stays open
   * - mms_port_lp
     - r46 (development run, r45's RTL and layouts with the bench run
       ``end_word_errors``), commit 20fce4c
     - SIGNOFF PASS, 28 checks pass. ``--release`` on the same build:
       SIGNOFF PASS, 29 checks
     - nothing
   * - mms_top_lp
     - r46 (development run, r45's RTL and layouts with the bench run
       ``end_word_errors``), commit 20fce4c
     - SIGNOFF OPEN, 29 checks pass, open: placement. ``--release`` on the
       same build: SIGNOFF FAIL, 30 checks pass, failed: placement
     - placement (``tool:``, ``make mms_top-legal`` stands in and passes)
   * - mms_port_lp
     - r45 (development run, 2.0 with the eight repairs), commit b53bb15
     - SIGNOFF PASS, 28 checks pass. ``--release`` on the same build:
       SIGNOFF PASS, 29 checks
     - nothing
   * - mms_top_lp
     - r45 (development run, 2.0 with the eight repairs), commit b53bb15
     - SIGNOFF OPEN, 29 checks pass, open: placement. ``--release`` on the
       same build: SIGNOFF FAIL, 30 checks pass, failed: placement
     - placement (``tool:``, ``make mms_top-legal`` stands in and passes)
   * - mms_port_lp
     - r44 (development run, 2.0 with the repairs), commit 474c588
     - SIGNOFF PASS, 28 checks pass. ``--release`` on the same build with
       the extended bench: SIGNOFF PASS, 29 checks
     - nothing
   * - mms_top_lp
     - r44 (development run, 2.0 with the repairs), commit 474c588
     - SIGNOFF OPEN, 29 checks pass, open: placement
     - placement (``tool:``, ``make mms_top-legal`` stands in and passes).
       ``--release`` was not run
   * - mms_port_lp
     - r43 (development run, 2.0), layout of commit dac3fa5
     - SIGNOFF PASS, 28 checks pass
     - nothing. ``--release`` was not run
   * - mms_top_lp
     - r43 (development run, 2.0), layout of commit 6daeef2
     - SIGNOFF OPEN, 29 checks pass, open: placement
     - placement: sign-off's check stops with a vector range error (listed,
       ``tool:``, and ``make mms_top-legal`` stands in and passes).
       ``--release`` was not run
   * - mms_port_eco
     - r38 (release run), commit 7f9c529
     - SIGNOFF OPEN (27 checks pass, open: equiv). ``--release``: SIGNOFF
       FAIL, 28 checks pass, failed: equiv
     - equiv: 64 to 65 registers of two CRC units undecided (listed,
       ``tool:``, and ``make eco-equiv`` stands in and passes)
   * - mms_top_eco
     - r38 (release run), commit 7f9c529
     - SIGNOFF OPEN (28 checks pass, open: placement, and levels since the
       partition's own run is OPEN). ``--release``: SIGNOFF FAIL, 29 checks
       pass, failed: placement, levels
     - placement: sign-off's check_placement stops with a vector range
       error on this top (listed, ``tool:``, and ``make mms_top-legal``
       stands in)
   * - mms_port_eco
     - r37, the working tree that became commit ae907e9
     - SIGNOFF FAIL, 27 checks pass, failed: equiv, record
     - equiv as above. record had no row yet.
   * - mms_port
     - r34 (release 1.0), commit b807ab9
     - SIGNOFF PASS, 27 checks. ``--release``: SIGNOFF PASS, 28 checks
     - nothing
   * - mms_top
     - r34 (release 1.0), commit b807ab9
     - SIGNOFF OPEN, 28 checks pass. ``--release``: SIGNOFF FAIL, 29 checks
       pass, failed: placement
     - placement (as above)

``runs/signoff.rst`` holds short excerpts of each whole run, the failed ones
too, and ``runs/r37_eco_registers.rst`` the ECO.

Equivalence of the ECO'd partition
----------------------------------

Three checks compare the ECO'd partition with the patched RTL, and only one
of them is a full proof.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - check
     - compares
     - result
   * - sign-off's equiv
     - routed netlist against the synthesis of the patched copy
     - open. The next states of 65 of 9,479 registers are undecided in
       runs r37 and r38, and 64 at ``patience = 4`` (r37).
   * - sign-off's rtl
     - routed netlist against the patched RTL
     - passes, but not as a proof. 438 of 438 outputs and 9,313 of 9,478
       registers are proved. The other 165 compare points rest on 64
       random runs of 20,000 cycles, with no difference (r38).
   * - ``make eco-equiv``
     - ECO'd DEF against the patched RTL, from reset, ``scan_en`` at 0
     - EQUIVALENT in 64 s (r37), and again in r38 (45 s of the checker's
       wall time)

The equiv check compares two unlike structures. The layout keeps the 1.0
synthesis of the XOR trees of the CRC units' ``term_q`` registers
(``u_rx_align.u_crc_exp``, ``u_tx_merge.u_pre_crc``), and the synthesis of
the patched copy maps them differently. More time does not decide them. The
row ``mms_port_eco:equiv`` in ``signoff/pending`` lists it as a fault of the
tool.

The rtl check gives PASS, and its note in the r38 report
(``build/signoff/mms_port_eco/report.json``) says what that rests on:

.. code-block:: text

   not a full proof: 165 of 28872 compare points rest on 20000 random cycles (u_rx_align.u_crc_exp.back_crc_q[16], u_rx_align.u_crc_exp.back_crc_q[1], u_rx_align.u_crc_exp.back_crc_q[20] and 162 more)

The check's list of points (``rtl/points.txt`` in the same folder) names
165 registers, all in the four CRC units:

======================== ========== ==============
unit                     ``term_q`` ``back_crc_q``
======================== ========== ==============
``u_rx_align.u_crc_exp`` 32         10
``u_rx_align.u_crc_pre`` 32         11
``u_tx_merge.u_exp_crc`` 32         9
``u_tx_merge.u_pre_crc`` 32         7
======================== ========== ==============

For these registers the rtl check is a simulation result. The number is not
fixed from run to run. Run r37 left the same 165 points to random cycles
(:doc:`verification`, Release 1.1), but the ``--release`` run of r38 on the
same layout proved 9,087 of 9,478 registers and left 391 of 28,872 compare
points to them. The excerpts of release run r34 do not keep the check's
notes, so we cannot say whether the 1.0 partition's rtl pass rested on
random cycles too.

The full proof is ``make eco-equiv``. It runs the project's equivalence
check on the ECO'd DEF, scan chains included with ``scan_en`` at 0,
against the patched RTL from reset, and does not pair registers one to one.
Given a copy of the DEF in which the new inverter of ``in_near_end_q[2]`` is
a buffer, it did not pass (INCONCLUSIVE after its 960 s search budget, exit
2, r37). It runs among the own checks of 1.1.

Closed and open
---------------

Closed: the specification and review table, both Murphi models, the full
RTL, the self-checking testbench, constraints for both modes, synthesis,
placement, clock trees, routing and GDS of both levels on the 54% outline,
the ECO of 1.1, the skew schedule and its read-back, and the hand-off views
with their manifest (``make handoff``, GDS that repeats byte for byte from
the same layout). Also closed are flat timing of the hierarchy with
insertion and spread of every clock, the partition model against flat
timing (``make model-timing``), the loop paths, and the own checks:

* layout figures, channel widths, skew and insertion per domain, hold-buffer
  and SLVT shares
* scan shift through every chain of both routed levels, and the four-state
  reset simulation
* the receive FIFO and aligner proofs, and the equivalence of the ECO'd
  partition

Coverage and mutants run in CI.

Open, as listed in ``signoff/pending``:

* ``mms_top*:placement``, a fault of sign-off's placement check on this top.
  It stops with a vector range error, index 1271 of 409 rows in runs r34
  and r38, and the same error comes in every top run (index 1270 in run
  r29). It also leaves the top's levels check open while the partition's
  own run is OPEN. The router's ``check_placement`` passes on the same
  database (``make mms_top-legal``) and stands in.
* ``mms_port_eco:equiv``, sign-off's equivalence check of the 1.1 partition
  against the synthesis of the patched RTL, described above. ``make
  eco-equiv`` stands in.

Items to know
-------------

* The partition model reads paths out of a partition up to 2.4 ps
  optimistic in setup and 0.9 ps in hold, since its clock-to-output arc
  drives the top's wire with the slew of a lumped load. At the inputs it is
  at most 0.5 ps optimistic in setup and 0.2 ps in hold, and it is down to
  21.6 ps pessimistic elsewhere (r38, the figures of run r35).
  :doc:`integration` asks for 3 ps of setup and 1 ps of hold in hand at
  the boundary.
* The two top mutants that survived 1.0 are answered by proofs: bit 0 of
  port 0's synchronized receive read pointer (``make rx-fifo-proof``) and
  the check-entry test of port 3's receive aligner (``make
  rx-align-proof``), both in :doc:`verification`. The first proof needed a
  minimum reset pulse of five receive clock cycles, now in the
  specification. With shorter pulses the unmutated receive FIFO can read
  stale entries.
* The two clock-path rows of the skew schedule (the divider flop at the
  root, 385.9 ps, and the clock select's shift input, 256.1 ps, r34) are
  exempt from the 120 ps bound, a judgement stated in :doc:`clocking`.
* Hold in flat timing at FF is +4.6 ps in func and +2.6 ps in shift (r38).
  The flow repairs hold in functional mode only.
* The top's 1.1 sign-off configuration freezes the 1.0 routed netlist
  (ports, netlist, logic, clock tree), since sign-off refuses a start
  layout equal to the final one, and the 1.1 top is a byte copy of 1.0.
  Placement and wiring of the top are therefore not compared by sign-off.
* Release 1.0's layouts were rebuilt in run r38 as the ECO's start and not
  compared byte for byte with r34's files, which were not kept. The 1.1
  top, a copy of the 1.0 top, gave r34's setup slack, wire length and cell
  area in sign-off.
* The top's power analysis of 1.x loads each partition at 22.0 mW (run
  r13). Run r38 gives 21.88 mW. The 2.0 top takes the partition's power from
  the partition's own sign-off report, 18.219 mW in run r43.
* The register keep policy costs the top 2,371 cells (r24). It stays, since
  sign-off's RTL check fails without it on the partition (r36). The top was
  not tried without it.

Sizes and areas
---------------

The routed ``mms_port`` die is 59.994 x 231.66 um (13,898 um2), with
7,079.8 um2 of cells in 1.1 and 7,082.0 um2 in 1.0. The routed ``mms_top``
die is 259.2 x 348.03 um (90,209 um2), with 6,766 um2 of its own cells
beside the four partitions and twelve SRAMs (r38).

The cell estimates in the targets table (26,000 for the partition, 15,000
for the top's own logic, 119,000 placed for the block) are the plan's. The
locked limits set the specification's cell bars at twice them (52,000 and
30,000), so sign-off's size check does not hold the estimates. Both levels
are above the estimates because they carry full function at the smallest
FIFO depth. The routed block holds 213,412 cells without taps (4 x 42,163 +
44,760, r37). The measured sizes and their breakdown by unit are in
:doc:`specification`, Size.

SRAM timing and power rest on typical-only Liberty views and abstracts, so
every figure that depends on them is an estimate, marked so in the hand-off
manifest.
