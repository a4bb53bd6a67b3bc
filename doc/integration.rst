Integration notes
=================

``mms_top`` is one hard macro that carries four 100GbE ports of the MAC merge
sublayer. Its four ``mms_port`` partitions stand side by side along the south
edge, facing the PCS, and the switch core connects on the north edge. These
notes are for placing and connecting four of these blocks on the die. The
views that go with them are listed in :doc:`handoff`.

Figures marked r25 come from the partition's layout run r25, figures marked
r33 from the top's layout run r33 on that partition, and figures marked r34
from the release run r34, which rebuilt both layouts byte for byte from a
clean checkout of commit b807ab9 and ran the whole sign-off of both levels
and the own checks on them. The sizes are derived from the rules of the layout scripts, so a
new run changes the values and not the rules.

Release 2.0 keeps the outline, pins, pin order and supply pins of 1.1 at
both levels, which sign-off's frozen check holds. Its netlists, parasitics,
timing views and power are new, because synthesis now puts clock gates in
front of held register banks. Figures marked r45 come from run r45, which
laid out both 2.0 levels with the RTL of all eight repairs and signed them
off (commit b53bb15), and the few marked r43 from the earlier development
run r43. They
are given beside those of 1.x where they differ.

Outline
-------

The block is four columns of 64.8 um, one per port. Each column holds its
partition at the bottom, the reassembly SRAMs above it and a strip of
register slices and register files along the north edge.

====================== ================================================= ===================
size                   rule                                              value
====================== ================================================= ===================
top die width          4 columns x 64.8 um                               259.2 um
top die height         partition row (5.4 um), partition, 8.64 um gap    348.03 um (r34)
                       to the SRAM band on a 2.16 um grid, bank
                       (84 um) and 2 um halo, strip, 1.08 um margin
top die area                                                             90,209 um2 (r34)
partition die width    60 um in whole sites (0.054 um)                   59.994 um
partition die height   cell area with scan twins x 1.103 at 54%, whole   231.66 um (r25)
                       pairs of rows, 1.08 um margin each side
partition origin       centred in its column, rounded down to the        u_port0 at (1.728, 5.4)
                       0.864 um grid, y = 5.4 um
channel between        column pitch less partition width                 4.8 um
partitions
====================== ================================================= ===================

The top routes on M2 to M7. Its LEF obstructs M1 to M7 over the whole die,
so the chip may route over the block on M8 and M9 only.

Pins
----

Every signal pin is on M3 or M5 (vertical layers), on every second track and
four widths long, and a bus lies in bit order. Ports that are wired straight
to a partition pin lie on the same track directly over or under that pin.
Spans below are in um from the west edge of the top, for port 0; port N lies
N x 64.8 um further east. Counts are from the top's LEF of run r34.

====== ================ ===================================================== ======= ======= =====
edge   span (port 0)    ports                                                 M3      M5      pins
====== ================ ===================================================== ======= ======= =====
south  2.9 to 60.6      ``p<N>_pcs_rx_*``, ``p<N>_rx_rst_n``, ``p<N>_rx_clk``  174     118     292
                        (west half), ``p<N>_tx_clk``, ``p<N>_tx_rst_n``,
                        ``p<N>_pcs_tx_*`` (east half), under partition N
north  1.1 to 23.3      ``p<N>_rx_exp_*``, ``p<N>_rx_pre_*``                  151-162 114-125 276
north  23.3 to 34.1     ``p<N>_axi_*``                                        58      48      106
north  30.9 to 60.6     ``p<N>_hold_req``, ``p<N>_tx_pre_*``,                 160     117     277
                        ``p<N>_tx_exp_*``, over the partition pins they
                        drive
north  124.5 to 134.7   ``core_clk``, ``core_rst_n``, ``cfg_rst_n``,          26      18      44
                        ``cfg_phase``, ``test_mode``, ``scan_en``,
                        ``scan_in``, ``scan_out``
====== ================ ===================================================== ======= ======= =====

In all, 2,680 pins lie on the north edge and 1,168 on the south edge. The
spans come from ``PIN_GROUPS`` in the top's layout settings, which place
each group over a share of its partition's width.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are M7 straps, 0.544 um wide, running north to south
over the whole die, one pair every 10.8 um (24 straps of each net, r34). The
chip's grid is to join them from M8. Inside, M7 feeds the partitions' M6 supply
pins, the top's own M5 and M6 grid, and the SRAM supply rails through M5.

Clocks
------

=================== ========== ============== =============================== ===========
clock               pin        frequency      source                          domain of
=================== ========== ============== =============================== ===========
``core_clk``        north      1.25 GHz       switch PLL                      core side,
                                                                              streams
``cfg_clk``         none       625 MHz        ``core_clk`` divided by 2       AXI4-Lite
                                              inside the top
``p<N>_rx_clk``     south      781.25 MHz     recovered by the PCS of port N, receive PCS
                                              +-100 ppm                       side
``p<N>_tx_clk``     south      781.25 MHz     SerDes PLL                      transmit PCS
                                                                              side
scan                every      100 MHz        tester, in scan shift           all chains
                    clock pin
=================== ========== ============== =============================== ===========

The receive and transmit clocks are asynchronous to ``core_clk`` and to each
other, and every crossing inside the block has its synchronizer. The AXI4-Lite
masters run on ``core_clk`` and use ``cfg_phase`` as their clock enable. In
scan shift ``test_mode`` and ``scan_en`` are 1, every clock pin carries the
scan clock and ``cfg_clk`` follows ``core_clk``.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The block brings its own clock trees, and the chip delivers each clock to its
pin only. The timing views give the insertion from the pin, so the chip
balances the block's pin against its own registers with that figure.

==================================== ============ ======================= =====================
figure                               limit        1.x                     2.0, r45
==================================== ============ ======================= =====================
``core_clk`` insertion, any sink, SS 600 ps       383.3 ps (r33)          371.0 ps
``core_clk`` skew across the block,  100 ps       80.4 ps (r33)           82.2 ps
SS with derates
partition insertion, core / rx / tx  320 / 350 /  261 / 161 / 76 ps (r25) 249.4 / 156.6 /
                                     350 ps                               77.8 ps
partition skew, core / rx / tx       80 ps        59.4 / 32.7 / 14.1 ps   58.2 / 30.6 / 14.8 ps
                                                  (r25)
==================================== ============ ======================= =====================

In run r33 the top's registers spanned 307.7 to 381.1 ps and the
partitions' 302.9 to 383.3 ps.

In 2.0 the partition's ``core_clk`` tree holds 54 clock gates (37 inferred,
17 of the RTL) with 4,660 registers behind them, and the top's 16 inferred
gates with 1,580. Each gated net has a subtree of its own, and the gated
branches land -2.0 to +7.4 ps (partition) and +3.7 to +5.8 ps (top) from
the free registers of their domain at SS (r45, :doc:`clocking`, Gated
branches). The partition's transmit tree reaches its sinks in 77.8 ps,
against 75.6 ps in 1.x (r45, r38).

The ``rx`` and ``tx`` pins of the top lie under the partition pins they
drive, so the top adds only that short wire to the partition's insertion.
Timed flat from the top's pins at SS, ``p<N>_rx_clk`` reaches its sinks in
at most 173.1 ps with a spread of 34.7 ps, and ``p<N>_tx_clk`` in 93.3 ps
with 16.4 ps (r33). In 2.0 the figures are 169.6 ps with 32.8 ps and
95.0 ps with 17.3 ps (r45).

Some sinks are clocked early on purpose, and the schedule is delivered as
``constraints/skew_schedule.csv`` (:doc:`clocking`, Skew schedule). Each of
the twelve SRAMs takes its clock from a tap of the tree through up to three
BUFx2 ahead of a BUFx8 of its own, with the level and the entry into that
chain chosen by timing; the chain's first buffer stands at the tap. They are
clocked 93.3 to 119.6 ps before the registers around them at SS (r33), which
gives their inputs their hold time without hold buffers. The divider flop of
``cfg_clk`` is clocked at the root of the tree, 385.9 ps ahead at SS (r33),
and the clock select's scan input six levels above its leaf, 256.1 ps ahead
(r33). In 2.0 the SRAMs come 79.5 to 100.4 ps early at SS, the divider flop
383.6 ps and the clock select's scan input 237.1 ps (r45). Each partition's
``core_clk`` pin is on a leaf of the top's tree. A
chip tool that rebuilds or rebalances the
block's trees must keep these offsets, so the block's clock nets are to be
left as they are.

Resets
------

Each domain has its own active-low reset pin, which may fall and rise at any
time, and the block synchronizes both edges in every domain that the reset
reaches. A reset takes effect two to three cycles of the domain's clock after
the pin falls and ends four cycles after it rises. Hold each reset low for at
least four cycles of the slowest clock that it reaches, with that clock
running. ``core_rst_n`` may instead rise while the line clocks of a port are
stopped, if ``p<N>_rx_rst_n`` and ``p<N>_tx_rst_n`` of that port stay low
until its line clocks have run for four cycles. The port's line side then
takes the core reset when its clocks start, and the core counts no transmit
event of the port until its transmit reset has ended after the core reset.
``core_clk`` must run during a configuration reset, since
``cfg_clk`` is made from it and the configuration flops take the reset on
its edges.

========================== ===============================================================
reset alone                effect
========================== ===============================================================
``core_rst_n``             every core-side ``valid`` and ``ready`` drops at once. The FIFO
                           pairs of every port, the reassembly buffers, the counters and
                           the core-side copies of the configuration are cleared. An open
                           transmit packet is ended on the line with ``/E/`` and ``/T/``.
                           ``cfg_clk``, ``cfg_phase`` and the AXI4-Lite port keep running.
``cfg_rst_n``              ``CONTROL`` and ``VERIFY_TIME`` return to their reset values and
                           the AXI4-Lite port accepts nothing. A transaction without its
                           response is dropped. ``cfg_clk`` restarts in a fixed phase, and
                           the port leaves reset on the 16th core edge that sees the pin
                           high. Counters and traffic go on.
``p<N>_rx_rst_n``          the receive FIFO pair of port N is cleared. An express frame in
                           flight is ended with ``error``, an open preemptable frame is
                           abandoned and rolled back, and verification restarts.
``p<N>_tx_rst_n``          the transmit FIFO pair of port N is cleared, the PCS output
                           sends idles, and ``p<N>_tx_exp_ready`` and ``p<N>_tx_pre_ready``
                           are 0. Afterwards the rest of each open input frame is discarded
                           and counted in ``TX_DISCARDS``.
========================== ===============================================================

A switch core that shares ``core_rst_n`` with the block must discard a frame
that the reset left open on any stream. The full rules are in
:doc:`specification`, Resets, and for the register side in :doc:`registers`,
Resets.

The block needs no release order, because a FIFO pair stays in reset until
both of its sides have left it. We release them in the order that the
testbench uses:

#. ``cfg_rst_n``, so that the AXI4-Lite port and the configuration come up
   first.
#. ``core_rst_n``. The core-side copies take the register values at the first
   core edge after it.
#. For each port, ``p<N>_rx_rst_n`` and then ``p<N>_tx_rst_n``, once the PCS
   gives a stable recovered clock and the SerDes PLL is locked, and the
   port's line clocks have run for four cycles with both resets low.

Streams and AXI4-Lite
---------------------

The core-side streams are valid/ready streams of 16-byte words, with the
rules and frame sizes of :doc:`interface`, Streams. ``p<N>_tx_exp_*``,
``p<N>_tx_pre_*`` and ``p<N>_hold_req`` enter the partitions without a
register at the top, so their input budget is met at the partition's edge
register after the top's wire. A source must send each transmit frame's
words back to back once it has started it, because a gap of ``2 x
CDC_DEPTH`` core cycles (12 at the delivered depth of 6) ends the frame on
the line with ``/E/`` (:doc:`specification`, Gaps and errors in a transmit
stream). ``p<N>_rx_exp_ready`` may stay 0 for up to 8 core cycles inside a
frame without loss, if the stall before it ended at least 16 cycles earlier. ``p<N>_rx_pre_ready`` may stay 0 as long as needed, and
the reassembly buffer then drops whole frames when it is full.

Each port has an AXI4-Lite slave with a 12-bit address and 32-bit data,
without ``prot``, timed on ``cfg_clk`` (:doc:`registers`, AXI4-Lite
handshake). It takes one write and one read at a time, and with the master's
ready held high a read takes four ``cfg_clk`` cycles and a write five.

The budgets are external delays, counted from the mean clock arrival at the
top's own registers (:doc:`interface`, Top-level ports):

======================================== ========== ============ =============
ports                                    clock      input        output
======================================== ========== ============ =============
``p<N>_rx_exp_*``, ``p<N>_rx_pre_*``,    core       320 ps       360 ps
``p<N>_tx_exp_*``, ``p<N>_tx_pre_*``,
``p<N>_hold_req``, ``cfg_phase``
``p<N>_axi_*``                           cfg        880 ps       880 ps
``p<N>_pcs_rx_*``                        rx         576 ps
``p<N>_pcs_tx_*``                        tx                      640 ps
scan ports, streams in shift             scan       3,000 ps     3,000 ps
======================================== ========== ============ =============

Inputs are driven by a BUFx4 and outputs load 5 fF in the constraints.

Timing the block with its views
-------------------------------

The chip will time the top through its own views, or time the top's netlist
with the partition's Liberty views in place of the partitions. ``make
model-timing`` checks the second against flat timing. It times the routed
top with its SPEF and the partition's Liberty view of the same corner, in
each mode and corner in a session of its own, and times the same crossing
paths flat, with the routed partition netlist and SPEF under every instance.
A path into a partition is matched by the partition's input pin, and a path
out of it by the top register or port that it reaches. The partition's
clock pins are left out, and so are its reset pins, which are bounded by a
maximum delay into synchronizers rather than by a check against a clock. The
partition inputs that a mode holds constant have no timed path (24 in func,
8 in shift).

The views of release 1.0 are the timing model as written, and they err at
the partition's data inputs, whose wires run up to 94 um from the pin to the
first buffer. The top's driver charges such a wire as a lump at the pin,
where in flat timing the wire's resistance hides part of it, so hold at the
inputs reads up to 6.7 ps optimistic (r34). The model's setup tables also take
less delay along the wire than the partition's own timing, by up to 11.3 ps,
which the lump's pessimism hides. ``make mms_port-views`` with
``VIEW_INPUT_DRIVERS`` set to the cells that drive the partition's inputs at
the top (``make mms_top-input-drivers`` lists them) writes views whose input
checks are measured again and corrected for the wire. Hold then takes the
largest excess of the lump over those cells, and setup keeps its pessimism.

The error below is the model's slack less the flat slack of the same point,
over every point that both methods time, given as the most optimistic, the
median and the most pessimistic. Both methods found the same points in every
run.

============ ====== ====== ======== ======== ==================== ==================== ====================
mode, corner check  points worst,   worst,   inputs, 1.0 views    inputs, corrected    outputs, both
                           model    flat     (ps)                 (ps)                 (ps)
                           (ps)     (ps)
============ ====== ====== ======== ======== ==================== ==================== ====================
func, SS     setup  6,108  82.4     82.9     +0.6, -3.9, -13.3    +0.5, -7.6, -21.6    +2.4, -0.4, -2.9
func, FF     hold   6,108  29.7     29.8     +6.7, +2.8, -0.8     +0.2, -0.8, -8.0     +0.9, 0.0, -5.2
shift, SS    setup  6,140  6,063.8  6,065.0  +0.8, -3.8, -13.3    +0.5, -7.5, -21.6    +2.4, -0.4, -2.9
shift, FF    hold   6,140  16.7     23.2     +6.7, +2.7, -1.9     +0.2, -0.8, -8.3     +0.9, 0.0, -5.2
============ ====== ====== ======== ======== ==================== ==================== ====================

The corrected figures are from run r35 on the routed netlists and parasitics
of release 1.0 (partition r25, top r33, as r34 rebuilt them), and the 1.0
figures from r34 on the same databases. The worst model slack is that of the
corrected views, and was 31.9 ps (func) and 21.3 ps (shift) at FF with the
1.0 views. Release 1.1 hands off the corrected views, written from the ECO'd
partition. On the 1.1 databases ``make model-timing`` gave the corrected
figures of the table again (run r37 and release run
r38).

The 2.0 views are written the same way, with the input checks corrected for
the 16 masters that drive the partition's inputs in the routed 1.1 top. The
routed 2.0 top of run r45 drives its 1,776 partition inputs from 15 masters,
and four of them, on 59 inputs (BUFx12f_ASAP7_75t_R, BUFx12f_ASAP7_75t_L,
BUFx12f_ASAP7_75t_SL and BUFx4_ASAP7_75t_L, ``make mms_top-input-drivers``),
are not in that list, so the inputs that they drive keep the checks of the
model as written. ``make model-timing`` on the routed 2.0 levels, which
compares every boundary point with flat timing, gave (r45; the error columns
give the largest, the median and the smallest of model minus flat):

============ ====== ====== ======== ======== ==================== ====================
mode, corner check  points worst,   worst,   inputs               outputs
                           model    flat     (ps)                 (ps)
                           (ps)     (ps)
============ ====== ====== ======== ======== ==================== ====================
func, SS     setup  6,108  63.7     68.8     +0.4, -6.2, -22.7    +0.8, -0.5, -3.5
func, FF     hold   6,108  39.1     39.1     +0.3, -0.6, -10.3    +0.8, -0.1, -5.4
shift, SS    setup  6,140  6,035.0  6,035.7  +0.4, -6.2, -22.7    +0.8, -0.5, -3.5
shift, FF    hold   6,140  17.0     18.8     +0.3, -0.6, -10.3    +0.8, -0.1, -8.2
============ ====== ====== ======== ======== ==================== ====================

The 2.0 views are at most +0.8 ps optimistic in setup and in hold, both on
paths out of the partition. The setup figure is the path into
``u_reasm0.commit_bytes`` at SS in either mode, and the hold figure the path
to ``u_reasm2.write_ptr[6]`` at FF. The inputs are at most +0.4 ps
optimistic (setup, SS). In r44 the views were up to +2.0 ps optimistic in
setup and +1.4 ps in hold, so boundary paths should still be read with 3 ps
in hand for setup and 2 ps for hold. The lowest flat hold slack at the
boundary is 18.8 ps (shift, FF, r45).

Paths out of a 1.x partition keep up to 2.4 ps of optimism in setup and 0.9 ps in
hold with either views, since the model's clock-to-output arc drives the
top's wire with the slew of a lumped load. When the block is timed on the
corrected views, boundary paths should therefore be read with 3 ps in hand
for setup and 1 ps for hold. With the 1.0 views, hold at the partition inputs
needs 8 ps in hand. The lowest flat hold slack at the boundary is 23.2 ps
(shift, FF, r34), so no boundary path that the model passes fails in flat
timing.

SRAM figures
------------

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x21``) have typical-only
Liberty views and abstract layouts. The constraints derate their cells by
10% either way at every corner, and every timing, power and IR figure that
depends on them is an estimate.

Power and IR drop
-----------------

The static drop limit is 3% of the supply on each rail, shared between the
levels because their drops add: 1% inside a partition and 2% at the top,
each measured by sign-off from the level's own supply pins. The chip's grid
is to deliver the supply at the block's M7 straps.

=================== ======= ============================ =====
level               limit   measured                     run
=================== ======= ============================ =====
``mms_port``        1%      0.31% (2.19 mV)              r25
``mms_port``, 2.0   1%      0.31% (2.17 mV)              r45
``mms_top``         2%      1.88% on VDD (13.2 mV),      r34
                            1.84% on VSS (12.9 mV)
``mms_top``, 2.0    2%      1.88% (13.1 mV)              r45
=================== ======= ============================ =====

The top's analysis takes each partition and SRAM as a load at its supply
pins:

=================== ===== =========== ============================================
load                count power       source
=================== ===== =========== ============================================
``mms_port``        4     22.0 mW     partition sign-off, sustained workload (r13)
``fakeram_256x128`` 8     6 mW        estimate
``fakeram7_64x21``  4     1 mW        estimate
=================== ===== =========== ============================================

The 1.x partition's load is set at the power of run r13. Run r25 gives
21.9 mW under the same workload, 0.1 mW less, so the top's analysis stays on
the safe side.

In 2.0 the top's analysis takes each partition's power from the partition's
own sign-off report, which gives 17.875 mW under the sustained workload
(r45), 71.5 mW for the four. The chip's power and IR budget should take that
figure for each partition. The SRAM estimates are unchanged. Sign-off gives
189.4 mW for the routed 2.0 top (r45), of which 71.5 mW are in the
partitions, 94.2 mW in the SRAMs (42.2 mW of Liberty power and the 52 mW of
estimates) and 23.7 mW in the top's own cells.

Sign-off gives 209.4 mW for the routed top under the sustained workload
(r34), of which 182.2 mW are in the partitions and SRAMs (each partition at
22.0 mW, each SRAM at its Liberty power with the estimate above added) and
27.2 mW in the top's own cells.

Rerunning sign-off
------------------

The configuration of the project's sign-off is in ``signoff/``: one file a
level with its locked limits beside it, and ``signoff/pending`` with the
listed open items. The partition is judged first, because the top takes its
views and checks that the partition's own run judged the same GDS.

========================================= =================================================
command                                   what it does
========================================= =================================================
``make signoff``                          release 2.0: both levels from a clean checkout
                                          to GDS, the whole sign-off of the partition and
                                          then of the top, then the own checks
                                          (``make signoff-1.1`` and ``signoff-1.0`` at
                                          commit d575682 for the earlier releases)
``make handoff``                          the views of both levels of 2.0 in
                                          ``build/lp/handoff`` (``RELEASE=1.1`` at
                                          commit d575682 for 1.1)
``make own-checks``                       layout figures, skew schedule read-back, legal
                                          placement, flat timing, scan shift and reset
                                          simulations
``make flat-timing``                      the hierarchy timed flat, func and shift at SS
                                          and FF
``make model-timing``                     the table above, on the routed results that the
                                          build holds
``signoff run signoff/<level>.toml``      the whole sign-off of one level
``signoff run ... --only GROUPS --out D`` some checks of one level, each such run in a
                                          folder of its own
========================================= =================================================

A whole run of the partition took about 40 minutes on 4 threads (r25) and 24
minutes on 8 (r34), and of the top 65 to 68 minutes on 8 threads (r29, r34,
with ``patience = 5`` for the constraint audit), most of it in DRC. The 2.0
partition's whole run took 36 minutes (r43). ``make
signoff SIGNOFF_JOBS=8`` runs both levels that way. Short excerpts of every whole run are kept in the run record Sign-off
runs.
