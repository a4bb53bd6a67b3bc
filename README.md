# MAC merge sublayer, four ports, ASAP7

This is the implementation repository of a four-port IEEE 802.3br MAC merge
sublayer for a 16-port TSN backbone switch, in ASAP7 at a core clock of
1.25 GHz. Each 100GbE port has its own hardened partition, `mms_port`, which
checks, strips and realigns received fragments and merges express and
preemptable frames on transmit, cutting preemptable frames for express ones.
The top, `mms_top`, holds four partitions, a reassembly buffer per port
(two 256x128 SRAM banks and a 64x21 descriptor store), the AXI4-Lite
register and counter files and the register slices at the core-side pins.

![mms_top routed (run r33, rebuilt in release runs r34 and r38; release 1.1 keeps this layout): four partitions along the south edge, the SRAM band with the reassembly logic between the banks, the register strip along the north edge](doc/images/mms_top_routed.png)

**State: release 1.1, commit 7f9c529, built from a clean clone and judged
by release run r38 (`make signoff`). Neither level is signed off: the
partition gives SIGNOFF OPEN (27 checks pass, open: equiv) and the top
SIGNOFF OPEN (28 checks pass, open: placement, and levels, which follows
the partition's OPEN verdict). Under `--release`, which allows nothing open,
both give SIGNOFF FAIL on those items alone.** The two open items are faults
of the sign-off command, each listed with a `tool:` reason in
`signoff/pending` and an own check that stands in and passes: the top's
placement check, as in 1.0, and the equivalence check of the ECO'd
partition, which leaves 64 to 65 CRC registers undecided. Release 1.1 is
the routed layout of release 1.0 with seven registers without function taken
out of the partition by an ECO. The top's own layout is that of 1.0. The RTL
under `rtl/` is that of 1.0, and the change of 1.1 is a patch in `eco/`.
Both die-area goals pass. The table's figures come from release run r38,
unless a row names another run. Commits after 7f9c529 change documents, run
records and `signoff/pending` only.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| line rate, each port both ways | 100 Gb/s | 100.00 Gb/s at CDC_DEPTH 6 and 12 | bench workload, r01; sign-off bench r38 |
| express cut, stream input register to FIFO write | 9 core cycles | assertion holds in every bench run | bench, r38 |
| mms_port setup at SS / hold at FF, func and shift, sign-off | no negative slack | +44.6 / +8.7 ps, as in 1.0 | r38 (ECO r37 on layout r25) |
| mms_top setup at SS / hold at FF, sign-off | no negative slack | +46.7 / +6.5 ps (hold in shift at SS, `scan_in[8]` into port 2; +10.8 ps in 1.0 with the uncorrected partition views) over both modes and three corners | r38 (layout r33) |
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
| cells placed, whole block | about 119,000 (estimate) | 213,412 without taps (4 x 42,163 + 44,760): both levels above follow from full function at the smallest FIFO depth | r37 |
| power under the sustained workload | (reported) | 21.9 mW per partition; 209.4 mW for the block, SRAMs estimated | r38 |
| coverage of lines / branches, partition and top | 90% / 90% | 97.5 / 97.0% and 97.5 / 97.4% | r38, in CI |
| mutants caught, partition / top | 85% of 30 and 70% of 20 in control | 30/30 and 20/20 / 29/30 and 20/20 (the survivor is answered by a proof; sign-off proved the aligner mutant of 1.0 equivalent before simulation) | r38 |
| partition timing model against flat timing | (stated) | at most +0.5 ps optimistic in setup and +0.2 ps in hold at the inputs, +2.4 / +0.9 ps at the outputs (cause and margin in `doc/integration.rst`); down to -21.6 ps pessimistic | r38, `make model-timing` |

Routed areas: `mms_port` die 59.994 x 231.66 um (13,898 um2), 7,079.8 um2
of cells in 1.1 (7,082.0 in 1.0); `mms_top` die 259.2 x 348.03 um (90,209
um2), 6,766 um2 of its own cells beside the four partitions and twelve
SRAMs. SRAM timing and power rest on typical-only views and abstracts, so
every figure that depends on them is an estimate (marked so in the hand-off
manifest). The size estimates are the plan's. The locked limits set the
specification's cell bars at twice them (52,000 for the partition and
30,000 for the top), so sign-off's size check does not hold the estimates.
The measured sizes and their breakdown by unit are in the specification's
Size section.

## Release 1.1

Release 1.1 holds four items:

- The seven registers of the receive parser that serve no function leave
  the routed 1.0 partition by a scripted ECO (`make mms_port-eco`,
  `flow/scripts/eco_registers.tcl`, run r37). Each register's loads take its
  twin's value through a cell in the freed site, the 30 touched nets are
  routed again, and no other cell moves. The RTL change is
  `eco/mms_rx_parse.patch`, applied to a copy of `rtl/`, whose synthesis is
  the reference for equivalence and whose bench runs in CI.
- The partition's timing views take input checks corrected for the wire
  behind each pin (run r35), so hold at the inputs is no longer read
  optimistically by more than 0.2 ps.
- The surviving mutant of port 3's receive aligner is answered by an
  unbounded proof (`make rx-align-proof`).
- Run r36 settled the register keep policy: sign-off's RTL check fails on a
  partition synthesized without it, so the policy stays.

| step | result |
|---|---|
| `make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` in a clean clone, empty build folder | exit 0 in 2 hours 33 minutes: both 1.0 layouts rebuilt as the ECO's start, the ECO and the 1.1 top byte for byte those of run r37, both whole runs, every own check of 1.1 passed |
| `signoff run signoff/mms_port_eco.toml` | SIGNOFF OPEN, 27 checks pass, open: equiv (`tool:` row) |
| `signoff run signoff/mms_top_eco.toml` | SIGNOFF OPEN, 28 checks pass, open: placement (`tool:` row) and levels (the partition's run is OPEN) |
| `signoff run signoff/mms_port_eco.toml --release` | SIGNOFF FAIL, 28 checks pass (the record check among them), failed: equiv |
| `signoff run signoff/mms_top_eco.toml --release` | SIGNOFF FAIL, 29 checks pass (the record check among them), failed: placement (the `tool:` fault) and levels (the partition is not PASS) |
| `make handoff RUN=r38` | 20 files with their manifest, which names commit 7f9c529 with no local change (`runs/r38_handoff_manifest.csv`); the ECO'd partition's files have the same sha256 as in run r37 |

### Sign-off runs

| level | run | verdict | what failed or stays open |
|---|---|---|---|
| mms_port_eco | r38 (release run), commit 7f9c529 | SIGNOFF OPEN (27 checks pass, open: equiv); `--release`: SIGNOFF FAIL, 28 checks pass, failed: equiv | equiv: 64 to 65 registers of two CRC units undecided (listed, `tool:`; `make eco-equiv` stands in and passes) |
| mms_top_eco | r38 (release run), commit 7f9c529 | SIGNOFF OPEN (28 checks pass, open: placement, and levels since the partition's own run is OPEN); `--release`: SIGNOFF FAIL, 29 checks pass, failed: placement, levels | placement: sign-off's check_placement stops with a vector range error on this top (listed, `tool:`; `make mms_top-legal` stands in) |
| mms_port_eco | r37, the working tree that became commit ae907e9 | SIGNOFF FAIL, 27 checks pass, failed: equiv, record | equiv as above; record had no row yet |
| mms_port | r34 (release 1.0), commit b807ab9 | SIGNOFF PASS, 27 checks; `--release`: SIGNOFF PASS, 28 checks | nothing |
| mms_top | r34 (release 1.0), commit b807ab9 | SIGNOFF OPEN, 28 checks pass; `--release`: SIGNOFF FAIL, 29 checks pass, failed: placement | placement (as above) |

`runs/signoff.rst` holds short excerpts of each whole run, the failed ones
too, and `runs/r37_eco_registers.rst` the ECO.

## Release 1.0

Version 1.0 is commit b807ab9, judged by release run r34 (`make
signoff-1.0` repeats that run's steps on the current checkout). Its partition gave SIGNOFF
PASS, also under `--release`. Its top gave SIGNOFF OPEN on the placement
row, and SIGNOFF FAIL under `--release` on that row alone. Its hand-off of 20
files had the same sha256 as the step-by-step build of run r33. Release 1.0
kept the seven registers without function, and its partition views read
hold at the inputs up to 6.7 ps optimistic (r34).

## What is closed and what is open

Closed: the specification and review table, both Murphi models, the full
RTL, the self-checking testbench, constraints for both modes, synthesis,
placement, clock trees, routing and GDS of both levels on the 54% outline,
the ECO of 1.1, the skew schedule and its read-back, the hand-off views with
their manifest (`make handoff`, GDS that repeats byte for byte from the same
layout), flat timing of the hierarchy with insertion and spread of every
clock, the partition model against flat timing (`make model-timing`), the
loop paths, and the own checks: layout figures, channel widths, skew and
insertion per domain, hold-buffer and SLVT shares, scan shift through every
chain of both routed levels, the four-state reset simulation, the receive
FIFO and aligner proofs and the equivalence of the ECO'd partition.
Coverage and mutants run in CI.

Open, as listed in `signoff/pending`:

- `mms_top*:placement`, a fault of sign-off's placement check on this top
  (a vector range error, index 1271 of 409 rows in runs r34 and r38, the
  same error in every top run). It also leaves the top's levels check open
  while the partition's own run is OPEN. The router's `check_placement` passes on the same
  database (`make mms_top-legal`) and stands in.
- `mms_port_eco:equiv`, sign-off's equivalence check of the 1.1 partition
  against the synthesis of the patched RTL. It leaves the next states of 64
  to 65 `term_q` registers of two CRC units undecided, also at patience 4,
  because the layout keeps the 1.0 mapping of their XOR trees and the new
  synthesis maps them differently. Sign-off's RTL check passes on the same
  layout, and `make eco-equiv` proves the ECO'd DEF equal to the patched RTL
  from reset (EQUIVALENT in 64 s, run r37).

Other items to know:

- The partition model reads paths out of a partition up to 2.4 ps
  optimistic in setup and 0.9 ps in hold, since its clock-to-output arc
  drives the top's wire with the slew of a lumped load. `doc/integration.rst`
  asks for 3 ps of setup and 1 ps of hold in hand at the boundary.
- The two top mutants that survived 1.0 are answered by proofs: bit 0 of port 0's
  synchronized receive read pointer (`make rx-fifo-proof`) and the
  check-entry test of port 3's receive aligner (`make rx-align-proof`), in
  `doc/verification.rst`. The first proof needed a minimum reset pulse of
  five receive clock cycles, now in the specification; with shorter pulses
  the unmutated receive FIFO can read stale entries.
- The two clock-path rows of the skew schedule (the divider flop at the
  root, 385.9 ps, and the clock select's shift input, 256.1 ps, r34) are
  exempt from the 120 ps bound, a judgement stated in `doc/clocking.rst`.
- Hold in flat timing at FF is +4.6 ps in func and +2.6 ps in shift (r38).
  The flow repairs hold in functional mode only.
- The top's 1.1 sign-off configuration freezes the 1.0 routed netlist
  (ports, netlist, logic, clock tree), since sign-off refuses a start
  layout equal to the final one, and the 1.1 top is a byte copy of 1.0.
  Placement and wiring of the top are therefore not compared by sign-off.
- Release 1.0's layouts were rebuilt in run r38 as the ECO's start and not
  compared byte for byte with r34's files, which were not kept. The 1.1
  top, a copy of the 1.0 top, gave r34's setup slack, wire length and cell
  area in sign-off.
- The top's power analysis loads each partition at 22.0 mW (run r13); run
  r38 gives 21.9 mW.
- The register keep policy costs the top 2,371 cells (r24). It stays, since
  sign-off's RTL check fails without it on the partition (r36); the top was
  not tried without it.

## Building

The project needs the `signoff` command (the project's sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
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
| `make own-checks` | layout figures, skew schedule read-back, legal placement, flat timing, the partition model against flat timing, loop paths, scan shift and reset simulations on both routed levels, the receive FIFO and aligner proofs, and for 1.1 `eco-equiv` (`RELEASE=1.0` judges the 1.0 layouts) |
| `make size-report` | cells, registers and area by unit at both levels, into the specification's Size section |
| `make doc-images` | the routed pictures in `doc/images` |
| `make checks-test` | the own checks' judges on bad inputs (in CI) |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | release 1.1 from a clean checkout: both levels to GDS, the ECO, the sign-off command on both 1.1 configurations, then the own checks (`SIGNOFF_JOBS=8` for eight jobs, `SIGNOFF_FLAGS=--record` or `--release` for the whole runs); `make signoff-1.0` does the same for release 1.0 |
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
