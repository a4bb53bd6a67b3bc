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

Flat timing (``make flat-timing``) measures every tree from the top's clock
port to the sinks inside the partitions, at SS with the derates of the
constraints. ``core_clk`` is held to 600 ps of insertion and 100 ps of spread
across the hierarchy. Each ``p<N>_rx_clk`` and ``p<N>_tx_clk`` is held to
350 ps of insertion and 80 ps of spread over its own sinks, which all lie in
one partition. Insertion is the latest late arrival, and the spread runs from
the earliest early to the latest late arrival. Top run r23 on partition run
r13 gave the same figures for all four ports to within 0.2 ps:

========== ===== =================== ================ =================== ================
clock      sinks insertion SS (ps)   spread SS (ps)   insertion FF (ps)   spread FF (ps)
========== ===== =================== ================ =================== ================
rx_clk      1055 172.8               35.2             104.1               23.3
tx_clk       178 91.0                17.5             55.5                10.6
========== ===== =================== ================ =================== ================

Shift mode gives the same arrivals, since both modes use the same trees.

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
buffer      the cells from the tap to the sink, joined by ``+``, or ``none``
reason      why the sink has an offset
=========== ==============================================================

The flow applies it in two steps (``flow/scripts/skew_schedule.tcl``):

#. Ahead of the tree every listed pin is taken off its clock net, so that the
   tree builder neither balances it nor builds a macro tree for it.
#. After the tree, and ahead of timing repair, each pin goes on the net that
   many buffer levels above the leaf nearest to it, through its own buffers
   where the row names them. An SRAM clock pin (25 fF) loads a net like some
   fifty flops, so each SRAM has its own buffers beside it and the tap sees
   only the first one's input.

The delay of one level of the tree differs from branch to branch (25 to
45 ps at SS), so a fixed number of levels gave offsets anywhere from 25 to
134 ps from one run to the next, and the SRAMs that came out below about
20 ps at FF took hold buffers. With ``tap_levels`` set to ``nearest`` the flow
tries each level from the leaf up, times it, and keeps the one whose offset
comes nearest the row's without passing 120 ps.

On the shorter outline (runs r26 and r27) whole levels were too coarse. All
twelve SRAMs hang below one net of the fourth level, whose driver stands in
the west half of the band, so the SRAMs of column 3 came 38 to 66 ps early at
that net and 121 to 149 ps at the one above it, with nothing in between.
Four of them took 1 to 34 hold buffers each. The SRAM rows therefore name a
chain of three BUFx2 ahead of the BUFx8, and the flow tries every level with
every entry point into the chain. Each leading BUFx2 takes about 18 ps off the
offset, and those ahead of the chosen entry are removed. The rows aim at
100 ps for the banks and 105 ps for the descriptor stores, since the routed
offsets came up to 20 ps below the estimates of the tree step, and the
inputs need about 45 ps of offset at FF to meet their 50 ps of hold without
buffers. In run r28 the SRAMs came 95.6 to 107.2 ps early at SS and 43.6 to
54.3 ps at FF, with setup at their pins +67 ps or more, hold at FF +35.8 ps
or more, and no hold buffer in any cone that feeds them, while their read
data gain the same time towards the registers that take them.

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

Loop paths
----------

Some registers feed their own next value, and their loop must close in one
core cycle:

- The state of each running CRC (``mms_crc32``) folds one 16-byte word into
  itself every cycle. The partition holds four of them, two in the receive
  alignment (``u_rx_align.u_crc_pre``, ``u_rx_align.u_crc_exp``) and two in the
  transmit merge (``u_tx_merge.u_exp_crc``, ``u_tx_merge.u_pre_crc``). The top
  has none.
- The cut decision of the transmit merge (``cut_q``) is formed from the words
  sent of the open fragment (``sent_q``), the bytes left in the preemptable
  queue (``pre_pos_valid_q``, ``pre_pos_end_q``, ``pre_pos_bytes_q``), the
  express request (``exp_pos_valid_q``, ``exp_pos_start_q``) and the hold
  (``active_q``). Each of these takes its next value from its present one (a
  count, a queue that shifts, a flag that holds), and the cut changes which
  word is issued next and so how they move.

``make loop-paths`` times the partition's routed netlist and SPEF in
functional mode, setup at SS and hold at FF, each corner in a session of its
own. For every register above it reports the worst path from any of its bits
back to one of its bits, with scan inputs left out. The clock columns give
the clock network delay from the partition's ``core_clk`` pin at launch and
at capture, and the common-path credit. Partition run r13 gave:

.. list-table::
   :header-rows: 1

   * - register
     - setup path
     - setup slack SS (ps)
     - launch / capture / credit SS (ps)
     - hold path
     - hold slack FF (ps)
     - launch / capture / credit FF (ps)
   * - u_rx_align.u_crc_pre.state_q
     - state_q[30] to state_q[3]
     - 93.5
     - 252.5 / 216.5 / 35.4
     - state_q[6] to state_q[6]
     - 67.0
     - 130.4 / 150.8 / -20.4
   * - u_rx_align.u_crc_exp.state_q
     - state_q[30] to state_q[23]
     - 90.6
     - 251.9 / 217.9 / 14.8
     - state_q[19] to state_q[19]
     - 47.4
     - 132.8 / 152.7 / -20.0
   * - u_tx_merge.u_exp_crc.state_q
     - state_q[19] to state_q[10]
     - 86.0
     - 252.8 / 216.7 / 17.1
     - state_q[31] to state_q[31]
     - 67.0
     - 134.8 / 155.8 / -21.0
   * - u_tx_merge.u_pre_crc.state_q
     - state_q[14] to state_q[11]
     - 46.0
     - 252.5 / 216.9 / 35.8
     - state_q[27] to state_q[27]
     - 58.2
     - 133.6 / 154.5 / -20.9
   * - u_tx_merge.cut_q
     - cut_q to cut_q
     - 239.2
     - 253.3 / 216.5 / 36.8
     - cut_q to cut_q
     - 66.0
     - 133.5 / 154.5 / -20.9
   * - u_tx_merge.sent_q
     - sent_q[0] to sent_q[2]
     - 373.2
     - 251.7 / 217.0 / 17.1
     - sent_q[1] to sent_q[1]
     - 55.5
     - 134.1 / 155.2 / -21.1
   * - u_tx_merge.pre_pos_valid_q
     - pre_pos_valid_q[1] to pre_pos_valid_q[1]
     - 173.6
     - 253.5 / 216.6 / 36.8
     - pre_pos_valid_q[3] to pre_pos_valid_q[2]
     - 63.5
     - 133.9 / 154.9 / -20.7
   * - u_tx_merge.pre_pos_end_q
     - pre_pos_end_q[3] to pre_pos_end_q[1]
     - 142.5
     - 251.4 / 216.8 / 27.7
     - pre_pos_end_q[1] to pre_pos_end_q[1]
     - 52.6
     - 133.9 / 155.0 / -21.0
   * - u_tx_merge.pre_pos_bytes_q
     - pre_pos_bytes_q[0][4] to pre_pos_bytes_q[0][2]
     - 155.4
     - 253.7 / 215.0 / 17.1
     - pre_pos_bytes_q[3][4] to pre_pos_bytes_q[2][4]
     - 34.8
     - 132.4 / 154.9 / -10.3
   * - u_tx_merge.exp_pos_valid_q
     - exp_pos_valid_q[3] to exp_pos_valid_q[0]
     - 243.9
     - 254.1 / 216.6 / 22.7
     - exp_pos_valid_q[1] to exp_pos_valid_q[0]
     - 52.0
     - 134.1 / 155.6 / -13.4
   * - u_tx_merge.exp_pos_start_q
     - exp_pos_start_q[0] to exp_pos_start_q[1]
     - 251.4
     - 253.1 / 215.7 / 27.9
     - exp_pos_start_q[3] to exp_pos_start_q[3]
     - 50.3
     - 134.3 / 155.2 / -20.9
   * - u_tx_merge.active_q
     - active_q to active_q
     - 523.0
     - 253.7 / 216.8 / 37.0
     - active_q to active_q
     - 66.8
     - 134.2 / 155.3 / -21.1

We put no scheduled offset on these registers, as finding R8 of the first
review in the design review says. An offset moves the clock of the whole
register, so launch and capture of its loop path move together and the loop
gains nothing, while the offset still adds insertion and takes hold margin
from the paths that the register launches. The table shows that the loops
close without one. Launch and capture differ by the derates and, where the
path runs between two bits, by up to 22 ps between their leaves. The
common-path credit returns the derates on the shared part of the tree (at SS
on the receive CRC, 252.5 ps at launch and 216.5 ps at capture against a
credit of 35.4 ps). The tightest loop is the preemptable transmit CRC with
46.0 ps of setup slack, and the tightest hold is 34.8 ps on the preemptable
byte counts.

The same target lists, for each level, the registers off these loops whose
setup would gain from an early clock, with the hold slack of the paths they
launch (``offset_candidates.csv`` beside the reports). It changes no row of
the skew schedule.
