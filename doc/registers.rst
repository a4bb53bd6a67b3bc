Registers
=========

Each port has its own register file (``mms_regs``, instances ``u_regs0`` to
``u_regs3``) behind its AXI4-Lite port ``p<N>_axi_``. The AXI4-Lite side and
the configuration registers run on ``cfg_clk``. The counters, the status
register and the copies of the configuration that feed the partition run on
``core_clk``. Both clocks come from the same source (``cfg_clk`` is
``core_clk`` divided by two), so every path between them is a synchronous
path and no value is synchronized.

Register map
------------

Offsets are byte addresses on the 12-bit AXI address. Address bits 1:0 are
ignored, so an unaligned address selects the word that contains it.

============== ============= ======== ============ =================================
offset         name          access   reset        content
============== ============= ======== ============ =================================
0x000          ID            RO       0x4D4D5301   block identifier
0x004          CONTROL       RW       0x00000000   bit 0 ``pre_enable``, bit 1
                                                   ``verify_disable``, other bits
                                                   read 0
0x008          VERIFY_TIME   RW       0x00002FAF   bits 15:0, verify timer in units
                                                   of 1,024 core cycles (12,207,
                                                   about 10 ms), bits 31:16 read 0
0x00C          STATUS        RO       \-           bits 2:0 verification status,
                                                   bit 3 preemption active as the
                                                   merge uses it (the shadow
                                                   flag, which follows the flag
                                                   only while no frame started
                                                   with SMD-S is open), other
                                                   bits read 0
0x100 to 0x13C counters      RO,      0            32-bit event counters, listed
                             write                 below
                             clears
============== ============= ======== ============ =================================

The status codes are those of the verification table in
:doc:`specification` (0 initial, 1 verifying, 2 succeeded, 3 failed,
4 disabled). STATUS shows the partition's ``stat_verify_status`` and
``stat_pre_active``.

Counters
~~~~~~~~

Each counter counts the one-cycle pulses of one event port. The first
thirteen come from the partition and the last three from the reassembly
buffer (``mms_reasm``).

======== ====================== ===========================
offset   counter                event
======== ====================== ===========================
0x100    TX_EXP_FRAMES          ``stat_tx_exp_frame``
0x104    TX_PRE_FRAMES          ``stat_tx_pre_frame``
0x108    TX_FRAGMENTS           ``stat_tx_fragment``
0x10C    TX_HOLDS               ``stat_tx_hold``
0x110    TX_ABORTS              ``stat_tx_abort``
0x114    TX_DISCARDS            ``stat_tx_discard``
0x118    RX_EXP_FRAMES          ``stat_rx_exp_frame``
0x11C    RX_EXP_ERRORS          ``stat_rx_exp_error``
0x120    RX_EXP_OVERFLOWS       ``stat_rx_exp_overflow``
0x124    RX_FRAGMENTS           ``stat_rx_fragment``
0x128    RX_SMD_ERRORS          ``stat_rx_smd_error``
0x12C    RX_ASSEMBLY_ERRORS     ``stat_rx_assembly_error``
0x130    RX_PRE_FCS_ERRORS      ``stat_rx_pre_fcs_error``
0x134    RX_PRE_FRAMES          ``stat_frame`` (reassembly)
0x138    RX_PRE_DROPS           ``stat_drop`` (reassembly)
0x13C    RX_PRE_OVERSIZE        ``stat_oversize`` (reassembly)
======== ====================== ===========================

Counters wrap from 0xFFFFFFFF to 0. An event pulse enters a register at the
counter file's input, so a pulse in core cycle ``c`` is counted at the end of
core cycle ``c+1``. An event port gives at most one pulse per cycle, so a
counter never has two events in one cycle.

Access rules
------------

============================ ============================================ ========
access                       effect                                       response
============================ ============================================ ========
read of a mapped address     the register's value                         OKAY
read of any other address    returns 0                                    SLVERR
write to CONTROL             bits 1:0 written if ``wstrb[0]`` is 1        OKAY
write to VERIFY_TIME         bits 7:0 written if ``wstrb[0]`` is 1, bits  OKAY
                             15:8 if ``wstrb[1]`` is 1
write to ID or STATUS        ignored                                      SLVERR
write to a counter           clears the counter, whatever the data and    OKAY
                             strobes
write to any other address   ignored                                      SLVERR
============================ ============================================ ========

A write to CONTROL or VERIFY_TIME with no strobe set changes nothing and
still returns OKAY. Data bits 31:16 and ``wstrb[3:2]`` select nothing. OKAY
is ``2'b00`` and SLVERR ``2'b10`` on ``bresp`` and ``rresp``.

AXI4-Lite handshake
-------------------

The slave takes at most one write and one read at a time. A read and a
write proceed independently of each other. The write address and the write
data are taken on their own channels, in either order or together, and the
write is carried out once both are in. A new address or data beat is taken
only after the previous write response has been accepted, and a new read
address only after the previous read data has been accepted.

Every AXI input is registered at its pin, and every output comes from a
register. ``bready`` and ``rready`` are the only inputs with logic in front
of their flop, because ``bvalid`` and ``rvalid`` must fall right after their
handshake. A ready is raised only when the input register already shows the
valid, and only for one cycle, so every cycle with a ready high is a
handshake. Edges below are rising edges of ``cfg_clk``, and ``V`` is the
first edge at which the input register takes the valid.

=================================================== ================================
step                                                edge
=================================================== ================================
``awvalid``, ``wvalid`` or ``arvalid`` sampled high ``V``
the matching ready is high                          from ``V+1`` to ``V+2``
handshake                                           ``V+2``
the write is carried out, ``bvalid`` rises          ``W+2``, with ``W`` the later of
                                                    the address and data handshakes
``rvalid`` rises with the read data                 ``A+1``, with ``A`` the read
                                                    address handshake
``bvalid`` or ``rvalid`` falls                      its handshake edge
=================================================== ================================

From the edge ``V`` to the response handshake, with the master's ready held
high, a read takes four cycles and a write five. ``rdata`` and ``rresp`` hold their value until the next read,
and read 0 and OKAY after a configuration reset, as ``bresp`` does.

Counter clear and read timing
-----------------------------

A counter write clears the counter at the edge ``W+2``, the same edge at
which a CONTROL or VERIFY_TIME write takes effect. The clear acts in the
last core cycle before that edge, which is the core cycle with
``cfg_phase`` high. An event counted in that core cycle is counted after the
clear, so the counter then reads 1. Events counted in earlier core cycles
are lost.

A read of a counter or of STATUS returns the value held in the first core
cycle after the read address handshake ``A``. It includes every event
counted up to and including the core cycle that ends at ``A``. CONTROL,
VERIFY_TIME and ID are sampled at ``A+1``, before any write that takes
effect at that edge.

Where requests meet
-------------------

======================================================= ===========================
case                                                    outcome
======================================================= ===========================
read and write of one register accepted in the same     the read returns the old
cfg cycle (``A = W``)                                   value
read accepted one cycle after the write (``A = W+1``)   the old value
read accepted two or more cycles after (``A >= W+2``)   the new value
counter event in the core cycle in which a clear acts   counted after the clear
                                                        (the counter reads 1)
counter read against a counting event                   events counted up to the
                                                        core cycle ending at ``A``
                                                        are included
write address and write data in either order            the write waits for both
read and write at the same time                         both proceed, as above
======================================================= ===========================

These rules hold for counters as for CONTROL and VERIFY_TIME.

Configuration to the partition
------------------------------

CONTROL and VERIFY_TIME reach the partition (``cfg_pre_enable``,
``cfg_verify_disable``, ``cfg_verify_time``) through a copy on
``core_clk``. The copy follows one core cycle after the ``cfg_clk`` edge at
which the register changes.

Resets
------

Configuration reset (``cfg_rst_n``) alone
   CONTROL and VERIFY_TIME return to their reset values, and the core-side
   copies follow them. Counters keep counting. While the reset lasts, every
   ready and ``bvalid`` and ``rvalid`` are 0 and nothing is accepted. A
   transaction that has no response yet when the reset takes effect is
   dropped without one. The AXI outputs are 0 by the sixth ``core_clk``
   edge after the pin falls.

   ``cfg_clk`` and ``cfg_phase`` keep running during this reset, so the cfg
   flops take the reset on every ``cfg_clk`` edge while it lasts. When the
   reset ends, the divider stops for one core cycle and restarts in a fixed
   phase: ``cfg_clk`` keeps its rhythm up to the fifth ``core_clk`` edge that
   sees the pin high (its last rise there is on the fourth or the fifth),
   does not rise on the sixth and seventh, and rises again on the eighth and
   every second edge after it. ``cfg_phase`` is 0 in the core cycles that
   end on the sixth and seventh. The AXI4-Lite port leaves reset on the
   sixteenth core edge that sees the pin high (the fifth ``cfg_clk`` edge
   after the restart); until then the core side holds the cfg flops in
   reset, after the last edge at which the ``cfg_clk`` synchronizer can
   release. A valid that is already waiting gets its ready from that edge.

Core reset (``core_rst_n``) alone
   Counters and their event registers are 0 while the reset lasts, and
   events are not counted. The core-side copies of the configuration return
   to their reset values and take the register values again at the first
   core edge after the reset ends. CONTROL and VERIFY_TIME keep their
   values. ``cfg_clk`` and ``cfg_phase`` keep running, and the AXI4-Lite port
   keeps working. Counters read 0 and clears are answered OKAY.

Power-up
   The divider runs from the third core edge of a configuration reset at
   the latest, whatever state the flops start in, and the core side holds
   the cfg flops in reset from the fourth. The AXI outputs are therefore 0
   by the sixth core edge of the reset, as after any other fall of the pin.
   ``cfg_phase`` marks the rising edges of ``cfg_clk`` from the core cycle
   that ends on the fifth core edge of the power-up reset.
   An earlier divider stopped ``cfg_clk`` during the reset; from some
   power-up states it stopped before any edge, and the AXI outputs kept
   their power-up values until the first enabled edge after the reset (see
   :doc:`verification`, Power-up of the configuration clock).

Simulation
----------

``cfg_clk`` is made by a flop, so in RTL and zero-delay gate simulation it
rises one delta after ``core_clk``. A master that is clocked by ``core_clk``
must therefore change the AXI inputs after the edge (for example with a
1 ps delay), or the slave takes the new values at the same edge. Inside the
block no ``cfg_clk`` flop samples a ``core_clk`` flop that changes at a
``cfg_clk`` edge, so simulation and hardware agree.
