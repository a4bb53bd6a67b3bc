Constraints
===========

Each level has one constraint file per mode in ``constraints/``: ``func`` for
normal operation and ``shift`` for scan shift. The same files serve synthesis,
layout and sign-off. Times are in ps and loads in fF, as the ASAP7 libraries
give them. Port budgets are written through the sign-off helper
``at_mean_arrival``, so they count from the mean clock arrival at the
registers once the clock tree is built.

Clocks
------

=========================== ============== ========================= ====== ========== =========
clock                       level          source                    period setup unc. hold unc.
=========================== ============== ========================= ====== ========== =========
``core_clk``                both           port                      800    24         8
``cfg_clk``                 top            ``u_clk_div.u_clk_mux/Y`` 1600   48         8
``rx_clk``, ``p<N>_rx_clk`` partition, top port                      1280   38.4       8
``tx_clk``, ``p<N>_tx_clk`` partition, top port                      1280   38.4       8
=========================== ============== ========================= ====== ========== =========

``cfg_clk`` is a generated clock, core_clk divided by two, on the output of
the divider's clock select cell. The receive and transmit clocks are
asynchronous to the core clock and to each other. Every exception between
them is a bounded crossing (below), never a clock group.

In ``shift`` every clock port carries the 100 MHz scan clock (10000 ps) under
its own name, with 300 ps of setup and 8 ps of hold uncertainty, and
``cfg_clk`` follows ``core_clk`` (divide by 1). ``test_mode`` and ``scan_en``
are 1 by case analysis in ``shift`` and 0 in ``func``. The layout flow sets
``SCAN_EN_FREE``, which leaves ``scan_en`` free in ``func``, so that hold
repair also sees the stitched shift paths. No mode of sign-off times
``scan_en`` itself. Both modes carry 5%
early and late derates on cells and nets. At the top the SRAM views are
typical only, so the SRAMs take 10% instead.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
5 fF.

Top budgets
-----------

The top's budgets are those of the specification. Minimum delays are 0
throughout.

========================================= ===== ===== ======
interface                                 clock input output
========================================= ===== ===== ======
``p<N>_pcs_rx_*``                         rx    576
``p<N>_pcs_tx_*``                         tx          640
streams, ``p<N>_hold_req``, ``cfg_phase`` core  320   360
``p<N>_axi_*``                            cfg   880   880
========================================= ===== ===== ======

Partition budgets
-----------------

The partition's pins sit inside the top, so its budgets are the top's plus
what the top spends between its own pin and the partition's edge. Every
partition port is registered at the partition edge. At the top every port but
``tx_exp_*``, ``tx_pre_*`` and ``hold_req`` is registered next to its pin.

Ports that pass the top unregistered take the top budget plus a wire
allowance:

- South edge (PCS). The partitions sit on the south edge with their PCS pins
  facing it, so the path is the top's port buffer and a few microns of wire.
  We allow 40 ps.
- North edge (transmit streams, hold request, ready outputs). The path
  crosses the reassembly band, whose 256x128 SRAMs are 84 um tall, and the
  top strip, about 120 um in all. We assume a repeated wire of about 0.8 ps
  per micron at the slow corner plus the port buffer, and allow 120 ps.

Ports that talk to a top register (receive streams, ``rx_frag_*``, ``cfg_*``
and ``stat_*``) share the core cycle with the top. The top's share is its
register's clock-to-output or setup time (about 50 ps), the same 120 ps of
wire for a register in the top strip, and 100 ps for the core skew allowed
across the hierarchy. We round that up to 300 ps each way.

============================================= ===== ======== ========= ====== ====
partition ports                               clock top      allowance budget left
============================================= ===== ======== ========= ====== ====
``pcs_rx_*`` (in)                             rx    576      40        616    626
``pcs_tx_*`` (out)                            tx    640      40        680    562
``tx_exp_*``, ``tx_pre_*``, ``hold_req`` (in) core  320      120       440    336
``tx_exp_ready``, ``tx_pre_ready`` (out)      core  360      120       480    296
``rx_exp_*``, ``rx_frag_*``, ``stat_*`` (out) core  register           300    476
``rx_exp_ready``, ``cfg_*`` (in)              core  register           300    476
============================================= ===== ======== ========= ====== ====

All figures are in ps. The last column is what the partition keeps for its
own side after setup uncertainty. These budgets are the partition's port
limits in ``signoff/mms_port.toml``. The partition's scan ports take 300 ps
in ``func``, where they are idle, so that its timing views keep the scan arcs
that the top's ``shift`` mode needs. At the top the scan ports are timed in
``shift`` only. In ``func`` the scan inputs are held at 0 by case analysis,
and each scan output has a zero delay on the clock of its chain and a false
path, since nothing reads it outside shift. In ``shift`` every port of either
level takes 3000 ps, 30% of the scan period.

Crossings and resets
--------------------

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency`` and
has its hold check removed by ``set_false_path -hold``, each with its reason
beside it in the constraint file. Bounds in ps:

============================================================= ==== =====
path                                                          func shift
============================================================= ==== =====
Gray pointers of both FIFOs into the first synchronizer stage 800  10000
transmit abort toggle into the first synchronizer stage       800  10000
receive FIFO words, read on core_clk                          800  10000
transmit FIFO words, read on tx_clk                           800  10000
resets into core synchronizers                                800  10000
resets into receive and transmit synchronizers                1280 10000
``cfg_rst_n`` into the cfg_clk synchronizer (top)             1600 10000
resets into the partitions' pins (top)                        400  2000
============================================================= ==== =====

A pointer bound is the shorter of the two periods, because the code changes
one bit per step and its bits must not arrive a cycle apart. The abort toggle
changes at most once a frame and takes the same bound. A FIFO word is
written at least two destination edges before the synchronized write pointer
shows it, so one core period is a safe bound on its read path as well. In
``shift`` the synchronizer stages are off the scan chains, and the paths into
them are bounded by the scan period only. The FIFO words are bounded there
too: every scan flop takes its scan input in ``shift``, so no word is ever
captured, and without the bound their hold check at FF failed by 40 ps
against the later core tree (run r06). The reset ports carry no input
delay: assertion is asynchronous, and each synchronizer retimes the release.

A partition reset pin leads only to reset synchronizers. The partition's
timing views are written with those paths cut, so the pin has no check in
them, and the top bounds the way to the pin with its own maximum delay and
a false hold path. The partition's own constraints bound the way on from the
pin.

Layout-only constraints
-----------------------

Layout reads one more file per level after the mode's constraints, once the
clock tree stands (``LAYOUT_SDC``). Sign-off does not read them: they only
make repair do more than the sign-off constraints ask.

- ``mms_port_layout.sdc`` holds the PCS receive inputs from the clock edge
  at the partition's ``rx_clk`` pin with a minimum delay of -40 ps. The top
  times these inputs from its own port, and the partition's receive tree
  (about 160 ps) and the top's way to the pin come after that edge, so the
  top saw hold misses of up to 46 ps and filled the rows under the
  partitions with hold buffers (run r10). The delay is now built inside the
  partition. The file also holds every partition output to 100 ps of slew at
  the pin, since the top found up to 450 ps at pins driven from the far end
  of the partition (run r12).
- ``mms_top_layout.sdc`` gives the top's scan inputs the minimum delay that
  ``shift`` gives them. Functional mode holds them at 0, so layout never
  repaired hold at the first flop of each chain, and flat timing found them
  43 ps short in ``shift`` at FF (run r11).

Repair also lifts the case analysis on ``test_mode`` for one slew and load
repair after the tree (``REPAIR_CONSTANT_PORTS``), because a constant net
has no transition in timing and its drivers were left at up to 406 ps of
slew (run r12).
