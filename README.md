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

The routed 2.0 levels of run r44 are pictured in
[mms_top_routed_2.0.png](doc/images/mms_top_routed_2.0.png) and
[mms_port_routed_2.0.png](doc/images/mms_port_routed_2.0.png).

## Targets and results

The 1.1 column holds the figures of release run r38 and the 2.0 column those
of run r44 (layouts and sign-off of commit 474c588), unless a cell names
another run.

| target | limit | release 1.1 | 2.0 (r44) |
|---|---|---|---|
| line rate, each port both ways | 100 Gb/s | 100.00 Gb/s at CDC_DEPTH 6 and 12 (bench workload r01, sign-off bench r38) | 100.00 Gb/s at CDC_DEPTH 6 and 12 (`make line-rate`), 100 Gb/s in both sign-off benches |
| express cut, stream input register to FIFO write | 9 core cycles | assertion holds in every bench run | assertion holds in every bench run |
| mms_port setup at SS / hold at FF, func and shift, sign-off | no negative slack | +44.6 / +8.7 ps | +36.6 / +8.3 ps |
| mms_top setup at SS / hold at FF, sign-off | no negative slack | +46.7 / +6.5 ps (hold in shift at SS, `scan_in[8]` into port 2) | +15.3 / +9.9 ps |
| flat timing of the hierarchy, SS setup / FF hold | no negative slack | +34.8 / +4.6 ps (func), +2.6 ps hold in shift | +12.4 / +8.5 ps (func), +7.9 ps hold in shift |
| core skew across the hierarchy, SS with derates | 100 ps | 80.4 ps | 75.5 ps |
| core insertion at any sink | 600 ps | 383.3 ps | 367.7 ps |
| rx / tx insertion at any sink, from the top's port | 350 ps | 173.1 / 93.3 ps (spread 34.7 / 16.4 ps) | 170.8 / 145.6 ps (spread 32.3 / 24.1 ps) |
| mms_port skew per domain, core / rx / tx | 80 ps | 59.4 / 32.7 / 14.1 ps | 58.3 / 29.8 / 22.2 ps |
| gated clock branches against the free registers, SS | inside the 80 ps window | \- | partition +0.7 to +7.2 ps (54 core gates), top +3.3 to +3.7 ps (16 gates) |
| scheduled offsets | none over 120 ps, table matches the database | SRAMs 93.3 to 119.6 ps at SS, all 14 rows pass | SRAMs 79.0 to 109.8 ps at SS, all 14 rows pass |
| loop paths (running CRCs, transmit cut decision), no offset | close in one cycle | 12 loop registers, no problem | 12 loop registers, no problem |
| hold buffers, partition / top | under 8% / 10% | 3.26% / 1.64% of cell area | 4.27% / 2.21% |
| SLVT share, partition / top | at most 32% of cells | 2.60% / 6.95% | 1.78% / 1.80% |
| partition utilization | 54% routed | 53.90% | 53.92% |
| die area, partition / top | 13,900 / 90,250 um2 | 13,898 / 90,209 um2 | 13,898 / 90,209 um2 |
| top channels | at most 10 um | 4.8 um between partitions, 9.18 um to the banks | 4.8 / 9.18 um |
| routing violations | none | none at either level | none at either level |
| static IR drop, partition / top | 1% / 2% | 0.31% / 1.88% (each partition a 22.0 mW load) | 0.36% / 1.88% (each partition an 18.38 mW load) |
| DRC, LVS | a stock block's classes only | both pass at both levels | both pass at both levels |
| cells, mms_port | about 26,000 (estimate) | 35,849 synthesized (1.0), 42,163 routed without taps (r37) | 36,088 synthesized, 42,432 routed |
| cells, mms_top own logic | about 15,000 (estimate) | 36,579 synthesized, 44,760 routed without taps (r34) | 36,197 synthesized, 43,946 routed |
| cells placed, whole block | about 119,000 (estimate) | 213,412 without taps (r37) | 213,674 |
| mms_port power, sign-off, TT, sustained workload | at most 19.0 mW (2.0 goal) | 21.88 mW | 18.383 mW, goal met |
| mms_top power, sign-off, TT, sustained workload | at most 195.0 mW (2.0 goal) | 209.37 mW, each partition counted at 22.0 mW | 190.47 mW, each partition at its own 18.38 mW, goal met |
| coverage of lines / branches, partition and top | 90% / 90% | 97.5 / 97.0% and 97.5 / 97.4% | 97.9 / 97.5% and 97.8 / 97.7% (sign-off's rerun of r44 with the extended bench) |
| mutants caught, partition / top | 85% of 30 and 70% of 20 in control | 30/30 and 20/20 / 29/30 and 20/20 (the survivor is answered by a proof) | 30/30 and 20/20 / 29/30 and 18/20 with the extended bench (the receive FIFO's survivor answered by a proof, the two in control equivalent, see the run record r44) |
| partition timing model against flat timing | (stated) | at most +0.5 / +0.2 ps optimistic in setup / hold at the inputs and +2.4 / +0.9 ps at the outputs | at most +2.0 ps in setup and +1.4 ps in hold, down to -25.2 ps pessimistic |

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
repairs of seven functional faults, each with a bench run that fails before
the repair (see [Release history](doc/history.rst)), and synthesis infers
clock gates to save power. In run r44 both 2.0 levels were built from commit
474c588 with `make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` in the
development checkout and judged by the sign-off command. The later commits
extend two bench cases, on which sign-off's design, bench, coverage and
mutant checks were run again, and change documents and records only:

| level | sign-off, r44 | power | goal |
|---|---|---|---|
| mms_port_lp | SIGNOFF PASS, 28 checks; `--release` at commit de6a12a, with the extended bench: SIGNOFF PASS, 29 checks | 18.383 mW | at most 19.0 mW |
| mms_top_lp | SIGNOFF OPEN, 29 checks pass, open: placement (`tool:`, the router's check passes) | 190.47 mW | at most 195.0 mW |

- Placement of the top: sign-off's placement check stops with the same
  vector range error as in 1.0 and 1.1 (listed as a `tool:` row). The
  router's `check_placement` passes on the same database
  (`make mms_top-legal`).
- Every own check passed on both 2.0 levels in r44, and `make handoff
  RUN=r44` wrote the 20 files of the hand-off (manifest in
  `runs/r44_handoff_manifest.csv`).
- The top's mutant check, run again with the extended bench, leaves the
  receive FIFO's survivor of 1.1 (answered by a proof) and two equivalent
  mutants in control, one shown by a proof and one argued
  ([Verification](doc/verification.rst), Known weaknesses).
- The top's `--release` run and a release run from a clean checkout have
  not been made, so 2.0 is not released.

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
