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

## Targets and results

The figures come from release run r38 of release 1.1, unless a row names
another run.

| target | limit | measured | run |
|---|---|---|---|
| line rate, each port both ways | 100 Gb/s | 100.00 Gb/s at CDC_DEPTH 6 and 12 | bench workload, r01; sign-off bench r38 |
| express cut, stream input register to FIFO write | 9 core cycles | assertion holds in every bench run | bench, r38 |
| mms_port setup at SS / hold at FF, func and shift, sign-off | no negative slack | +44.6 / +8.7 ps, as in 1.0 | r38 (ECO r37 on layout r25) |
| mms_top setup at SS / hold at FF, sign-off | no negative slack | +46.7 / +6.5 ps over both modes and three corners (hold in shift at SS, `scan_in[8]` into port 2) | r38 (layout r33) |
| flat timing of the hierarchy, func and shift, SS setup / FF hold | no negative slack | +34.8 / +4.6 ps (func), +2.6 ps hold in shift at FF | r38, `make flat-timing` |
| core skew across the hierarchy, SS with derates | 100 ps | 80.4 ps (top registers 307.7 to 381.1 ps, partitions 302.9 to 383.3 ps) | r38, flat |
| core insertion at any sink | 600 ps | 383.3 ps | r38, flat |
| rx / tx insertion at any sink, from the top's port | 350 ps | 173.1 / 93.3 ps (spread 34.7 / 16.4 ps, four ports within 0.2 ps) | r38, flat |
| mms_port skew per domain, core / rx / tx | 80 ps | 59.4 / 32.7 / 14.1 ps | r38 |
| scheduled offsets | none over 120 ps, table matches the database | SRAMs 93.3 to 119.6 ps at SS, 46.3 to 60.0 ps at FF; all 14 rows pass the read-back | r38, `make mms_top-schedule` |
| SRAM input hold without hold buffers | every SRAM | all 12, hold at FF +40.3 ps or more | r38 |
| loop paths (running CRCs, transmit cut decision), no offset | close in one cycle | 12 loop registers, no problem | r38, `make loop-paths` |
| hold buffers | under 8% partition, 10% top | 3.26% / 1.64% of cell area | r38 |
| SLVT share | at most 32% of cells | 2.60% / 6.95% | r38 |
| partition utilization | 54% routed | 53.90% | r38 |
| die area (goals of the locked limits) | 13,900 / 90,250 um2 | 13,898 / 90,209 um2 | r38 |
| top channels | at most 10 um | 4.8 um between partitions, 9.18 um to the banks | r34, r38 |
| routing: overflow, router violations | none | no router violation at either level; the ECO's 30 nets routed with 0 violations | r37, r38 |
| static IR drop | 1% partition, 2% top | 0.31% / 1.88% (the top with each partition a 22.0 mW load) | r38 |
| DRC, LVS | a stock block's classes only | both pass at both levels | r38 |
| cells, mms_port | about 26,000 (estimate) | 35,849 synthesized (1.0), 42,163 routed without taps in 1.1: four running CRC-32 units take 11,020 cells | r24, r37 |
| cells, mms_top own logic | about 15,000 (estimate) | 36,579 synthesized, 44,760 routed without taps: the register files' counters and the reassembly buffers take most | r34 |
| cells placed, whole block | about 119,000 (estimate) | 213,412 without taps (4 x 42,163 + 44,760) | r37 |
| mms_port power, sign-off, TT, sustained workload (2.0 goal, open) | at most 19.0 mW | 21.88 mW in 1.1 | r38 |
| mms_top power, sign-off, TT, sustained workload (2.0 goal, open) | at most 195.0 mW | 209.37 mW in 1.1, each partition counted at 22.0 mW and the SRAMs estimated | r38 |
| coverage of lines / branches, partition and top | 90% / 90% | 97.5 / 97.0% and 97.5 / 97.4% | r38, in CI |
| mutants caught, partition / top | 85% of 30 and 70% of 20 in control | 30/30 and 20/20 / 29/30 and 20/20 (the survivor is answered by a proof) | r38 |
| partition timing model against flat timing | (stated) | at most +0.5 ps optimistic in setup and +0.2 ps in hold at the inputs, +2.4 / +0.9 ps at the outputs (cause and margin in [integration notes](doc/integration.rst)); down to -21.6 ps pessimistic | r38, `make model-timing` |

SRAM timing and power rest on typical-only views and abstracts, so every
figure that depends on them is an estimate. The cell estimates are the
plan's, and the measured sizes by unit are in the specification's Size
section.

## State

Release 1.1 is commit 7f9c529, built from a clean clone and judged by
release run r38 (`make signoff`). It is the routed layout of release 1.0
with seven registers without function taken out of the partition by an ECO.
The RTL under `rtl/` is that of 1.0, and the change of 1.1 is a patch in
`eco/`. Commits after 7f9c529 change documents, run records and
`signoff/pending` only. Neither level is signed off:

| level | `make signoff`, r38 | `--release`, r38 |
|---|---|---|
| mms_port_eco | SIGNOFF OPEN, 27 checks pass, open: equiv | SIGNOFF FAIL, 28 checks pass, failed: equiv |
| mms_top_eco | SIGNOFF OPEN, 28 checks pass, open: placement, levels | SIGNOFF FAIL, 29 checks pass, failed: placement, levels |

The two open items are faults of the sign-off command. Each is listed with
a `tool:` reason in `signoff/pending`, and an own check stands in and
passes. The top's levels check follows the partition's OPEN verdict.

- Placement of the top: sign-off's placement check stops with a vector
  range error, as in 1.0. The router's `check_placement` passes on the same
  database (`make mms_top-legal`).
- Equivalence of the ECO'd partition: sign-off's equivalence check leaves
  the next states of 64 to 65 CRC registers undecided. The equivalence
  checker proves the ECO'd layout equal to the patched RTL from reset
  (`make eco-equiv`, EQUIVALENT in 64 s in run r37 and again in r38).

Sign-off's rtl check passes on the ECO'd partition, but it is not a full
proof. Its note in run r38 reads "not a full proof: 165 of 28872 compare
points rest on 20000 random cycles". Those points are next states of registers
in the four CRC units (such as `u_rx_align.u_crc_exp.back_crc_q`), and for
them the check rests on 64 random runs of 20,000 cycles without a
difference. The full proof of the ECO'd layout is that of `make eco-equiv`.

Release 2.0 is in progress, with the two open power goals in the table
above. The release history, the sign-off runs and the known limitations are
in [Release history](doc/history.rst).

## Building

The project needs the `signoff` command (the project's sign-off), the tools
listed in [tools/README.rst](tools/README.rst), OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, rumur, SymbiYosys (`sby`, for the receive FIFO
and aligner proofs, with z3 for the latter), `patch` (for the 1.1 RTL) and
ImageMagick (`convert`, for the pictures in `doc/images`).

| command | what it does |
|---|---|
| `make` | synthesis of both levels, the partition to GDS and its views, the top's placement with the floorplan check |
| `make mms_top-gds`, `make handoff` | the top to GDS; the hand-off views of both levels of release 1.1 with their manifest in `build/handoff` (`RUN=` names the run for the manifest, `RELEASE=1.0` hands off 1.0) |
| `make eco-rtl`, `make eco-synth`, `make eco-bench` | the patched copy of the RTL for 1.1, its synthesis, and sign-off's design and bench checks on it at both levels |
| `make mms_port-eco`, `make mms_top-eco-gds` | the ECO on the routed 1.0 partition, and the 1.1 top with it to GDS |
| `make eco-equiv` | the ECO'd partition against the patched RTL with the project's equivalence check |
| `make bench` | the sign-off command's design and bench checks at both levels |
| `make early` | early constraint checks of both levels |
| `make own-checks` | layout figures, skew schedule read-back, legal placement, flat timing, the partition model against flat timing, loop paths, scan shift and reset simulations on both routed levels, the receive FIFO and aligner proofs, for 1.1 `eco-equiv`, and for 2.0 the gate read-back, the placed partition's equivalence and the bench's resets test on the partition netlist (`RELEASE=1.1` or `1.0` judges the earlier layouts) |
| `make mms_port-gates`, `make mms_top-gates` | the clock gates of a routed 2.0 level: registers behind each, branch arrivals against the free registers, ENA setup at SS and hold at FF (`GATE_BASELINE=` adds each bank's D-pin slack before gating) |
| `make bench-netlist` | one test of the bench (`BENCH_TEST`, `resets` by default) with the routed partition netlist in the top's RTL |
| `make size-report` | cells, registers and area by unit at both levels, into the specification's Size section |
| `make doc-images` | the routed pictures in `doc/images` |
| `make checks-test` | the own checks' judges on bad inputs (in CI) |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | release 1.1 from a clean checkout: both levels to GDS, the ECO, the sign-off command on both 1.1 configurations, then the own checks (`SIGNOFF_JOBS=8` for eight jobs, `SIGNOFF_FLAGS=--record` or `--release` for the whole runs). `make signoff-1.0` does the same for release 1.0 |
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
- [Release history](doc/history.rst): releases 1.0 and 1.1, sign-off runs, open items and limitations
- [Runs](runs/runs.rst) and [sign-off runs](runs/signoff.rst): run table and records
- [Tools](tools/README.rst): tool versions and which tool runs each step
