# MAC merge sublayer, four ports, ASAP7

This is the implementation repository of a four-port IEEE 802.3br MAC merge
sublayer for a 16-port TSN backbone switch, in ASAP7 at a core clock of
1.25 GHz. Each 100GbE port has its own hardened partition, `mms_port`, which
checks, strips and realigns received fragments and merges express and
preemptable frames on transmit, cutting preemptable frames for express ones.
The top, `mms_top`, holds four partitions, a reassembly buffer per port
(two 256x128 SRAM banks and a 64x21 descriptor store), the AXI4-Lite
register and counter files and the register slices at the core-side pins.

![mms_top routed (run r29): four partitions along the south edge, the SRAM band with the reassembly logic between the banks, the register strip along the north edge](doc/images/mms_top_routed.png)

**State: RTL frozen at commit 4dc349e, with two later changes: a stable
name for the divider flop (commit f7ae89f) and the clear of `cfg_phase`
around the divider's stop after a configuration reset (commit 47b4c57),
which a new bench run found. On the 54% partition outline the partition is
signed off (SIGNOFF PASS, run r25) and the top's whole run gives SIGNOFF OPEN
with only the listed fault of sign-off's placement check (run r29); both
meet their die-area goals. Those runs are on commit 8342eea, before the
`cfg_phase` change. After it, the bench, coverage and mutants pass at both
levels, the partition's layout is unchanged, and the top was rebuilt (run
r31): its flat core spread (110.1 ps against 100) and two rows of the skew
schedule fail, and it has not had a whole sign-off run. See
`signoff/pending` and the runs below.** The table's figures come from the
layout of commit a8a2116 (partition run r25, top run r29) and the sign-off
runs on it, unless a row names another run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| line rate, each port both ways | 100 Gb/s | 100.00 Gb/s at CDC_DEPTH 6 and 12 | bench workload, r01; sign-off bench r25, r29 |
| express cut, stream input register to FIFO write | 9 core cycles | assertion holds in all 8 bench runs | bench |
| mms_port setup at SS / hold at FF, func and shift, sign-off | no negative slack | +44.6 / +8.7 ps (flow +34.8 / +9.3 ps) | r25 |
| mms_top setup at SS / hold at FF, sign-off | no negative slack | +30.9 / +10.8 ps over both modes and three corners (flow +28.4 / +8.4 ps) | r29 |
| flat timing of the hierarchy, func and shift, SS setup / FF hold | no negative slack | +28.4 / +8.0 ps (func), +2.8 ps hold in shift at FF on the AXI inputs | r29 on r25, `make flat-timing` |
| core skew across the hierarchy, SS with derates | 100 ps | 82.5 ps (top registers 326 to 397 ps, partitions 320 to 402 ps) | r29 on r25, flat |
| core insertion at any sink | 600 ps | 402 ps | r29 on r25, flat |
| rx / tx insertion at any sink, from the top's port | 350 ps | 173.1 / 93.3 ps (spread 34.7 / 16.4 ps, four ports within 0.2 ps) | r29 on r25, flat |
| mms_port skew per domain, core / rx / tx | 80 ps | 59.4 / 32.7 / 14.1 ps | r25 |
| scheduled offsets | none over 120 ps, table matches the database | SRAMs 94.8 to 107.6 ps at SS, 42.8 to 54.6 ps at FF; all 14 rows pass the read-back | r29, `make mms_top-schedule` |
| SRAM input hold without hold buffers | every SRAM | all 12, hold at FF +35.9 ps or more | r29 |
| loop paths (running CRCs, transmit cut decision), no offset | close in one cycle | worst setup +59.6 ps (preemptable transmit CRC), worst hold +28.2 ps | r25, `make loop-paths` |
| hold buffers | under 8% partition, 10% top | 3.26% / 1.65% of cell area | r25, r29 |
| SLVT share | at most 32% of cells | 2.60% / 4.87% | r25, r29 |
| partition utilization | 54% routed | 53.92% | r25 |
| die area (goals of the locked limits) | 13,900 / 90,250 um2 | 13,898 / 90,209 um2 | r25, r29 |
| top channels | at most 10 um | 4.8 um between partitions, 9.18 um to the banks | r29 |
| routing: overflow, router violations | none | none at both levels | r25, r29 |
| static IR drop | 1% partition, 2% top | 0.31% / 1.88% (the top with each partition a 22.0 mW load) | r25, r29 |
| DRC, LVS | a stock block's classes only | both pass at both levels (DRC on 36 of 144 and 182 of 910 windows, no violation outside the stock classes) | r25, r29 |
| cells, mms_port | about 26,000 (estimate) | 35,849 synthesized, 42,165 routed without taps: four running CRC-32 units take 11,020 cells | r24, r25 |
| cells, mms_top own logic | about 15,000 (estimate) | 36,598 synthesized, 44,625 routed without taps: the register files' counters and the reassembly buffers take most | r29 |
| cells placed, whole block | about 119,000 (estimate) | 213,285 without taps (4 x 42,165 + 44,625): both levels above follow from full function at the smallest FIFO depth | r25, r29 |
| coverage of lines / branches, partition and top | 90% / 90% | 97.5 / 97.0% and 97.5 / 97.4% | sign-off coverage check (r25, r29), in CI |
| mutants caught, partition / top | 85% of 30 and 70% of 20 in control | 30/30 and 20/20 / 29/30 and 19/20 (one survivor answered by a proof, one argued in `doc/verification.rst`) | sign-off mutant check on commit 47b4c57 (the top's r29 run gave 28/30 before the `config_resets` bench run), in CI |

Routed areas: `mms_port` die 59.994 x 231.66 um (13,898 um2), 7,082 um2 of
cells; `mms_top` die 259.2 x 348.03 um (90,209 um2), 6,682 um2 of its own
cells beside the four partitions and twelve SRAMs. SRAM timing and power
rest on typical-only views and abstracts, so every figure that depends on
them is an estimate. The size estimates are the plan's; the measured sizes
and their breakdown by unit are in the specification's Size section.

### Sign-off runs

| level | run | verdict | what failed or stays open |
|---|---|---|---|
| mms_port | r25, on commit 86f8aa3 | SIGNOFF PASS, 27 checks | nothing |
| mms_top | r29, on commit 8342eea | SIGNOFF OPEN, 28 checks pass | placement: sign-off's check_placement stops with a vector range error on this top (listed, `tool:`; the router's check stands in, `make mms_top-legal`) |
| mms_top | r31, commit 0fb0ca1 | no whole run | bench, coverage and mutants pass (`--only`); own checks: flat core spread 110.1 ps and 2 of 14 schedule rows fail |

`runs/signoff.rst` holds short excerpts of each whole run, the failed ones
too.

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

- The top after the `cfg_phase` change (run r31): the tree builder's
  buffers on the `core_clk` trunk moved the top's registers by up to 100 ps
  between two netlists three cells apart (runs r30 and r31). Flat core
  spread is 110.1 ps against 100, and the banks of port 1 miss their
  schedule rows (41.9 ps against 100, with 65 and 6 hold buffers). The flow's
  hold is +1.9 ps and flat timing's +0.7 ps at FF. This is the next work,
  before the release run.
- `mms_top:placement`, a fault of sign-off's placement check on this top
  (a vector range error, index 1270 of 409 rows in run r29, the same error as in
  every earlier top run). The router's `check_placement` passes on the same
  database (`make mms_top-legal`) and stands in.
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
  interface rules. The check-entry test of port 3's receive aligner (control
  logic) is argued there to change nothing at the pins; no test kills it. The proof needed a minimum reset pulse of five receive
  clock cycles, now in the specification; with shorter pulses the unmutated
  receive FIFO can read stale entries.
- The two clock-path rows of the skew schedule (the divider flop at the
  root, 407 ps, and the clock select's shift input, 259 ps) are exempt from
  the 120 ps bound, a judgement stated in `doc/clocking.rst`.
- Hold at FF in shift mode on the AXI inputs of the register files is
  +2.8 ps in flat timing (r29), below the +9 ps of the earlier runs. The
  flow repairs hold in functional mode only.
- The top's power analysis loads each partition at 22.0 mW (run r13); run
  r25 gives 21.9 mW.

## Building

The project needs the `signoff` command (the project's sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator, rumur, SymbiYosys (`sby`, for the receive FIFO
proof) and ImageMagick (`convert`, for the pictures in `doc/images`).

| command | what it does |
|---|---|
| `make` | synthesis of both levels, the partition to GDS and its views, the top's placement with the floorplan check |
| `make mms_top-gds`, `make handoff` | the top to GDS; the hand-off views of both levels with their manifest in `build/handoff` (`RUN=` names the run for the manifest) |
| `make bench` | the sign-off command's design and bench checks at both levels |
| `make early` | early constraint checks of both levels |
| `make own-checks` | layout figures, skew schedule read-back, legal placement, flat timing, the partition model against flat timing, loop paths, scan shift and reset simulations on both routed levels, and the receive FIFO proof |
| `make size-report` | cells, registers and area by unit at both levels, into the specification's Size section |
| `make doc-images` | the routed pictures in `doc/images` |
| `make checks-test` | the own checks' judges on bad inputs (in CI) |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at both levels, then the own checks |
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
