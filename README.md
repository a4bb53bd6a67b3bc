# MAC merge sublayer, four ports, ASAP7

This is the implementation repository of a four-port IEEE 802.3br MAC merge
sublayer for a 16-port TSN backbone switch, in ASAP7 at a core clock of
1.25 GHz. Each 100GbE port has its own hardened partition, `mms_port`, which
checks, strips and realigns received fragments and merges express and
preemptable frames on transmit, cutting preemptable frames for express ones.
The top, `mms_top`, holds four partitions, a reassembly buffer per port
(two 256x128 SRAM banks and a 64x21 descriptor store), the AXI4-Lite
register and counter files and the register slices at the core-side pins.

![mms_top routed (run r33, rebuilt in release run r34): four partitions along the south edge, the SRAM band with the reassembly logic between the banks, the register strip along the north edge](doc/images/mms_top_routed.png)

**State: release 1.0, commit b807ab9. A clean checkout of that commit
rebuilt both levels from synthesis to GDS and ran the whole sign-off of both
levels and every own check (release run r34, `make signoff`). The partition
gives SIGNOFF PASS, also under `--release`. The top gives SIGNOFF OPEN with
one open item, a fault of sign-off's placement check, listed with a `tool:`
reason; the router's placement check stands in and passes. Under
`--release` the top's verdict is SIGNOFF FAIL on that one item, since a
release run allows nothing open. Both die-area goals pass.** The RTL was
frozen at commit 4dc349e, with two later changes that name their reasons: a
stable name for the divider flop (commit f7ae89f) and the clear of
`cfg_phase` after a configuration reset (commit 47b4c57), which a bench run
found. The table's figures come from release run r34, whose layouts are byte
for byte those of partition run r25 and top run r33, unless a row names
another run. Commits after b807ab9 change documents, run records and
`signoff/pending` only.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| line rate, each port both ways | 100 Gb/s | 100.00 Gb/s at CDC_DEPTH 6 and 12 | bench workload, r01; sign-off bench r34 |
| express cut, stream input register to FIFO write | 9 core cycles | assertion holds in every bench run | bench, r34 |
| mms_port setup at SS / hold at FF, func and shift, sign-off | no negative slack | +44.6 / +8.7 ps (flow +34.8 / +9.3 ps) | r34 (layout r25) |
| mms_top setup at SS / hold at FF, sign-off | no negative slack | +46.7 / +10.8 ps over both modes and three corners (flow +42.1 / +3.7 ps) | r34 (layout r33) |
| flat timing of the hierarchy, func and shift, SS setup / FF hold | no negative slack | +34.8 / +4.6 ps (func), +2.6 ps hold in shift at FF | r34, `make flat-timing` |
| core skew across the hierarchy, SS with derates | 100 ps | 80.4 ps (top registers 307.7 to 381.1 ps, partitions 302.9 to 383.3 ps) | r34, flat |
| core insertion at any sink | 600 ps | 383.3 ps | r34, flat |
| rx / tx insertion at any sink, from the top's port | 350 ps | 173.1 / 93.3 ps (spread 34.7 / 16.4 ps, four ports within 0.2 ps) | r34, flat |
| mms_port skew per domain, core / rx / tx | 80 ps | 59.4 / 32.7 / 14.1 ps | r34 (layout r25) |
| scheduled offsets | none over 120 ps, table matches the database | SRAMs 93.3 to 119.6 ps at SS, 46.3 to 60.0 ps at FF; all 14 rows pass the read-back | r34, `make mms_top-schedule` |
| SRAM input hold without hold buffers | every SRAM | all 12, hold at FF +40.3 ps or more | r34 |
| loop paths (running CRCs, transmit cut decision), no offset | close in one cycle | worst setup +59.6 ps (preemptable transmit CRC), worst hold +28.2 ps; 12 loop registers, no problem | r25, r34, `make loop-paths` |
| hold buffers | under 8% partition, 10% top | 3.26% / 1.64% of cell area | r34 |
| SLVT share | at most 32% of cells | 2.60% / 6.95% | r34 |
| partition utilization | 54% routed | 53.92% | r34 |
| die area (goals of the locked limits) | 13,900 / 90,250 um2 | 13,898 / 90,209 um2 | r34 |
| top channels | at most 10 um | 4.8 um between partitions, 9.18 um to the banks | r34 |
| routing: overflow, router violations | none | no edge short of tracks, no router violation at either level | r34 |
| static IR drop | 1% partition, 2% top | 0.31% / 1.88% (the top with each partition a 22.0 mW load) | r34 |
| DRC, LVS | a stock block's classes only | both pass at both levels (DRC on 36 of 144 and 182 of 910 windows, no violation outside the stock classes) | r34 |
| cells, mms_port | about 26,000 (estimate) | 35,849 synthesized, 42,165 routed without taps: four running CRC-32 units take 11,020 cells | r24, r34 |
| cells, mms_top own logic | about 15,000 (estimate) | 36,579 synthesized, 44,760 routed without taps: the register files' counters and the reassembly buffers take most | r34 |
| cells placed, whole block | about 119,000 (estimate) | 213,420 without taps (4 x 42,165 + 44,760): both levels above follow from full function at the smallest FIFO depth | r34 |
| power under the sustained workload | (reported) | 21.9 mW per partition; 209.4 mW for the block, SRAMs estimated | r34 |
| coverage of lines / branches, partition and top | 90% / 90% | 97.5 / 97.0% and 97.5 / 97.4% | r34, in CI |
| mutants caught, partition / top | 85% of 30 and 70% of 20 in control | 30/30 and 20/20 / 29/30 and 19/20 (one survivor answered by a proof, one argued in `doc/verification.rst`) | r34, in CI |
| partition timing model against flat timing | (stated) | +6.7 to -13.3 ps at the boundary | r34, `make model-timing` |

Routed areas: `mms_port` die 59.994 x 231.66 um (13,898 um2), 7,082 um2 of
cells; `mms_top` die 259.2 x 348.03 um (90,209 um2), 6,766 um2 of its own
cells beside the four partitions and twelve SRAMs. SRAM timing and power
rest on typical-only views and abstracts, so every figure that depends on
them is an estimate (marked so in the hand-off manifest). The size
estimates are the plan's; the measured sizes and their breakdown by unit are
in the specification's Size section.

## Release 1.0

Version 1.0 is commit b807ab9. Its figures come from release run r34:

| step | result |
|---|---|
| `make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` in a clean clone, empty build folder | exit 0 in 2 hours: both levels rebuilt byte for byte equal to runs r25 and r33, both whole runs, every own check passed |
| `signoff run signoff/mms_port.toml` | SIGNOFF PASS, 27 checks |
| `signoff run signoff/mms_top.toml` | SIGNOFF OPEN, 28 checks pass, open: placement (`tool:` row) |
| `signoff run signoff/mms_port.toml --release` | SIGNOFF PASS, 28 checks (the record check compares the recorded figures) |
| `signoff run signoff/mms_top.toml --release` | SIGNOFF FAIL, 29 checks pass, failed: placement (the same `tool:` fault; a release run allows nothing open) |
| `make handoff RUN_mms_port=r34 RUN_mms_top=r34` | 20 files with their manifest, which names commit b807ab9 with no local change; the same sha256 for all 20 as the hand-off of the step-by-step build of r33 |

Closed in 1.0: every limit of the table above. The three cell estimates
are not met; the specification's Size section gives the measured sizes and
where the excess lies. Open in 1.0, as listed in `signoff/pending`: the
top's placement row of sign-off, so the top is not signed off by the
sign-off command, and the seven no-function flops per partition (below).
The items under "Other items to know" are listed with their reasons.

### Sign-off runs

| level | run | verdict | what failed or stays open |
|---|---|---|---|
| mms_port | r34 (release run), commit b807ab9 | SIGNOFF PASS, 27 checks; `--release`: SIGNOFF PASS, 28 checks | nothing |
| mms_top | r34 (release run), commit b807ab9 | SIGNOFF OPEN, 28 checks pass; `--release`: SIGNOFF FAIL, 29 checks pass, failed: placement | placement: sign-off's check_placement stops with a vector range error on this top (listed, `tool:`; the router's check stands in, `make mms_top-legal`) |
| mms_port | r25, commit 86f8aa3 | SIGNOFF PASS, 27 checks | nothing |
| mms_top | r29, commit 8342eea | SIGNOFF OPEN, 28 checks pass | placement (as above) |

`runs/signoff.rst` holds short excerpts of each whole run, the failed ones
too, and `runs/r32_sram_taps.rst` the clock tree fix that led to r33.

## What is closed and what is open

Closed: the specification and review table, both Murphi models, the full
RTL, the self-checking testbench, constraints for both modes, synthesis,
placement, clock trees, routing and GDS of both levels on the 54% outline,
the skew schedule and its read-back, the hand-off views with their manifest
(`make handoff`, GDS that repeats byte for byte from the same layout), flat
timing of the hierarchy with insertion and spread of every clock, the
partition model against flat timing (`make model-timing`), the loop paths,
and the own checks: layout figures, channel widths, skew and insertion per
domain, hold-buffer and SLVT shares, scan shift through every chain of both
routed levels, the four-state reset simulation and the receive FIFO proof.
Coverage and mutants run in CI.

Open, as listed in `signoff/pending`:

- `mms_top:placement`, a fault of sign-off's placement check on this top
  (a vector range error, index 1271 of 409 rows in run r34, the same error as
  in every earlier top run). The router's `check_placement` passes on the
  same database (`make mms_top-legal`) and stands in. This is the only
  reason the top is OPEN rather than PASS, and FAIL under `--release`.
- Seven flops of the receive parser in each partition serve no function.
  Dropping them in the RTL gave a partition netlist 375 cells and 42 um2
  larger through synthesis's mapping spread, which would push the partition
  past its die-area goal at 54%, so the RTL keeps them (`runs/r24_size_report.rst`).

Other items to know:

- The locked limits plan 52,000 cells for the partition and 30,000 for the
  top, twice the requirements' 26,000 and 15,000, so sign-off's size check
  does not hold the estimates. The specification now gives the measured
  sizes in their place, with where the excess lies.
- Two top mutants survive. Bit 0 of port 0's synchronized receive read
  pointer is answered by a proof (`make rx-fifo-proof`, in
  `doc/verification.rst`): it cannot change what the pins show under the
  interface rules. The proof needed a minimum reset pulse of five receive
  clock cycles, now in the specification; with shorter pulses the unmutated
  receive FIFO can read stale entries. The check-entry test of port 3's
  receive aligner (control logic) is proved the same way to change nothing
  at the pins (`make rx-align-proof`).
- The two clock-path rows of the skew schedule (the divider flop at the
  root, 385.9 ps, and the clock select's shift input, 256.1 ps, r34) are
  exempt from the 120 ps bound, a judgement stated in `doc/clocking.rst`.
- Hold in flat timing at FF is +4.6 ps in func and +2.6 ps in shift (r34),
  below the +8 to +9 ps of the earlier runs; the flow's worst hold is +3.7 ps
  on `cfg_clk`. Sign-off's hold at the top is +10.8 ps. The flow repairs
  hold in functional mode only.
- The partition model reads hold at the partition inputs up to 6.7 ps
  optimistic against flat timing (r34); the cause is not traced, and
  `doc/integration.rst` asks for 8 ps in hand.
- The top's power analysis loads each partition at 22.0 mW (run r13); run
  r34 gives 21.9 mW.

## Building

The project needs the `signoff` command (the project's sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, rumur, SymbiYosys (`sby`, for the receive FIFO
and aligner proofs, with z3 for the latter) and ImageMagick (`convert`, for the pictures in `doc/images`).

| command | what it does |
|---|---|
| `make` | synthesis of both levels, the partition to GDS and its views, the top's placement with the floorplan check |
| `make mms_top-gds`, `make handoff` | the top to GDS; the hand-off views of both levels with their manifest in `build/handoff` (`RUN=` names the run for the manifest) |
| `make bench` | the sign-off command's design and bench checks at both levels |
| `make early` | early constraint checks of both levels |
| `make own-checks` | layout figures, skew schedule read-back, legal placement, flat timing, the partition model against flat timing, loop paths, scan shift and reset simulations on both routed levels, and the receive FIFO and aligner proofs |
| `make size-report` | cells, registers and area by unit at both levels, into the specification's Size section |
| `make doc-images` | the routed pictures in `doc/images` |
| `make checks-test` | the own checks' judges on bad inputs (in CI) |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, then the own checks (`SIGNOFF_JOBS=8` for eight jobs, `SIGNOFF_FLAGS=--record` or `--release` for the whole runs) |
| `bash .ci/run` | what CI runs; its last line counts the passed and failed steps |

`build/` holds every result and is never committed; make it a link to a
cache folder if you like. Stages rerun when the content of their inputs
changes.

## Documents

`doc/specification.rst` (behaviour, formats, clocks, resets, power),
`doc/interface.rst` (ports and streams), `doc/registers.rst`,
`doc/transmit.rst`, `doc/reassembly.rst`, `doc/floorplan.rst`,
`doc/constraints.rst`, `doc/clocking.rst` (trees and the skew schedule),
`doc/verification.rst`, `doc/integration.rst`, `doc/handoff.rst`,
`doc/design_review.rst`, `doc/protocol_model.rst`. Run records are in
`runs/`. SRAM timing and power rest on typical-only Liberty views and
abstracts, so every figure that depends on them is an estimate.
