Clock trees and skew schedule
=============================

Each level builds its own trees after placement. The partition builds
``core_clk``, ``rx_clk`` and ``tx_clk`` below its pins. The top builds the
trunk of ``core_clk`` to the four partition pins, the tree of its own
``core_clk`` registers and the ``cfg_clk`` tree below the divider's clock
select. ``p<N>_rx_clk`` and ``p<N>_tx_clk`` have no top registers: their pins
lie under the partition pins that they drive, and the top adds only that
short wire.

Trees
-----

Both levels use the same settings (``flow/<level>/config.mk``, stage CLOCK
TREE):

- LVT buffers BUFx4, BUFx8 and BUFx12f, with BUFx16f at the root, so that the
  trees are fast and need few levels.
- Clock wires are estimated on M5 (19 ohm/um) rather than at the platform's
  51 ohm/um, which would overbuild the tree.
- A skew bound of 60 ps, which keeps 20 ps of the 80 ps domain budget for
  routing.
- The flow's own repair after the tree is off. Our hook reads the constraints
  again once the tree stands, so that port budgets count from the mean clock
  arrival, and repairs setup at SS and hold at FF with 10 ps in hand.

The partition's timing views give the clock tree delay from its ``core_clk``
pin to its registers (``max_clock_tree_path``, about 240 to 277 ps at SS).
The tree builder takes this into account, so the partition pins are reached
that much earlier than the top's registers. Flat timing measures where the
partition's registers land against the top's.

Skew schedule
-------------

The schedule is ``constraints/skew_schedule.csv``, a hand-off file. Each row
names one sink with an intended offset, that is how much earlier than the
registers around it its clock arrives at SS.

=========== ==============================================================
column      meaning
=========== ==============================================================
level       ``mms_port`` or ``mms_top``
sink        instance
pin         its clock pin
clock       the clock it belongs to
kind        ``data``, or ``clock path`` for a cell of a generated clock's source
offset_ps   intended offset at SS, early, in ps
tap_levels  buffer levels above the nearest leaf of the tree, ``root``, or
            ``nearest`` for the level whose offset comes nearest the row's
buffer      the cell that drives the sink from its tap, or ``none``
reason      why the sink has an offset
=========== ==============================================================

The flow applies it in two steps (``flow/scripts/skew_schedule.tcl``):

#. Ahead of the tree every listed pin is taken off its clock net, so that the
   tree builder neither balances it nor builds a macro tree for it.
#. After the tree, and ahead of timing repair, each pin goes on the net that
   many buffer levels above the leaf nearest to it, through its own buffer
   where the row names one. An SRAM clock pin (25 fF) loads a net like some
   fifty flops, so each SRAM has its own buffer beside it and the tap sees
   only that buffer's input.

The delay of one level of the tree differs from branch to branch (25 to
45 ps at SS), so a fixed number of levels gave offsets anywhere from 25 to
134 ps from one run to the next, and the SRAMs that came out below about
20 ps at FF took hold buffers. With ``tap_levels`` set to ``nearest`` the flow
tries each level from the leaf up, times it, and keeps the one whose offset
comes nearest the row's without passing 120 ps. The rows aim at 75 ps for the
banks and 90 ps for the descriptor stores, whose launching registers stand
right beside them. In run r23 this chose three levels for every SRAM, which
came 51 to 69 ps early at SS and 24 to 35 ps at FF. Their inputs need 50 ps of
hold at every corner, and the early clock gives it without a single hold
buffer in the cones that feed them, while their read data gain the same time
towards the registers that take them.

Two rows are parts of the ``cfg_clk`` clock path rather than data sinks. The
divider flop takes its clock at the root of the tree, because its
clock-to-output, the inverter and the clock select come ahead of the
``cfg_clk`` tree. Without that, ``cfg_clk`` reached its registers about
300 ps after the ``core_clk`` registers and every crossing between the two
missed by up to 180 ps. The clock select's ``core_clk`` input, which only
scan shift uses, is hung four levels above its leaf so that ``cfg_clk`` in
shift lands near the ``core_clk`` registers. The divider's offset (394 ps at SS in run r23) is the
delay of the generated clock's own source and is far above the 120 ps that
bounds a scheduled offset. It is listed with the others so that the
read-back shows it, and the 120 ps bound is not applied to these two rows.
The divider flop is left out of the scan chains, since in test mode the
clock select bypasses it.

Read-back
---------

``make mms_top-schedule`` (and ``mms_port-schedule``) times the routed
database once at SS and once at FF, each corner in a session of its own,
and ``scripts/check_skew_schedule.py`` holds every row to the table:

- The realized offset at SS is the mean clock arrival of the registers that
  launch into the sink or capture from it, less the sink's own arrival. For
  the two rows of the clock path the reference is every register of
  ``core_clk`` at the level.
- It must lie within 35 ps of the table, since a tap gives whole levels of
  the tree, and between 0 and 120 ps for a data sink.
- No hold buffer may stand in the cones that feed a data sink.
- Setup slack at SS and hold slack at FF on the sink's data pins must not be
  negative.

The report also gives each level's hold-buffer area.
