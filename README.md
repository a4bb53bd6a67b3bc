# MAC merge sublayer, four ports, ASAP7

This is the implementation repository of a four-port IEEE 802.3br MAC merge
sublayer for a 16-port TSN backbone switch, in ASAP7 at a core clock of
1.25 GHz. Each 100GbE port has its own hardened partition, `mms_port`, which
checks, strips and realigns received fragments and merges express and
preemptable frames on transmit, cutting preemptable frames for express ones.
The top, `mms_top`, holds four partitions, a reassembly buffer per port
(two 256x128 SRAM banks and a 64x21 descriptor store), the AXI4-Lite
register and counter files and the register slices at the core-side pins.

![mms_top routed (run r33, rebuilt in release runs r34 and r38 and kept by release 1.1): four partitions along the south edge, the SRAM band with the reassembly logic between the banks, the register strip along the north edge](doc/images/mms_top_routed.png)

The routed 2.0 levels of run r45 are pictured in
[mms_top_routed_2.0.png](doc/images/mms_top_routed_2.0.png) and
[mms_port_routed_2.0.png](doc/images/mms_port_routed_2.0.png).

## Targets and results

The 1.1 column holds the figures of release run r38 and the 2.0 column those
of run r45 (layouts and sign-off of commit b53bb15), unless a cell names
another run. Run r46 (commit 20fce4c, the same RTL and layout scripts with
the bench run `end_word_errors` added) rebuilt both levels and gave the same
figures in every row that it measured: sign-off's, the own checks' and the
bench's coverage and mutants.

| target | limit | release 1.1 | 2.0 (r45) |
|---|---|---|---|
| line rate, each port both ways | 100 Gb/s | 100.00 Gb/s at CDC_DEPTH 6 and 12 (bench workload r01, sign-off bench r38) | 100.00 Gb/s at CDC_DEPTH 6 and 12 (`make line-rate`), 100 Gb/s in both sign-off benches |
| express cut, stream input register to FIFO write | 9 core cycles | assertion holds in every bench run | assertion holds in every bench run |
| mms_port setup at SS / hold at FF, func and shift, sign-off | no negative slack | +44.6 / +8.7 ps | +33.1 / +7.8 ps |
| mms_top setup at SS / hold at FF, sign-off | no negative slack | +46.7 / +6.5 ps (hold in shift at SS, `scan_in[8]` into port 2) | +24.2 / +9.7 ps |
| flat timing of the hierarchy, SS setup / FF hold | no negative slack | +34.8 / +4.6 ps (func), +2.6 ps hold in shift | +19.9 / +7.2 ps (func), +3.8 ps hold in shift |
| core skew across the hierarchy, SS with derates | 100 ps | 80.4 ps | 82.2 ps |
| core insertion at any sink | 600 ps | 383.3 ps | 371.0 ps |
| rx / tx insertion at any sink, from the top's port | 350 ps | 173.1 / 93.3 ps (spread 34.7 / 16.4 ps) | 169.6 / 95.0 ps (spread 32.8 / 17.3 ps) |
| mms_port skew per domain, core / rx / tx | 80 ps | 59.4 / 32.7 / 14.1 ps | 58.2 / 30.6 / 14.8 ps |
| gated clock branches against the free registers, SS | inside the 80 ps window | \- | partition -2.0 to +7.4 ps (54 core gates) and -1.2 to -0.4 ps (6 rx gates), top +3.7 to +5.8 ps (16 gates) |
| scheduled offsets | none over 120 ps, table matches the database | SRAMs 93.3 to 119.6 ps at SS, all 14 rows pass | SRAMs 79.5 to 100.4 ps at SS, all 14 rows pass |
| loop paths (running CRCs, transmit cut decision), no offset | close in one cycle | 12 loop registers, no problem | 12 loop registers, no problem |
| hold buffers, partition / top | under 8% / 10% | 3.26% / 1.64% of cell area | 3.74% / 2.78% |
| SLVT share, partition / top | at most 32% of cells | 2.60% / 6.95% | 1.98% / 1.65% |
| partition utilization | 54% routed | 53.90% | 53.32% |
| die area, partition / top | 13,900 / 90,250 um2 | 13,898 / 90,209 um2 | 13,898 / 90,209 um2 |
| top channels | at most 10 um | 4.8 um between partitions, 9.18 um to the banks | 4.8 / 9.18 um |
| routing violations | none | none at either level | none at either level |
| static IR drop, partition / top | 1% / 2% | 0.31% / 1.88% (each partition a 22.0 mW load) | 0.31% / 1.88% (each partition a 17.88 mW load) |
| DRC, LVS | a stock block's classes only | both pass at both levels | both pass at both levels |
| cells, mms_port | about 26,000 (estimate) | 35,849 synthesized (1.0), 42,163 routed without taps (r37) | 35,763 synthesized, 41,611 routed |
| cells, mms_top own logic | about 15,000 (estimate) | 36,579 synthesized, 44,760 routed without taps (r34) | 36,197 synthesized, 44,985 routed |
| cells placed, whole block | about 119,000 (estimate) | 213,412 without taps (r37) | 211,429 |
| mms_port power, sign-off, TT, sustained workload | at most 19.0 mW (2.0 goal) | 21.88 mW | 17.875 mW, goal met |
| mms_top power, sign-off, TT, sustained workload | at most 195.0 mW (2.0 goal) | 209.37 mW, each partition counted at 22.0 mW | 189.42 mW, each partition at its own 17.88 mW, goal met |
| coverage of lines / branches, partition and top | 90% / 90% | 97.5 / 97.0% and 97.5 / 97.4% | 98.1 / 97.6% and 98.0 / 97.8% |
| mutants caught, partition / top | 85% of 30 and 70% of 20 in control | 30/30 and 20/20 / 29/30 and 20/20 (the survivor is answered by a proof) | 30/30 and 20/20 / 29/30 and 19/20 (the receive FIFO's survivor answered by a proof, the one in control equivalent by argument, see the run record r45) |
| partition timing model against flat timing | (stated) | at most +0.5 / +0.2 ps optimistic in setup / hold at the inputs and +2.4 / +0.9 ps at the outputs | at most +0.8 ps in setup and +0.8 ps in hold, down to -22.7 ps pessimistic |

The cause and margin of the model's error are in the
[integration notes](doc/integration.rst). SRAM timing and power rest on
typical-only views and abstracts, so every figure that depends on them is an
estimate. The cell estimates are the plan's, and the measured sizes by unit
are in the specification's Size section.

## State

Release 1.1 (commit 7f9c529, release run r38) is the released state. It is
the routed layout of release 1.0 with seven registers without function
taken out of the partition by an ECO. Neither level of 1.1 is signed off.
Each is open on a listed fault of the sign-off command, with an own check
that stands in and passes, and the top's levels check follows the
partition's verdict:

| level | whole run, r38 | `--release`, r38 |
|---|---|---|
| mms_port_eco | SIGNOFF OPEN, 27 checks pass, open: equiv | SIGNOFF FAIL, 28 checks pass, failed: equiv |
| mms_top_eco | SIGNOFF OPEN, 28 checks pass, open: placement, levels | SIGNOFF FAIL, 29 checks pass, failed: placement, levels |

The steps of 1.0 and 1.1 (`RELEASE=1.0` or `1.1`, the ECO and its RTL patch
in `eco/`) stay in the tree and run at commit d575682, for which they were
written. `make` stops on any other `RELEASE` in later checkouts.

Release 2.0 is in development. It is a new base-layer revision of 1.1 with
the same pins and outlines. Its RTL under `rtl/` holds the 1.1 patch and the
repairs of eight functional faults, each with a bench run that fails before
the repair (see [Release history](doc/history.rst)), and synthesis infers
clock gates to save power. The eighth repair (commit d19d203, bench run
`line_end_restart` in commit d40321d) mends a fault that the repair of the
safety-net continuation had brought in: a new frame behind a frame that the
output's safety net ended was lost when its source had given that frame up.
Commits ff40dcc and b53bb15 keep the buffers that placement puts at the
partition's and the top's inputs through timing repair after the tree. In
run r45 both 2.0 levels were built from synthesis at commit b53bb15 with
`make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` in the development
checkout and judged by the sign-off command. Commit 20fce4c adds the bench
run `end_word_errors`: a control character ahead of `/T/` in a packet's end
word, sent where the check sequence still matches, must mark the packet
bad. It fails with 184 errors when that decode is removed from the
receive parser
([Verification](doc/verification.rst), Control character in the end word).
Run r46 repeated the same command at commit 20fce4c from an empty build
folder, with the same verdicts and figures as r45. The later commits change
documents and records only:

| level | sign-off, r45 and r46 | `--release`, r45 and r46 | power | goal |
|---|---|---|---|---|
| mms_port_lp | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (record 16 of 16) | 17.875 mW | at most 19.0 mW |
| mms_top_lp | SIGNOFF OPEN, 29 checks pass, open: placement (`tool:`, the router's check passes) | SIGNOFF FAIL, 30 checks pass (record 16 of 16), failed: placement, the same `tool:` row, which `--release` does not accept | 189.42 mW | at most 195.0 mW |

- Placement of the top: sign-off's placement check stops with the same
  vector range error as in 1.0 and 1.1 (listed as a `tool:` row, retried in
  r45 and r46: index 1270 of 409). The router's `check_placement` passes on the same
  database (`make mms_top-legal`).
- Every own check passed on both 2.0 levels in r45 and again in r46, and `make handoff
  RUN=r45` wrote the 20 files of the hand-off (manifest in
  `runs/r45_handoff_manifest.csv`).
- The top's mutant check leaves the receive FIFO's survivor of 1.1
  (answered by a proof) and, in control, one mutant that is equivalent by
  argument only ([Verification](doc/verification.rst), Known weaknesses).
- The routed top drives 59 partition inputs from four masters outside the
  list that the views' input checks are corrected for; model timing reads
  no input more than +0.4 ps optimistic
  ([Integration notes](doc/integration.rst)).
- 2.0 is not released: the top's `--release` run fails on the `tool:`
  placement row, and no release run from a clean checkout has been made.

The release history, the sign-off runs and the known limitations are in
[Release history](doc/history.rst), and the bench's known weaknesses in
[Verification](doc/verification.rst).

## Building

The project needs the `signoff` command (the project's sign-off), the tools
listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, rumur, SymbiYosys (`sby`, for the receive FIFO
and aligner proofs, with z3 for the latter) and
ImageMagick (`convert`, for the pictures in `doc/images`).

| command | what it does |
|---|---|
| `make` | release 2.0 under `build/lp`: synthesis of both levels with clock gates, the partition to GDS and its views, the top's placement with the floorplan check |
| `make mms_top-gds`, `make handoff` | the top to GDS; the hand-off views of both levels with their manifest (`RUN=` names the run for the manifest) |
| `make bench` | the sign-off command's design and bench checks at both levels |
| `make line-rate` | the bench's workload at CDC_DEPTH 6 and 12, with its `FIGURE line_gbps` |
| `make early` | early constraint checks of both levels |
| `make own-checks` | layout figures, skew schedule read-back, legal placement, flat timing, the partition model against flat timing, loop paths, scan shift and reset simulations on both routed levels, the receive FIFO and aligner proofs, the gate read-back, the placed partition's equivalence and the bench's resets test on the partition netlist |
| `make mms_port-gates`, `make mms_top-gates` | the clock gates of a routed 2.0 level: registers behind each, branch arrivals against the free registers, ENA setup at SS and hold at FF (`GATE_BASELINE=` adds each bank's D-pin slack before gating) |
| `make bench-netlist` | one test of the bench (`BENCH_TEST`, `resets` by default) with the routed partition netlist in the top's RTL |
| `make size-report` | cells, registers and area by unit at both levels, into the specification's Size section |
| `make doc-images` | the routed pictures in `doc/images` |
| `make checks-test` | the own checks' judges on bad inputs (in CI) |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | release 2.0 from a clean checkout: both 2.0 levels to GDS, the sign-off command on both 2.0 configurations, then the own checks (`SIGNOFF_JOBS=8` for eight jobs, `SIGNOFF_FLAGS=--record` or `--release` for the whole runs) |
| `bash .ci/run` | what CI runs; its last line counts the passed and failed steps |

`build/` holds every result and is never committed. It can be a link to a
cache folder. Stages rerun when the content of their inputs
changes.

## Documents

- [Specification](doc/specification.rst): behaviour, formats, clocks, resets, power, size
- [Interfaces](doc/interface.rst): ports and streams
- [Registers](doc/registers.rst)
- [Transmit path](doc/transmit.rst)
- [Reassembly buffer](doc/reassembly.rst)
- [Floorplan](doc/floorplan.rst)
- [Constraints](doc/constraints.rst)
- [Clock trees and skew schedule](doc/clocking.rst)
- [Verification](doc/verification.rst)
- [Integration notes](doc/integration.rst)
- [Hand-off views](doc/handoff.rst)
- [Design review](doc/design_review.rst)
- [Protocol model](doc/protocol_model.rst)
- [Release history](doc/history.rst): releases 1.0, 1.1 and 2.0, sign-off runs, open items and limitations
- [Runs](runs/runs.rst) and [sign-off runs](runs/signoff.rst): run table and records
- [Tools](tools/README.rst): tool versions and which tool runs each step
