Floorplan
=========

The four ``mms_port`` partitions stand side by side along the south edge of
``mms_top``, one per column of 64.8 um. Above each partition its reassembly
column holds the two 256x128 banks with ``mms_reasm`` and the descriptor store
between them, and a strip along the north edge holds the stream registers,
the register files and the divider. Data enters from the PCS at the south,
climbs through the partition on its west half (receive) and comes down on its
east half (transmit), so every partition pin faces the logic that uses it.

The scripts are in ``flow/scripts`` and the settings in
``flow/<level>/config.mk``. Every size below is computed by the scripts from
the netlist and the LEF views, and ``scripts/check_floorplan.tcl`` holds the
placed layout to it.

Partition
---------

Outline
~~~~~~~

The width is set by the column pitch of the top, and the height by the
routed utilization of 54%. The outline script cannot see the routed cell
area, so it takes the synthesized area with every flop that the scan swap
will replace counted at the size of its scan twin, and grows it by the ratio
that the last routed partition gave. In run r13 the routed cells and taps
took 7,160.6 um2 against 6,490.2 um2 synthesized with scan twins, a growth
of 1.103 for the clock tree, hold buffers, timing repair and taps. Run r25,
on the outline below, took 7,156.4 um2, which gives the same ratio.

================ ============================================= ===========
size             rule                                          value
================ ============================================= ===========
die width        60 um, whole sites (0.054 um)                 59.994 um
core margin      20 sites, 4 rows                              1.08 um
core width       die width less both margins                   57.834 um
core height      area with scan twins x 1.103 /                229.50 um
                 (0.54 x core width), whole pairs of rows
                 (0.54 um)
die height       core height plus both margins                 231.66 um
die area                                                       13,898 um2
placed band      utilization of the rows after placement       48 to 54%
================ ============================================= ===========

The values are those of the netlist of 35,849 cells (5,803 um2, 9,486
registers, ``CDC_DEPTH`` 6). With scan twins it needs 229.22 um of core
height, which rounds up to 229.50 um, so the routed partition was expected
at 53.9%. Run r25 routed it at 53.92%. One more pair of rows would take the
die to 13,930 um2, over the specification's goal of 13,900 um2 for the
partition.

The transmit and receive PCS registers are fenced into a band of 16 rows
(4.32 um) along the south edge, each under its own half of the pins, so that
every PCS pin is driven from or captured by a register at the edge. The
fences are closed to other cells, so each band is sized to its registers
alone (about 43% full).

Pins
~~~~

All signal pins are on the vertical layers M3 and M5, on every second track,
four widths long. Pins of a bus lie in bit order. M5 pins keep clear of the M5
supply straps.

====== ============ ================================================ =====
edge   span         ports                                            pins
====== ============ ================================================ =====
south  0 to 50%     ``pcs_rx_*``, ``rx_rst_n``, ``rx_clk``             146
south  50 to 100%   ``tx_clk``, ``tx_rst_n``, ``pcs_tx_*``             146
north  0 to 45%     ``rx_exp_*``, ``rx_frag_*``                        276
north  45 to 55%    ``cfg_*``, ``hold_req``, ``core_rst_n``,            48
                    ``core_clk``, ``test_mode``, ``scan_*``,
                    ``stat_*``
north  55 to 100%   ``tx_pre_*``, ``tx_exp_*``                         276
====== ============ ================================================ =====

Each edge has 57.8 um between the corner keep-outs, which gives 803 places on
M3 (every second track at 0.036 um) and 602 on M5 (0.048 um), less about 8%
of M5 under the straps. The 600 north pins take under half of the 1,350 or so
places, and the busiest span (276 pins in 26 um) about 45% of its own.

Power grid
~~~~~~~~~~

Rails run on M1 and M2 along the rows. Straps run on M5 (0.12 um, vertical)
and M6 (0.288 um, horizontal) in VDD and VSS pairs every 5.4 um, and the M6
straps are the partition's supply pins. At an assumed 60 mW per partition
(10 uA/um2), a rail between two M5 straps drops about 0.5 mV and an M5 strap
between two M6 straps about 0.8 mV, well within the 1% (6.3 mV at SS) share
of the partition. Sign-off, which takes the real power, measured 0.31%
(2.19 mV) in run r25. Taps are placed every 25 um in each row, as the kit
asks.

Scan
~~~~

After the floorplan every plain flop (DFFHQN, DFFLQN) becomes its scan twin
(SDFH, SDFL) with the same drive. Synchronizer flops (``*meta_q*``,
``*sync_q*``, ``*hold_q1*``, ``*hold_q2*``) and flops with an asynchronous
reset stay plain and off the chains. After global placement the flops are
stitched by location, one clock domain per chain:

===== ========== =====================================================
chain clock      order
===== ========== =====================================================
0     rx_clk     bands of 5.4 um from north to south, alternating
1     tx_clk     west to east and back
2, 3  core_clk   the core flops cut into west and east halves of
                 equal count, each ordered as above
===== ========== =====================================================

Every scan flop inverts (SDFH has only QN). ``scan_en`` reaches the flops
through a buffer tree of 24 loads a buffer. The chain order is written to
``build/<level>/scan_chains.txt`` (chain, position, instance, clock).

Top
---

Columns
~~~~~~~

The partitions and macros are placed on a 0.864 um grid, which holds whole
sites (0.054 um) and whole pairs of M3 (0.036 um) and M5 (0.048 um) tracks,
and the column pitch of 64.8 um is a multiple of it. The tracks and pin slots
of the top therefore run straight into those of the partitions, and each top
port that is wired straight to a partition pin lies on the same track directly
over or under that pin (2,276 of the 3,848 top pins).

================== ================================================ ===========
size               rule                                             value
================== ================================================ ===========
die width          4 columns x 64.8 um                              259.2 um
channel            column pitch less partition width                4.8 um
partition row      partitions 5.4 um above the south edge
band               8.64 um above the partitions, on a 2.16 um grid  246.24 um
                   (rows and M4 tracks)
bank inset         1.08 um from the column edge, inward to the grid
band middle        between the bank halos                           24.2 um
strip              strip cells / 50% / die width, at least 10.8 um, 14.58 um
                   whole rows (0.27 um)
die height         band, SRAM (84 um) and halo to whole rows,       348.03 um
                   strip, 1.08 um margin
placed band        utilization of the top's rows after placement    40 to 55%
================== ================================================ ===========

On the partition of run r25 the partitions end at 237.06 um, so the band
starts at 246.24 um (245.70 um rounded up to the grid). The banks and their
halo end at 332.24 um, the strip starts on the next row at 332.37 um, and
the strip and margin take the die to 348.03 um (90,209 um2). The channels
between the partitions are 4.8 um wide and the gap between a partition and
the banks above it is 9.18 um with the halo (r29), both within the 10 um
that the plan allows.

The strip takes 1,870.4 um2 of cells in run r29, which at 50% over the die
width needs 14.43 um and rounds up to 14.58 um. The first top netlist
(37,593 cells, 5,094 um2 of the top's own cells) filled 47.4% of the top's
rows after placement. The rows are set by the macros rather than by the
cells, so the band only holds the top's logic to what the band middles and
the strip can take.

The stream registers of each port are fenced into a band of 24 rows
(6.48 um) along the north edge of its column, under the pins they drive. The
register files and the rest of the top's logic fill the strip below them and
the band middles.

In each column bank0 is mirrored (FN) and bank1 is not (N), so that the pins
of both, which are on one edge only, face the middle. The descriptor store
stands against bank1 at the top of the band with its pins to the west. Every
macro has a 2 um halo with no rows. A row piece narrower than 14 um beside a
macro would get no tap, so such pieces are removed: the 4.8 um channels
between partitions and the 3.2 um gaps between columns hold no cells, while
the 24.2 um band middle and the 16.4 um beside the descriptor store keep
their rows.

Pins
~~~~

Per port N, the PCS pins and ``pN_rx_clk``, ``pN_tx_clk`` and their resets lie
under partition N, over the partition pins they drive. ``pN_hold_req``,
``pN_tx_pre_*`` and ``pN_tx_exp_*`` lie over the partition pins they drive.
``pN_rx_exp_*`` and ``pN_rx_pre_*`` take the west third of the column and
``pN_axi_*`` the middle. ``core_clk``, the core and configuration resets,
``cfg_phase`` and the scan ports sit in the middle of the north edge.

Power grid
~~~~~~~~~~

The partition's grid is repeated over the top's own rows, and M7 straps
(0.544 um, VDD and VSS every 10.8 um) run over the whole die. Vias join the
M7 straps to the partitions' M6 pins, and the M5 straps to the M4 supply rails
of the SRAMs. pdngen's default V6 arrays break the 45 nm cut spacing of the
rule deck, so the M6 to M7 connections use a cut pitch of 0.34 by 0.08 um.
The descriptor stores are only 5.5 um wide, so one pair of core straps
crossed each, and their drop reached 2.47% through that thin M5 alone (run
r12). Each store has a grid of its own with M5 straps every 1.08 um, joined
to its M4 rails and to the M6 straps above.

Scan
~~~~

Chains 16 and 17 take the top's ``core_clk`` flops (west and east halves) and
chain 18 the flops clocked through the ``cfg_clk`` select of the divider. The
divider flop itself is on no chain, since it takes its clock at the root of
the tree (:doc:`clocking`). The four chains of partition N run from ``scan_in[4N+i]`` to ``scan_out[4N+i]``.

Partition views
~~~~~~~~~~~~~~~

The top reads each partition as an abstract LEF and one Liberty view per
corner (slow, typical and fast), written by ``make mms_port-abstract`` from
the placed partition (as CI does) or by ``make mms_port-views`` from the
routed one with its parasitics. Both write the same files, so the last of
the two that ran is what the top sees; ``make signoff`` takes the routed
views. Each corner is written in a session of its own,
because with several corners loaded the fast view would take the slow
clock-to-output. The views are written from a copy of the partition's
functional constraints without ``set_driving_cell``, since the timing model
would otherwise count the clock port's driver into every arc. The reset pins
lead only to reset synchronizers, so their paths are cut and the views have
no check on them. The flow times the top with the slow view. The top's
placement (r05) used the views from placement, so every top figure that
rests on them is an estimate.

``VIEW_INPUT_DRIVERS``, empty for release 1.0, names the cells that drive the
partition's data inputs at the top, as ``make mms_top-input-drivers`` finds
them in the routed top. When it is set, ``make mms_port-views`` runs
``flow/scripts/input_checks.tcl``, which writes the same views and then
measures the setup and hold tables of every data input again, corrected for
the wire between the pin and its first cell (run r35). The list joins the
stamp of the views, so a new list writes them again. ``make views-test``
spoils one written value and must fail.

Checks
------

The place stage fails on a constraint that matches nothing, a timing
exception lost since synthesis, an unconstrained endpoint, an unclocked
register, a loop, a macro that is not fixed, turned, off grid, outside the
die or overlapping another, an open supply pin or grid shape, a placement
fault, an open scan pin or a scan enable net of more than 24 flops. It also
writes the placed slack of each clock to ``place_timing.rpt``.

``scripts/check_floorplan.tcl`` then reads the placed DEF with the level's
settings and fails unless:

- the utilization is in the placed band;
- every macro has its halo, with no row in it, and every fence holds its cells;
- no row is narrower than 14 um;
- every pin is on its planned edge, span and layer, and the supply pins are on
  the highest supply layer of the level's limits;
- the routing layers match those limits;
- every chain runs from its ``scan_in`` to its ``scan_out`` through flops of
  one clock only, and the chains cover every scan flop.
