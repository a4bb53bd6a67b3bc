Integration notes
=================

The block is one hard macro, ``mms_top``, with four port partitions inside.
These notes cover what the chip has to provide around it. Pins, streams and
budgets are in :doc:`interface`, registers in :doc:`registers`.

Clocks
------

* ``core_clk`` (1.25 GHz) comes from the switch PLL and enters at the middle
  of the north edge. The block's own tree takes at most about 150 ps to each
  partition pin and about 320 ps inside a partition, and the top balances
  its own sinks to the partitions' insertion, so the chip sees one core
  insertion of at most 600 ps at every sink.
* ``p<N>_rx_clk`` is the recovered clock of port N's PCS and
  ``p<N>_tx_clk`` the SerDes PLL's transmit clock, both 781.25 MHz, entering
  on the south edge below their partition. They are asynchronous to
  ``core_clk`` and to each other, and every crossing inside the block has its
  synchronizer.
* ``cfg_clk`` is made inside the block. The AXI4-Lite masters run on
  ``core_clk`` and use ``cfg_phase`` as their clock enable: a master changes
  its outputs and samples the slave's only in core cycles where
  ``cfg_phase`` was 1.
* In scan shift every clock pin carries the 100 MHz scan clock and
  ``test_mode`` and ``scan_en`` are 1.

Resets
------

Each domain has its own active-low reset pin, which may be asserted at any
time and released at any time; the block synchronizes both edges. Hold a
reset for at least four cycles of the slowest clock that takes it. A core
reset alone leaves ``cfg_clk`` and ``cfg_phase`` running. A switch core that
shares ``core_rst_n`` with the block must discard a frame left open on any
stream when the reset came.

Streams
-------

``tx_exp_*``, ``tx_pre_*`` and ``hold_req`` enter the partitions without a
register at the top, so their input budget of 320 ps is met at the partition
edge after the top's wire. A source must send each transmit frame's words
back to back once it has started it; a gap of ``2 x CDC_DEPTH`` core cycles
(12 at the delivered depth of 6) ends the frame on the line with ``/E/``.
``rx_exp_ready`` may stay 0 for 8 core cycles at a time inside a frame
without loss. ``rx_pre_ready`` may stay 0 as long as needed; the reassembly
buffer (8 KB a port) then drops whole frames when full.

Timing views and SRAM figures
-----------------------------

The SRAMs (``fakeram_256x128`` and ``fakeram7_64x21``) have typical-only
Liberty views and abstract layouts, so every timing, power and IR figure that
depends on them is an estimate. The partition enters the top as a hard macro
with a LEF abstract and one Liberty view per corner, each written from a
constraint set without the ports' driving cell and in a session of its own.

Power
-----

The block takes its supplies on M7 straps at the top. The static drop limit
of 3% per rail is split 1% inside a partition and 2% at the top. For IR
planning, count 6 mW for each of the eight ``fakeram_256x128`` and 1 mW for
each of the four ``fakeram7_64x21`` (estimates), plus each partition's power
under the sustained workload.

Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/``:

================================ =============================================
file                             content
================================ =============================================
``<level>.gds``                  layout, the top with the partitions merged
``<level>.lef``                  abstract, pins on M3 and M5, supply on M6
                                 (partition) or M7 (top)
``<level>_<corner>.lib``         timing model of each corner (slow, typical,
                                 fast), written in a session of its own
                                 without the ports' driving cell
``<level>.v``                    routed netlist
``<level>.spef``                 extracted parasitics
``<level>_<mode>.sdc``           constraints of each mode (func, shift)
``skew_schedule.csv``            every sink with an intended clock offset
================================ =============================================

The skew schedule is described in :doc:`clocking`. The SRAM clocks come
51 to 69 ps before the registers around them at SS (run r23), and the divider of
``cfg_clk`` takes its clock at the root of the tree. A chip-level tool that
rebuilds or balances the block's tree must keep these offsets.

The top's views model the partitions through their own timing views, and
sign-off times the top on them. Flat timing of the whole hierarchy, with the
partition's netlist and parasitics under each instance, is the project's own
check (:doc:`clocking`).
