Interfaces
==========

This is what the block shows at its pins and registers. Behaviour behind the
pins is in :doc:`specification`, the register map in :doc:`registers`.

Streams
-------

Every core-side stream is a valid/ready stream of 16-byte words, with these
signals after its prefix:

========== ===== ============================================================
signal     width meaning
========== ===== ============================================================
valid      1     the word is offered
ready      1     the word is taken when valid and ready are both 1
data       128   bytes in line order, lane 0 (bits 7:0) first
start      1     first word of a frame
end        1     last word of a frame
bytes      5     valid bytes in the word, 1 to 16, from lane 0
error      1     on the end word: the frame is bad
========== ===== ============================================================

Rules for both directions:

* A word that is offered stays offered, unchanged, until it is taken.
* Every word but a frame's end word carries 16 bytes. A one-word frame has
  ``start`` and ``end`` together.
* ``error`` is 0 on every word but the end word.
* Good frames carry 60 to 2,000 bytes and no FCS. A transmit source never
  sends a shorter frame, and the result on the line of one that does is not
  defined. A frame ended with ``error`` on a receive stream can be shorter.
* A receiver discards a frame left open by a core reset: after a reset of the
  sender's domain, the next word it takes must be a start.

The block's transmit inputs take a word in every cycle that ``ready`` is 1
outside reset, and ``ready`` falls only while the transmit path is full, in
reset, or held. At line rate a source must send each frame's words back to
back (:doc:`specification`, gaps and errors in a transmit stream).

Receive outputs: ``rx_exp_ready`` may stay 0 for up to 8 cycles in a frame
(limits in :doc:`specification`). ``rx_pre_ready`` may stay 0 for as long as
the switch needs; the reassembly buffer absorbs the backlog and drops whole
frames only when it is full.

Top-level ports
---------------

Ports of port N carry the prefix ``p<N>_`` (N = 0 to 3).

====================================== ===== ====== ======== ====== ==========
port                                   width dir    clock    edge   budget
====================================== ===== ====== ======== ====== ==========
core_clk                               1     in     \-       north  \-
core_rst_n                             1     in     async    north  \-
cfg_rst_n                              1     in     async    north  \-
cfg_phase                              1     out    core     north  360 ps
p<N>_rx_clk, p<N>_tx_clk               1     in     \-       south  \-
p<N>_rx_rst_n, p<N>_tx_rst_n           1     in     async    south  \-
p<N>_pcs_rx_data, p<N>_pcs_rx_ctrl     128,16 in    rx       south  576 ps
p<N>_pcs_tx_data, p<N>_pcs_tx_ctrl     128,16 out   tx       south  640 ps
p<N>_rx_exp_*, p<N>_rx_pre_*           stream out   core     north  360 ps
                                              (ready in)            (320 ps)
p<N>_tx_exp_*, p<N>_tx_pre_*           stream in    core     north  320 ps
                                              (ready out)           (360 ps)
p<N>_hold_req                          1     in     core     north  320 ps
p<N>_axi_*                             AXI   both   cfg      north  880 ps
test_mode, scan_en                     1     in     scan     north  shift
scan_in, scan_out                      19    in/out scan     north  shift
====================================== ===== ====== ======== ====== ==========

Budgets are external delays: the input arrives that long after the clock
edge at the registers, and an output must be there that long before the
next edge. The AXI4-Lite port of each port (12-bit address, 32-bit data,
``wstrb``, no ``prot``) is timed on ``cfg_clk``, a clock made inside the
block. Its phase is given at the boundary as ``cfg_phase``: the AXI master
runs on ``core_clk`` and uses ``cfg_phase`` as its clock enable. Every top
port but ``tx_exp_*``, ``tx_pre_*`` and ``hold_req`` is registered next to
its pin. Those three enter the partition directly, whose edge register is
the stream input register.

Scan chains 0 to 15 run through the partitions (chain ``4N`` on the receive
clock of port N, ``4N+1`` on its transmit clock, ``4N+2`` and ``4N+3`` on
``core_clk``), chains 16 and 17 through the top's ``core_clk`` flops and
chain 18 through its ``cfg_clk`` flops. The scan flops invert (ASAP7 SDFH),
so a chain shifts out the complement of what it took in whenever it has an
odd number of flops.

Partition ports
---------------

``mms_port`` has the top's port names without ``p<N>_``, plus these ports
that stay inside the block. All are on ``core_clk`` and registered at the
partition edge.

=========================== ===== === =======================================
port                        width dir meaning
=========================== ===== === =======================================
rx_frag_valid               1     out a preemptable data word
rx_frag_data, rx_frag_bytes 128,5 out as a stream
rx_frag_start, rx_frag_end  1     out first and last word of the frame
rx_frag_done                1     out the frame's verdict
rx_frag_error               1     out with done: the frame is bad
cfg_pre_enable              1     in  CONTROL bit 0
cfg_verify_disable          1     in  CONTROL bit 1
cfg_verify_time             16    in  VERIFY_TIME
stat_verify_status          3     out verification status code
stat_pre_active             1     out preemption active as the merge uses it
                                      (the shadow flag, which follows the
                                      flag only while no frame started with
                                      SMD-S is open)
stat_*                      1     out one-cycle counter events
scan_in, scan_out           4     i/o chains 0 to 3 of the partition
=========================== ===== === =======================================

``rx_frag_`` has no ``ready``. ``rx_frag_done`` comes with the end word of a
frame that ends, or alone for an abandoned frame, and always before the next
start word. The counter event ports are ``stat_tx_exp_frame``,
``stat_tx_pre_frame``, ``stat_tx_fragment``, ``stat_tx_hold``,
``stat_tx_abort``, ``stat_tx_discard``, ``stat_rx_exp_frame``,
``stat_rx_exp_error``, ``stat_rx_exp_overflow``, ``stat_rx_fragment``,
``stat_rx_smd_error``, ``stat_rx_assembly_error`` and
``stat_rx_pre_fcs_error``, each feeding the counter of the same name.

Where requests meet
-------------------

=============================================== ===============================
case                                            outcome
=============================================== ===============================
AXI read and write of one register in one cycle the read returns the old value
counter event in the cycle a clear takes effect counted after the clear (1)
counter read against an update                  events to the previous core
                                                cycle are included
express frame at any point of a preemptable     cut at the first point the
frame                                           minimum-fragment rule allows,
                                                else after the frame
express and hold together                       express goes; the preemptable
                                                frame stays held after it
hold against a cut in progress                  the cut stands; no new
                                                preemptable word until release
verify or respond against traffic               sent at the next boundary with
                                                no preemptable frame open,
                                                after waiting express frames
respond and verify both due                     respond first
reassembly read and write on one bank           the read goes first
descriptor store full at commit                 the frame is dropped and
                                                counted in ``RX_PRE_DROPS``
buffer full during a frame                      the frame is dropped and
                                                counted in ``RX_PRE_DROPS``
=============================================== ===============================
