# MAC merge sublayer, four ports, ASAP7

This is the implementation repository of a four-port IEEE 802.3br MAC merge
sublayer for a 16-port TSN backbone switch, in ASAP7 at a core clock of
1.25 GHz. Each 100GbE port has its own hardened partition, `mms_port`, which
checks, strips and realigns received fragments and merges express and
preemptable frames on transmit, cutting preemptable frames for express ones.
The top, `mms_top`, holds four partitions, a reassembly buffer per port
(two 256x128 SRAM banks and a 64x21 descriptor store), the AXI4-Lite
register and counter files and the register slices at the core-side pins.

![mms_top routed (run r23): four partitions along the south edge, the SRAM band with the reassembly logic between the banks, the register strip along the north edge](doc/images/mms_top_routed.png)

**State: RTL frozen at commit 4dc349e. Both levels routed to GDS at
1.25 GHz on that RTL, with the skew schedule, flat timing and the own layout
checks passing. The partition is signed off (SIGNOFF PASS); the top's
whole run gives SIGNOFF OPEN, with one listed fault of sign-off's placement
check: see the sign-off runs below and `signoff/pending`.** Every figure comes from
commit 4dc349e and its layout runs (partition run r13, whose layout files a
rebuild on this commit reproduced byte for byte; top run r23), unless a row
names another run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| line rate, each port both ways | 100 Gb/s | 100.00 Gb/s at CDC_DEPTH 6 and 12 | bench workload, r01 |
| express cut, stream input register to FIFO write | 9 core cycles | assertion holds in all 8 bench runs | bench |
| mms_port setup at SS / hold at FF, func and shift, extracted | no negative slack | +17.1 / +9.1 ps (flow); sign-off below | r13 |
| mms_top setup at SS / hold at FF, extracted | no negative slack | +13.9 / +9.2 ps (flow); sign-off +20.0 / +11.9 ps over both modes and three corners | r23 |
| flat timing of the hierarchy, func and shift, SS setup / FF hold | no negative slack | +13.9 / +7.2 ps | r23 on r13, `make flat-timing` |
| core skew across the hierarchy, SS with derates | 100 ps | 83.9 ps (top registers 308 to 386 ps, partitions 302 to 373 ps) | r23, flat |
| core insertion at any sink | 600 ps | 386 ps | r23, flat |
| mms_port skew per domain, core / rx / tx | 80 ps | 53.1 / 33.3 / 15.0 ps | r13 |
| mms_port insertion, core / rx / tx | 320 (partition share) / 350 / 350 ps | 265 / 160 / 73 ps | r13 |
| scheduled offsets | none over 120 ps, table matches the database | SRAMs 51 to 69 ps at SS, each within 35 ps of its row; all 14 rows pass the read-back | r23, `make mms_top-schedule` |
| SRAM input hold without hold buffers | every SRAM | all 12, with hold at FF of 24 to 49 ps | r23 |
| hold buffers | under 8% partition, 10% top | 3.35% / 2.49% of cell area | r13, r23 |
| SLVT share | at most 32% of cells | 3.35% / 4.78% | r13, r23 |
| partition utilization | 54% routed | 52.95% | r13 |
| top channels | at most 10 um | 4.8 um between partitions, 9.18 um to the banks | r23 |
| routing: overflow, router violations | none | none at both levels | r13, r23 |
| static IR drop | 1% partition, 2% top | 0.36% / 1.88% (the top with each partition at its own 22.0 mW) | r13, r23 |
| DRC, LVS | a stock block's classes only | both pass at both levels (top: 0 violations on 188 windows) | r13, r23 |
| cells, mms_port | about 26,000 | 35,849 synthesized, 42,046 routed without taps | r01, r13 |
| cells, mms_top own logic | about 15,000 | 36,614 synthesized, 45,411 routed without taps | r23 |
| cells placed, whole block | about 119,000 | 213,595 without taps (4 x 42,046 + 45,411) | r13, r23 |
| coverage of lines / branches, partition and top | 90% / 90% | 97.5 / 97.0% and 97.5 / 97.4% | sign-off coverage check (r13 and r23 runs), in CI |
| mutants caught, partition / top | 85% of 30 and 70% of 20 in control | 30/30 and 20/20 / 29/30 and 20/20 | sign-off mutant check (r13 and r23 runs), in CI |

Routed areas: `mms_port` die 59.994 x 235.98 um (14,157 um2), 7,085 um2 of
cells; `mms_top` die 259.2 x 352.35 um (91,329 um2), 6,744 um2 of its own
cells beside the four partitions and twelve SRAMs. SRAM timing and power
rest on typical-only views and abstracts, so every figure that depends on
them is an estimate.

### Sign-off runs

| level | run | verdict | what failed or stays open |
|---|---|---|---|
| mms_port | r13, on commit 4dc349e | SIGNOFF PASS, 26 checks | nothing |
| mms_top | r23, third whole run | SIGNOFF OPEN, 28 checks pass | placement: sign-off's check_placement stops with a vector range error on this top (listed, `tool:`; the router's check stands in, `make mms_top-legal`) |

`runs/signoff.rst` holds short excerpts of each whole run, the failed ones
too: r23's first run failed on the stale gatesim row, on a partition verdict
that was being redone as it started and on the constraint audit stopped at
60 minutes; the second was stopped after the same time-out, and the third
ran with `patience = 5`. The partition passes timing in both modes at SS,
TT and FF (setup +24.5 ps, hold +8.9 ps), IR drop 0.36%, DRC and LVS in the
kit's checks, coverage and every mutant. The top passes timing in every mode
and corner (42 of 42 items), the constraint audit, LVS, DRC, IR drop (1.88%
against 2%), crossings, power, coverage, the bench, equivalence, mutants,
levels and the gate-level runs from three random starts and all ones. A clean clone of commit
e319461 rebuilt both levels with `make handoff`; its netlists, DEF and SPEF
match the signed-off ones byte for byte.

## What is closed and what is open

Closed: the specification and review table, both Murphi models, the full
RTL, the self-checking testbench, constraints for both modes, synthesis,
placement, clock trees, routing and GDS of both levels, the skew schedule
and its read-back, the hand-off views (`make handoff`), flat timing of the
hierarchy, and the own checks: layout figures, channel widths, skew and
insertion per domain, hold-buffer and SLVT shares, scan shift through every
chain of both routed levels, and the four-state reset simulation. Coverage
and mutants run in CI.

RTL freeze is declared at commit 4dc349e (`doc/specification.rst`, RTL
freeze). Its one change, a configuration clock that runs through its reset,
answers sign-off's gate-level failure of the routed top from a random start
state (`runs/r22_cfg_power_up.rst`); with it the top's gate-level check
passes on both netlists from three random starts and all ones (run r23). From that commit on, an
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

Open: the items listed in `signoff/pending`. Both levels are well over their
cell estimates even with `CDC_DEPTH` at its smallest accepted value (see
`runs/r01_first_synthesis.rst`); no function was cut and nothing padded.
The locked limits plan 52,000 cells for the partition and 30,000 for the
top, twice the requirements' 26,000 and 15,000, so sign-off's size check
passes while the estimates are missed; the rows `port_cells_estimate`,
`top_cells_estimate` and `placed_cells_total` list them. Sign-off's
placement check stops on the top (a fault of the check, listed under a
`tool:` row, tried again in run r23 with the same error); the router's
`check_placement` stands in (`make mms_top-legal`).

## Building

The project needs the `signoff` command (the project's sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator and rumur.

| command | what it does |
|---|---|
| `make` | synthesis of both levels, the partition to GDS and its views, the top's placement with the floorplan check |
| `make mms_top-gds`, `make handoff` | the top to GDS; the hand-off views of both levels in `build/handoff` |
| `make bench` | the sign-off command's design and bench checks at both levels |
| `make early` | early constraint checks of both levels |
| `make own-checks` | layout figures, skew schedule read-back, legal placement, flat timing, scan shift and reset simulations on both routed levels |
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
`doc/verification.rst`, `doc/integration.rst`,
`doc/design_review.rst`, `doc/protocol_model.rst`. Run records are in
`runs/`. SRAM timing and power rest on typical-only Liberty views and
abstracts, so every figure that depends on them is an estimate.
