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
  trees are fast and need few levels. The 2.0 partition leaves the root cell
  to the tree builder (see Gated branches).
- Clock wires are estimated on M5 (19 ohm/um) rather than at the platform's
  51 ohm/um, which would overbuild the tree.
- A skew bound of 60 ps, which keeps 20 ps of the 80 ps domain budget for
  routing.
- The flow's own repair after the tree is off. Our hook reads the constraints
  again once the tree stands, so that port budgets count from the mean clock
  arrival, and repairs setup at SS and hold at FF with 10 ps in hand.

The partition's timing views give the clock tree delay from its ``core_clk``
pin to its registers (``max_clock_tree_path``, about 237 to 294 ps at SS).
The tree builder takes this into account, so the partition pins are reached
that much earlier than the top's registers. Flat timing measures where the
partition's registers land against the top's. On the 54% partition (run r28)
they landed up to 31 ps ahead of the top's latest registers and the core
spread came to 100.3 ps, so each partition's ``core_clk`` pin was fed through
one BUFx4 after the tree (``PARTITION_CLOCK_DELAY`` in the top's settings),
and run r29 gave 82.5 ps. Once the SRAM taps stopped loading the top's trunk
(below), the top's registers were the early side: 304.6 to 377.3 ps at SS
against the partitions' 326.6 to 410.6 ps behind the BUFx4 (run r32, spread
106 ps). The setting is now empty and the pins take the tree's leaves: run
r33 gave the top's registers 307.7 to 381.1 ps and a spread of 80.4 ps
across the hierarchy.

Flat timing (``make flat-timing``) measures every tree from the top's clock
port to the sinks inside the partitions, at SS with the derates of the
constraints. ``core_clk`` is held to 600 ps of insertion and 100 ps of spread
across the hierarchy. Each ``p<N>_rx_clk`` and ``p<N>_tx_clk`` is held to
350 ps of insertion and 80 ps of spread over its own sinks, which all lie in
one partition. Insertion is the latest late arrival, and the spread runs from
the earliest early to the latest late arrival. Top run r33 on partition run
r25 gave these figures, the same for all four ports to within 0.2 ps:

============ ====== ================= ============== ================= ==============
clock        sinks  insertion SS (ps) spread SS (ps) insertion FF (ps) spread FF (ps)
============ ====== ================= ============== ================= ==============
``core_clk`` 41,687 383.3             80.4           240.6             55.6
rx_clk        1,055 173.1             34.7           103.3             22.4
tx_clk          178 93.3              16.4           56.6              10.0
============ ====== ================= ============== ================= ==============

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
comes nearest the row's without passing it.

On the shorter outline (runs r26 and r27) whole levels were too coarse. All
twelve SRAMs hang below one net of the fourth level, whose driver stands in
the west half of the band, so the SRAMs of column 3 came 38 to 66 ps early at
that net and 121 to 149 ps at the one above it, with nothing in between.
Four of them took 1 to 34 hold buffers each. The SRAM rows therefore name a
chain of three BUFx2 ahead of the BUFx8, and the flow tries every level with
every entry point into the chain. Each leading BUFx2 takes about 18 ps off the
offset, and those ahead of the chosen entry are removed.

A tap also loads its net, which the tree builder balanced without it. In run
r31 the search hung nine SRAM chains on one trunk net that spans the die; its
routed wire grew to 360 um and the branch at its far end came 35 to 45 ps
late, so that the core spread reached 110.1 ps, and one SRAM landed 55 ps
short of its estimated offset (run record of r32 and r33). Two rules now
hold for every tap:

- the chain's entry buffer stands at the tap net's pin nearest the SRAM and
  drives the wire to the rest of the chain, so that the net sees one buffer
  input and a short stub;
- a tap counts only if the net's delay from its driver's input to each load
  that the tree put on it grows by at most ``SKEW_SCHEDULE_TAP_LOAD_PS``
  (3 ps) over all the taps on that net;
- the chain's last buffer, the BUFx8, is never the entry and stays beside
  the SRAM;
- the estimated offset is at most the row's.

Run r44 added the last two. Entered at its BUFx8 alone, one chain drove
136 um of wire from the tap and came out at 168.1 ps against an estimate of
98.3 ps, and the routed offsets of the other chains came out 8 ps below to
21 ps above their estimates, so an estimate at or below the row leaves the
20 ps up to the 120 ps bound for that error.

In run r33 no tap net grew by more than 2.6 ps. The rows aim at
100 ps for the banks and 105 ps for the descriptor stores, since the routed
offsets came up to 20 ps below the estimates of the tree step, and the
inputs need about 45 ps of offset at FF to meet their 50 ps of hold without
buffers. In run r33 the SRAMs came 93.3 to 119.6 ps early at SS and 46.3 to
60.0 ps at FF, with setup at their pins +96.4 ps or more, hold at FF +40.3 ps
or more, and no hold buffer in any cone that feeds them, while their read
data gain the same time towards the registers that take them.

Two rows are parts of the ``cfg_clk`` clock path rather than data sinks. The
divider flop takes its clock at the root of the tree, because its
clock-to-output, the inverter and the clock select come ahead of the
``cfg_clk`` tree. Without that, ``cfg_clk`` reached its registers about
300 ps after the ``core_clk`` registers and every crossing between the two
missed by up to 180 ps. The clock select's ``core_clk`` input, which only
scan shift uses, is hung six levels above its leaf so that ``cfg_clk`` in
shift lands near the ``core_clk`` registers. At four levels (run r28) it came
182 ps early, ``cfg_clk`` reached the register files 77 ps after
``core_clk`` at FF in shift, and 29 crossings from ``core_data_q`` into
``r_data_q`` missed hold by up to 9.3 ps. Six levels gave 256.1 ps in run
r33. The divider's offset (385.9 ps at SS in run r33) is the delay of the
generated clock's own source and is far above the 120 ps that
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

Gated branches
--------------

In release 2.0 synthesis puts clock gates (``clockgate$_N``, ICGx1, at least
eight bits a gate) in front of the banks that ``flow/<level>/clock_gates.txt``
names, beside the RTL's own gates (``*.u_icg``). With its weight on power it
puts each bank behind few gates: 37 gates for 2,340 bits in the partition
and 16 for 1,580 bits at the top. The tree builder balances each gated
branch against the free registers of its domain, and the gates are cells of
the tree, not sinks.

Every gated net gets a tree of its own below its gate, built and balanced
like a clock root. The partition's tree therefore has no fixed root cell in
2.0 (``flow/mms_port/lp.mk`` gives the tree builder the buffer list alone).
With the BUFx16f of the 1.x settings as root cell, the builder put one
behind each of 174 gates of the first trial, each driving eight flops, and
the clock buffers cost more than the gates saved (runs r41 and r42).

Run r45 gave these branches at SS, earliest and latest against the earliest
and latest free register of the domain:

======== ============ ======================== ====== ========= ================ ======== ======
level    domain       gates                    bits   free (ps) window (ps)      earliest latest
======== ============ ======================== ====== ========= ================ ======== ======
mms_port ``core_clk`` 54 (37 inferred, 17 RTL) 4,660  193.2 to  162.0 to 273.2   -2.0     +7.4
                                                      242.0
mms_port ``rx_clk``   6 (RTL, receive FIFO)    876    127.1 to  76.6 to 207.1    -1.2     -0.4
                                                      156.6
mms_top  ``core_clk`` 16 (inferred)            1,580  298.6 to  287.3 to 378.6   +5.8     +3.7
                                                      367.3
======== ============ ======================== ====== ========= ================ ======== ======

At FF the partition's branches lie -5.2 to +5.7 ps (core) and -3.2 to
-2.3 ps (rx) from the free registers, and the top's -0.5 to -4.2 ps. The
worst ``ENA`` setup slack at SS is 111.4 ps in the partition and 156.9 ps at
the top, and the worst ``ENA`` hold slack at FF 85.8 and 117.7 ps (r45).
``tx_clk`` and ``cfg_clk`` have no gate.

``make mms_port-gates`` (and ``mms_top-gates``) times the routed database
once at SS and once at FF, each corner in a session of its own
(``flow/scripts/gate_branches.tcl``). For every gate it reports the domain,
the registers and banks behind it, the arrival at its ``CLK`` pin and the
earliest and latest arrival at its registers, and the slack of the Liberty
check at ``ENA``. The free registers of each domain are reported as one row.
``scripts/check_gate_branches.py`` fails when:

- a gate that the register list of synthesis names has no line, or has a
  different number of registers behind it, or a line cannot be read,
- the setup slack at ``ENA`` at SS or the hold slack at FF is negative, or
  ``ENA`` has no check,
- a branch arrives outside the window that keeps its skew against every free
  register of the domain within the 80 ps budget (from the latest free
  arrival less 80 ps to the earliest free arrival plus 80 ps).

The layout figures also give, per domain, the number of gates and the
earliest and latest gated branch against the free registers
(``clock.<domain>.gated_early_ps`` and ``gated_late_ps``).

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
at capture, and the common-path credit. Partition run r25 gave:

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
     - state_q[9] to state_q[12]
     - 90.7
     - 240.5 / 206.3 / 19.4
     - state_q[13] to state_q[13]
     - 59.6
     - 126.5 / 146.2 / -19.6
   * - u_rx_align.u_crc_exp.state_q
     - state_q[25] to state_q[15]
     - 62.7
     - 241.8 / 205.5 / 25.6
     - state_q[19] to state_q[19]
     - 36.0
     - 126.3 / 146.0 / -19.6
   * - u_tx_merge.u_exp_crc.state_q
     - state_q[30] to state_q[3]
     - 91.6
     - 241.7 / 207.7 / 26.0
     - state_q[31] to state_q[31]
     - 67.7
     - 126.5 / 146.0 / -19.5
   * - u_tx_merge.u_pre_crc.state_q
     - state_q[6] to state_q[21]
     - 59.6
     - 243.1 / 207.2 / 19.2
     - state_q[8] to state_q[8]
     - 56.9
     - 126.1 / 145.6 / -19.4
   * - u_tx_merge.cut_q
     - cut_q to cut_q
     - 227.0
     - 242.0 / 207.1 / 34.9
     - cut_q to cut_q
     - 70.8
     - 127.0 / 146.8 / -19.8
   * - u_tx_merge.sent_q
     - sent_q[0] to sent_q[1]
     - 391.8
     - 248.6 / 213.7 / 34.9
     - sent_q[1] to sent_q[1]
     - 56.6
     - 133.4 / 154.0 / -20.6
   * - u_tx_merge.pre_pos_valid_q
     - pre_pos_valid_q[3] to pre_pos_valid_q[0]
     - 182.7
     - 248.8 / 214.2 / 26.5
     - pre_pos_valid_q[4] to pre_pos_valid_q[3]
     - 39.3
     - 126.5 / 154.0 / -6.3
   * - u_tx_merge.pre_pos_end_q
     - pre_pos_end_q[3] to pre_pos_end_q[1]
     - 117.0
     - 243.1 / 214.1 / 10.5
     - pre_pos_end_q[3] to pre_pos_end_q[2]
     - 52.2
     - 127.0 / 154.1 / -6.3
   * - u_tx_merge.pre_pos_bytes_q
     - pre_pos_bytes_q[0][4] to pre_pos_bytes_q[0][1]
     - 123.4
     - 248.3 / 213.2 / 35.2
     - pre_pos_bytes_q[3][4] to pre_pos_bytes_q[2][4]
     - 28.2
     - 127.0 / 154.2 / -6.3
   * - u_tx_merge.exp_pos_valid_q
     - exp_pos_valid_q[3] to exp_pos_valid_q[0]
     - 265.3
     - 241.7 / 205.5 / 26.2
     - exp_pos_valid_q[3] to exp_pos_valid_q[3]
     - 51.8
     - 126.5 / 146.4 / -19.8
   * - u_tx_merge.exp_pos_start_q
     - exp_pos_start_q[0] to exp_pos_start_q[0]
     - 245.1
     - 240.0 / 205.2 / 34.8
     - exp_pos_start_q[3] to exp_pos_start_q[3]
     - 48.6
     - 126.3 / 146.1 / -19.8
   * - u_tx_merge.active_q
     - active_q to active_q
     - 543.5
     - 241.3 / 206.2 / 35.1
     - active_q to active_q
     - 57.2
     - 126.4 / 146.2 / -19.8

We put no scheduled offset on these registers, as finding R8 of the first
review in the design review says. An offset moves the clock of the whole
register, so launch and capture of its loop path move together and the loop
gains nothing, while the offset still adds insertion and takes hold margin
from the paths that the register launches. The table shows that the loops
close without one. Launch and capture differ by the derates and, where the
path runs between two bits, by up to 22 ps between their leaves. The
common-path credit returns the derates on the shared part of the tree (at SS
on the preemptable receive CRC, 240.5 ps at launch and 206.3 ps at capture
against a credit of 19.4 ps). The tightest loop is the preemptable transmit
CRC with 59.6 ps of setup slack, and the tightest hold is 28.2 ps on the
preemptable byte counts.

The same target lists, for each level, the registers off these loops whose
setup would gain from an early clock, with the hold slack of the paths they
launch (``offset_candidates.csv`` beside the reports). It changes no row of
the skew schedule.
