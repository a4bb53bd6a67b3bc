r43: first full build of release 2.0
====================================

Run r43 is the first build of release 2.0 from synthesis to GDS at both
levels in the development checkout, with the partition's whole sign-off run
and the own checks of 2.0 on the routed results. Synthesis put clock gates
on the banks of ``flow/<level>/clock_gates.txt`` with a weight of 5 on power
(the settings of trial t8, run r42), and the layouts are those of commit
dac3fa5, the top laid out with the scan-input constraints of commit
6daeef2. The later commits f35948a and f1c10a1 change the proofs' model
path and the views from placement, and touch no routed database.

This is not a release run. No clean checkout was built, so release 2.0 is
not released. The top's whole sign-off run is recorded in the last section.

Steps
-----

- ``make`` (RELEASE 2.0, build folder ``build/lp``): synthesis of both
  levels, both layouts to GDS and the partition's views. The partition's
  synthesis gave 35,828 cells and 9,479 registers, the top's 36,197 cells
  and 9,191 registers.
- ``signoff run --record signoff/mms_port_lp.toml`` on the routed partition,
  36 minutes.
- ``make own-checks`` on both routed levels, 17 minutes. It failed on the two
  proofs only (see What failed on the way), which passed when run again
  after the fix.
- ``make handoff RUN=r43`` wrote the 20 files of the hand-off. Its manifest,
  which names commit 67fbebc with no local change, is kept as
  ``runs/r43_handoff_manifest.csv``.

Partition sign-off
------------------

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 226 s
   PASS  slack        36 of 36 items passed, 454 s
   PASS  equiv        5 of 5 items passed, 848 s
   PASS  power        5 of 5 items passed, 1227 s
   PASS  bench        13 of 13 items passed, 1297 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  gatesim      16 of 16 items passed, 1935 s
   PASS  drc          3 of 3 items passed, 1993 s
   PASS  mutants      2 of 2 items passed, 2078 s
   PASS  rtl          6 of 6 items passed, 2132 s
           note: not a full proof: 165 of 28875 compare points rest on 20000 random cycles (u_rx_align.u_crc_exp.back_crc_q[16], ...)
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_line_gbps=100 synth_cells=35828 die_area_um2=13898 core_area_um2=13273 cell_area_um2=7029.8 wire_length_um=2.8066e+05 power_mw=18.219 period_ns=0.8 setup_slack_ns=0.028383 hold_slack_ns=0.008007 timed_endpoints=38803 exceptions=44 excepted_endpoints=1460 max_delays_ns=12.08
   SIGNOFF PASS mms_port_lp: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The partition is signed off in this run. ``signoff run --release`` on the
same build after the figures were committed gave SIGNOFF PASS too, 29 checks
with the record check among them (16 of 16 items). This is not the release
run, which builds from a clean checkout. The figures below come from its
report, and those of 1.1 from release run r38.

============================== ============================ ============================
figure                         1.1, r38                     2.0, r43
============================== ============================ ============================
verdict                        OPEN, 27 checks pass         PASS, 28 checks pass
power, TT, sustained workload  21.883 mW                    18.219 mW (goal 19.0 mW)
setup, SS                      +44.6 ps                     +28.4 ps
hold, FF                       +8.7 ps                      +8.0 ps
static IR drop                 0.31%                        0.30% (2.13 mV)
die area                       13,898 um2                   13,898 um2
cell area                      7,079.8 um2                  7,029.8 um2
synthesized cells              36,224                       35,828
wire length                    288,273 um                   280,662 um
timed endpoints                38,729                       38,803
equiv                          65 registers undecided       9,479 of 9,479 registers
                               (listed ``tool:`` row)       proved
rtl, points on random cycles   165 of 28,872                165 of 28,875
coverage, lines / branches     97.5 / 97.0%                 97.5 / 97.0%
mutants, all / control         30 of 30 / 20 of 20          30 of 30 / 20 of 20
============================== ============================ ============================

The worst setup path runs from ``u_tx_exp_reg.out_q[6]`` into
``u_tx_merge.u_exp_crc.term_q[18]`` (func, SS), and the worst hold path from
``u_tx_merge.exp_slot_data[2][7]`` into the scan input of
``u_tx_merge.pre_slot_data[1][42]`` (FF, both modes). The frozen check found
no change to ports, pins, pin order or outline against the 1.1 partition.
The equivalence check now proves every register, since the layout and the
reference netlist come from the same synthesis. The rtl check leaves the same
165 CRC registers to random cycles as in 1.1.

Where the power went, by our split of sign-off's ``power/instances.tsv``
(as in run r42):

=============== ========= ========= ========== ==========
kind            cells 1.1 cells 2.0 mW, 1.1    mW, 2.0
=============== ========= ========= ========== ==========
flops           9,479     9,479     12.019     9.469
clock buffers   552       397       4.135      3.277
other logic                         5.182      4.805
hold buffers    2,658     3,599     0.528      0.619
clock gates     23        60        0.019      0.049
total                               21.883     18.219
=============== ========= ========= ========== ==========

The flops saved 2.55 mW, the clock buffers 0.86 mW and the other logic
0.38 mW, against 0.03 mW more in the gates and 0.09 mW more in hold buffers.

Layout figures
--------------

``make mms_port-figures`` and ``mms_top-figures`` passed every target at
both levels. The 1.1 figures are those of release run r38.

========================================= ============= ============= ============= =============
figure                                    port 1.1      port 2.0      top 1.1       top 2.0
========================================= ============= ============= ============= =============
cells without taps                        42,163        42,231        44,760        44,713
cell area (um2)                           7,079.8       7,029.8       6,766.3       6,665.6
utilization (at most 54%)                 53.90%        53.52%        \-            \-
hold buffers (below 8% / 10% of area)     3.26%         4.38%         1.64%         2.64%
SLVT cells (at most 32%)                  2.60%         1.85%         6.95%         2.80%
widest channel (at most 10 um)            \-            \-            9.180 um      9.180 um
``core_clk`` skew / insertion (ps)        59.4 / 260.7  56.0 / 244.5  73.3 / 381.1  77.1 / 372.5
``rx_clk`` skew / insertion (ps)          32.7 / 161.1  34.0 / 152.8  \-            \-
``tx_clk`` skew / insertion (ps)          14.1 / 75.6   23.1 / 160.2  \-            \-
``cfg_clk`` skew / insertion (ps)         \-            \-            54.3 / 297.6  53.2 / 304.7
========================================= ============= ============= ============= =============

The enable multiplexers that the gates replace free area. Synthesis of the
2.0 partition's banks without the weight on power (trial t5 of run r42)
left 5,602.8 um2 against 5,845.4 um2 for 1.1: 320.8 um2 of enable logic went,
and 298 ICGx1 gates took 78.2 um2 of it back. With the weight, which spends
area on logic that switches less, the 2.0 netlist has 5,740.6 um2, 104.8 um2
under 1.1, with 37 gates (9.7 um2). Routed, the partition's cells take 50.0
um2 less than in 1.1 (7,029.8 against 7,079.8 um2), and its utilization
falls from 53.90% to 53.52%. The top's own cells take 100.7 um2 less.

The partition limits are 80 ps of skew and 600 ps (core) or 350 ps (rx, tx)
of insertion. The top's skew is reported without a limit, since flat timing
judges the spread across the hierarchy. The router's own figures after
routing were +24.1 ps setup and +8.1 ps hold on ``core_clk`` in the
partition, and +25.0 ps setup with +7.8 ps (cfg) and +11.1 ps (core) hold at
the top.

The partition's transmit tree reaches its last sink 84.6 ps later than in
1.1, though ``tx_clk`` has no gate. We did not trace the cause. The tree is
built without a fixed root cell in 2.0.

Flat timing
-----------

``make flat-timing`` on the routed 2.0 top with the routed partition under
its four instances:

.. code-block:: text

   PASS .../func_SS/figures.txt (func SS): worst setup slack 24.1 ps, spread 85.9 ps, insertion 372.5 ps, 47119 of 47119 register clock pins clocked
   PASS .../func_FF/figures.txt (func FF): worst hold slack 7.4 ps, spread 49.5 ps, insertion 223.3 ps, 47119 of 47119 register clock pins clocked
   PASS .../shift_SS/figures.txt (shift SS): worst setup slack 5964.9 ps, spread 85.9 ps, insertion 372.5 ps, 47119 of 47119 register clock pins clocked
   PASS .../shift_FF/figures.txt (shift FF): worst hold slack 5.1 ps, spread 49.5 ps, insertion 223.3 ps, 47119 of 47119 register clock pins clocked

=========================================== ============= =============
figure                                      1.1, r38      2.0, r43
=========================================== ============= =============
worst setup, func, SS                       +34.8 ps      +24.1 ps
worst hold, func, FF                        +4.6 ps       +7.4 ps
worst hold, shift, FF                       +2.6 ps       +5.1 ps
``core_clk`` spread, SS (at most 100 ps)    80.4 ps       85.9 ps
``core_clk`` insertion, SS (at most 600 ps) 383.3 ps      372.5 ps
``p<N>_rx_clk`` insertion / spread, SS      173.1 / 34.7  170.2 / 36.5
``p<N>_tx_clk`` insertion / spread, SS      93.3 / 16.4   166.2 / 25.1
register clock pins clocked, every run      47,119        47,119
=========================================== ============= =============

Every shift run clocked as many register pins as its func run, so no
register behind a gate went untimed (review finding P4). The four ports agree
within 0.4 ps on every receive and transmit figure.

Gated branches
--------------

``make mms_port-gates`` and ``mms_top-gates`` read back every gate of
synthesis at SS and FF, 60 in the partition and 16 at the top, with no
failure. The partition's ``core_clk`` gates are the 37 that synthesis
inferred and 17 of the RTL, and its ``rx_clk`` gates are the RTL's six
receive FIFO rows. The top's 16 gates hold ``u_reasm*.elastic_data`` and
``next_bytes`` (1,580 bits). Branches are given against the free registers
of the domain, earliest less earliest and latest less latest.

======== ============ ====== ===== ========= =============== =============== ======== ======== ==========
level    domain       corner gates registers free (ps)       window (ps)     earliest latest   worst ENA
======== ============ ====== ===== ========= =============== =============== ======== ======== ==========
mms_port ``core_clk`` SS     54    4,660     188.5 to 235.5  155.5 to 268.5  +0.3     +9.0     113.1 setup
mms_port ``rx_clk``   SS     6     876       118.9 to 150.9  70.9 to 198.9   +0.0     +1.9     436.1 setup
mms_port ``core_clk`` FF     54    4,660     114.4 to 146.6  66.6 to 194.4   -1.3     +3.3     86.0 hold
mms_port ``rx_clk``   FF     6     876       72.6 to 90.2    10.2 to 152.6   -6.0     -5.4     123.5 hold
mms_top  ``core_clk`` SS     16    1,580     296.8 to 372.5  292.5 to 376.8  -1.4     -4.4     140.3 setup
mms_top  ``core_clk`` FF     16    1,580     176.5 to 223.3  143.3 to 256.5  -2.7     -5.3     113.1 hold
======== ============ ====== ===== ========= =============== =============== ======== ======== ==========

The latest partition branch adds 9.0 ps to the free registers' spread at
SS, against 8.7 ps for the 202 gates of the trial (run r41). The top's
branches land inside the span of its free registers.

Model timing
------------

``make model-timing`` with the partition's 2.0 views (error is the model's
slack less the flat slack of the same point, in ps):

.. code-block:: text

   mode   corner check  points    model     flat    diff  err max  err min  err med
   func   SS     setup    6108     32.6     33.0    -0.4     +1.0     -8.4     -0.4
   func   FF     hold     6108     37.1     37.2    -0.1     +1.0     -6.9     -0.2
   shift  SS     setup    6140   5964.4   5964.9    -0.5     +0.8    -34.0     -0.4
   shift  FF     hold     6140     13.1     14.6    -1.5     +1.3     -6.9     -0.2

============ ========================== ========================== ==========================
mode, corner inputs, r38 (max/med/min)  inputs, r43 (max/med/min)  outputs, r43 (max/med/min)
============ ========================== ========================== ==========================
func, SS     +0.5 / -7.6 / -21.6        +0.1 / -0.1 / -8.4         +1.0 / -0.5 / -3.5
func, FF     +0.2 / -0.8 / -8.0         +0.0 / -0.1 / -0.5         +1.0 / -0.2 / -6.9
shift, SS    +0.5 / -7.5 / -21.6        +0.1 / -0.2 / -20.6        +0.8 / -0.5 / -34.0
shift, FF    +0.2 / -0.8 / -8.3         +1.3 / -0.1 / -3.7         +1.0 / -0.2 / -6.9
============ ========================== ========================== ==========================

In 1.1 the outputs were at most +2.4 ps optimistic in setup and +0.9 ps in
hold (r38). With the 2.0 views the most optimistic point is
``u_port1/cfg_verify_time[10]`` with +1.3 ps in hold (shift, FF), and the
lowest flat hold slack at the boundary is 14.6 ps.

Other own checks
----------------

=================================== =========================================================
check                               result, r43
=================================== =========================================================
skew schedule read-back             14 of 14 rows pass. SRAMs 86.8 to 108.7 ps early at SS
                                    and 46.6 to 57.0 ps at FF, hold at FF +50.5 ps or more,
                                    no hold buffer
placement of the top                legal, and the test on an overlapped copy refused it
views test                          the spoiled hold value stopped the session at that check
loop paths                          12 loop registers, no problem. Tightest setup 87.3 ps
                                    (``u_rx_align.u_crc_pre.state_q``), tightest hold 43.7 ps
                                    (``u_tx_merge.pre_pos_bytes_q``)
scan shift                          pass, 9,416 flops on 4 chains (partition) and 46,842 on
                                    19 chains (top)
scan shift on bad netlists          14 of 14 refused as expected, a closed inferred gate
                                    among them (``clockgate$_7``, 39 flops, and the top's
                                    ``clockgate$_15``, 128 flops)
reset simulation on netlists        partition 30 control outputs (182 bits), 11,580 samples;
                                    top 85 (693 bits), 32,174 samples; none unknown
reset simulation on cut netlists    6 of 6 refused (2 to 37 outputs unknown), the good ones
                                    passed
bench ``resets`` on the partition   BENCH PASS, 7,639 cycles
netlist
bench on cut netlists               transmit reset cut 827 errors, receive reset cut 377
                                    errors, both refused
equivalence, placed partition       EQUIVALENT against the RTL from reset with ``scan_en``
                                    at 0, the gates proved as enables
=================================== =========================================================

What failed on the way
----------------------

**The first 2.0 top failed flat timing in shift at FF.** The first routed top
gave:

.. code-block:: text

   FAIL .../shift_FF/figures.txt (shift FF)
     slack_p1_tx_clk -13.1 ps is negative
     slack_p2_tx_clk -11.5 ps is negative
     2 endpoints fail hold

The two paths run from ``scan_in[5]`` and ``scan_in[9]`` into the first flops
of the transmit chains of ports 1 and 2. The functional constraints hold every
scan input at 0, so layout never saw these paths, and the partition's longer
transmit tree (above) took the hold margin that 1.1 had. The top's 2.0 layout
now reads ``constraints/mms_top_layout_lp.sdc``, which gives all 19 scan
inputs the minimum delay of shift on the clock of their chain, and hold repair
covers them. The 1.x layouts keep their own constraints.

====================================== ================ ============
figure                                 first 2.0 top    r43 top
====================================== ================ ============
flat hold, shift, FF                   -13.1 ps         +5.1 ps
flat setup, func, SS                   +18.6 ps         +24.1 ps
flat hold, func, FF                    +8.1 ps          +7.4 ps
model timing, worst flat, shift, FF    -13.1 ps         +14.6 ps
top cells without taps                 44,751           44,713
top hold buffers                       2,195 (2.7%)     2,132 (2.6%)
====================================== ================ ============

**Both proofs named the old model folder.** In ``make own-checks`` the receive
FIFO and aligner proofs stopped before any task ran, because their scripts
still read the clock gate model from ``tests/models``, which had moved to
``tests/cases/models``:

.. code-block:: text

   rx_fifo_proof proof: no status where PASS was expected
   rx_align_proof: netlist of mms_rx_align failed

Commit f35948a points them at the new folder. Run again from that working
tree, each task gave its expected result:

============================== ======== ====== =====
task                           expected result time
============================== ======== ====== =====
rx_fifo_proof proof            pass     pass   106 s
rx_fifo_proof cover            pass     pass   6 s
rx_fifo_proof fast_line        fail     fail   1 s
rx_fifo_proof short_reset      fail     fail   5 s
rx_align_proof proof           pass     pass   17 s
rx_align_proof direct          pass     pass   62 s
rx_align_proof squash_differs  fail     fail   73 s
rx_align_proof first_squashes  fail     fail   64 s
============================== ======== ====== =====

**CI could not write the views from placement.** CI at commit dac3fa5 passed
19 steps and failed 2. The partition's timing views from placement stopped
with ``input checks need the routed partition (VIEW_STAGE final)``, since
2.0 corrects the input checks for the top's drivers, and the top's early
sign-off failed behind them. Commit f1c10a1 applies the correction to the
routed views only, and views from placement are again the model as written.
Both steps passed when run again in the CI checkout. The rest of CI was not
run again.

Not run or not checked
----------------------

- The release run of ``make signoff`` from a clean checkout, and the
  ``--release`` runs of either level. Release 2.0 is not released.
- CI as a whole after commits f35948a and f1c10a1.
- The bench on the partition netlist with tests other than ``resets``.
- The equivalence own check compares the placed partition. The routed
  partition is compared with its synthesis by sign-off's equiv check only.
- The cause of the longer transmit tree of the partition.
- The hand-off of r43 was not compared byte for byte with a second build.
- Glitch power, which sign-off leaves out (its activity comes from a run
  without cell delays).

Top sign-off
------------

``signoff run -j 8 --record signoff/mms_top_lp.toml`` judged the routed 2.0
top of commit 6daeef2 with the signed-off 2.0 partition under each instance,
in 75 minutes. Each partition counts with the 18.22 mW of its own run, for
power and for IR drop.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 63 s
           error legal: check_placement gave no verdict (vector::_M_range_check: __n (which is 1275) >= this->size() (which is 409))
   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4475 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_line_gbps=100 synth_cells=36181 die_area_um2=90209 core_area_um2=88902 cell_area_um2=6665.6 wire_length_um=5.2514e+05 power_mw=190.12 period_ns=0.8 setup_slack_ns=0.028869 hold_slack_ns=0.010856 timed_endpoints=46449 exceptions=18 excepted_endpoints=91 max_delays_ns=14.8
   SIGNOFF OPEN mms_top_lp (not signed off): 29 passed; open: placement; not applicable: antenna, rebuilt, faults, record

============================== ============================ ============================
figure                         1.1, r38                     2.0, r43
============================== ============================ ============================
verdict                        OPEN, 28 checks pass         OPEN, 29 checks pass
open items                     placement, levels            placement
power, TT, sustained workload  209.37 mW                    190.12 mW (goal 195.0 mW)
partitions in the power        4 x 22.0 mW (fixed)          4 x 18.22 mW (own run)
SRAMs, Liberty part            40.64 mW                     42.19 mW
top's own cells                28.73 mW                     23.05 mW
setup at SS / hold at FF       +46.7 / +6.5 ps              +28.9 / +10.9 ps
static IR drop                 1.88%                        1.88%
lines / branches covered       97.5 / 97.4%                 97.5 / 97.4%
mutants caught, all / control  29/30, 20/20                 29/30, 20/20
============================== ============================ ============================

The SRAMs' Liberty part and the top's own cells are our split of sign-off's
``power/instances.tsv``; the total also holds the specification's SRAM
estimates (52 mW). The placement item stops on the same vector range error
as in 1.0 and 1.1 and stays in ``signoff/pending`` with its ``tool:``
reason; the router's ``check_placement`` passes on the same database
(``make mms_top-legal``). The levels item passes now that the partition's
run is signed off. The surviving mutant inverts bit 0 of the receive
FIFO's synchronized read pointer, which ``make rx-fifo-proof`` shows cannot
reach a pin. The figures went into ``runs/signoff.csv``.

``signoff run -j 6 --release`` on the same top build was stopped after 55
minutes, before its DRC, constraint audit and mutants had ended, so that
this checkout could land. By then 21 checks had passed, and placement had
failed: under ``--release`` the listed ``tool:`` row counts as a failure, as
in release run r38. The release run is to judge the top again.
