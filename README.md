# MAC merge sublayer, four ports, ASAP7

This is the implementation repository of a four-port IEEE 802.3br MAC merge
sublayer for a 16-port TSN backbone switch, in ASAP7 at a core clock of
1.25 GHz. Each 100GbE port has its own hardened partition, `mms_port`, which
checks, strips and realigns received fragments and merges express and
preemptable frames on transmit, cutting preemptable frames for express ones.
The top, `mms_top`, holds four partitions, a reassembly buffer per port
(two 256x128 SRAM banks and a 64x21 descriptor store), the AXI4-Lite
register and counter files and the register slices at the core-side pins.

![mms_top after placement (run r05)](doc/images/mms_top_placed.png)

**State: both levels placed at 1.25 GHz, the partition also routed to GDS.
Not signed off.** Placement figures come from commit c54b147 (runs r04 and
r05), the routed partition's from commit 6024429 (run r07), and bench and
mutant figures from commit 9951871; each row names its run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| line rate, each port both ways | 100 Gb/s | 100.00 Gb/s at CDC_DEPTH 6 and 12 | bench workload, r01 |
| express cut, stream input register to FIFO write | 9 core cycles | assertion holds in all 8 bench runs | bench |
| mms_port setup at placement, SS, core / rx / tx | about -40 / -64 / -64 ps or better | +38.1 / +476 / +266 ps | r04 |
| mms_top setup at placement, SS, core / cfg | about -40 / -80 ps or better | +16.8 / +224.9 ps | r05 |
| mms_port routed, sign-off timing: setup at SS / hold at FF, func and shift | no negative slack | +34.5 / +9.5 ps | r07 |
| mms_port insertion at SS with derates, core / rx / tx | 320 (partition share of 600) / 350 / 350 ps | 265 / 159 / 73 ps | r07 |
| mms_port arrival spread at SS with derates, core / rx / tx | 80 ps | 53 / 33 / 15 ps | r07 |
| mms_port hold buffers | under 8% of cell area | 1.9% (1,729 cells) | r07 |
| mms_port routing: overflow, router violations | none | none, none | r07 |
| partition utilization | 54% routed | 52.3% routed | r07 |
| top channels between partitions | at most 10 um | 4.8 um | r05 |
| SLVT share | at most 32% of cells | 3.6% (port, routed), 2.2% (top, placed) | r07, r05 |
| cells, mms_port | about 26,000 | 36,845 synthesized, 41,332 placed with taps | r01, r04 |
| cells, mms_top own logic | about 15,000 | 36,816 synthesized, 46,825 placed with taps | r05 |
| cells placed, whole block | about 119,000 | 212,153 (4 x 41,332 + 46,825) | r04, r05 |
| coverage of lines / branches, partition and top | 90% / 90% | 97.5 / 97.0% and 97.5 / 97.4% | sign-off coverage check, commit 9951871 |
| mutants caught, partition / top | 85% of 30 and 70% of 20 in control | 30/30 and 20/20 / 29/30 and 19/20 | bench |
| top: clock tree, skew schedule, hold at FF, routing | see the specification | not run | - |
| static IR drop | 1% partition, 2% top | not run | - |
| DRC, LVS, antennas of the partition | a stock block's classes only | passed in sign-off's checks on r07 (DRC judged 36 of 144 windows) | r07 |
| DRC, LVS of the top | a stock block's classes only | not run | - |

## What is closed and what is open

Closed: the specification and review table, both Murphi models, the full
RTL, the self-checking testbench (8 runs pass under the sign-off command's
design and bench checks, and its mutant checks pass at both levels),
constraints for both modes, synthesis of both levels, placement of both
levels on the designed floorplan, and the partition's clock tree, routing
and GDS with sign-off's timing and layout checks passing on it.

Open: the top's clock tree with the skew schedule, its routing and GDS,
the hand-off views, flat timing, power and IR drop, a whole sign-off run of
both levels, coverage in CI with RTL freeze, and the items listed in
`signoff/pending`. Both levels are well over their cell estimates even with
`CDC_DEPTH` at its smallest accepted value (see
`runs/r01_first_synthesis.rst`); no function was cut and nothing padded.
Timing at the top rests on partition views from placement, so it is an
estimate until the routed views and flat timing exist.

## Building

The project needs the `signoff` command (the project's sign-off), the tools
listed in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its
ASAP7 platform, Verilator and rumur.

| command | what it does |
|---|---|
| `make` | synthesis and placement of both levels, with the floorplan check |
| `make bench` | the sign-off command's design and bench checks at both levels |
| `make early` | early constraint checks of both levels |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | every level from a clean checkout, then the sign-off command |
| `bash .ci/run` | what CI runs; its last line counts the passed and failed steps |

`build/` holds every result and is never committed; make it a link to a
cache folder if you like. Stages rerun when the content of their inputs
changes.

## Documents

`doc/specification.rst` (behaviour, formats, clocks, resets, power),
`doc/interface.rst` (ports and streams), `doc/registers.rst`,
`doc/transmit.rst`, `doc/reassembly.rst`, `doc/floorplan.rst`,
`doc/constraints.rst`, `doc/verification.rst`, `doc/integration.rst`,
`doc/design_review.rst`, `doc/protocol_model.rst`. Run records are in
`runs/`. SRAM timing and power rest on typical-only Liberty views and
abstracts, so every figure that depends on them is an estimate.
