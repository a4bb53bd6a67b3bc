r01: first synthesis of mms_port and the choice of CDC_DEPTH
============================================================

The partition was synthesized from the complete RTL at the slow corner with
the 800 ps core clock, once at each of the depths 6, 8 and 12 of the
clock-crossing FIFOs, with registers kept by name.

============ ======== ========= ========= ============================
CDC_DEPTH    cells    registers area um2  estimated core slack
============ ======== ========= ========= ============================
6            36,845   9,494     5,864     +1 ps
8            37,195   10,087    6,066     +3 ps
12           39,066   11,289    6,452     not recorded
============ ======== ========= ========= ============================

The estimates come from synthesis's own layout estimate (wires, clock tree
and port buffers), not from a placement.

Decision
--------

The plan sets the depth once, to bring ``mms_port`` nearest its estimate of
26,000 cells. Depth 6 does that. The bench's workload run, which drives all four ports
at line rate both ways, printed ``FIGURE line_gbps 100.00`` at depth 6 (the
committed default) and at depth 12 (``scripts/depth_workload.py 12``, which
runs the bench on a copy of the RTL with only the default changed), so the
depth costs no throughput over the accepted range (review finding R9). The partition stays 42% over its estimate even at
the smallest depth. The excess is in the receive path (about 17,300 cells
with its two CRCs, of which the express buffer and the delay line that
aligns the preemptable verdict with the end word are about 1,850 flops) and
in the transmit path (about 14,000 cells with its two CRCs). No function was
cut and nothing was padded.

Latest paths
------------

* depth 6: ``u_rx_align.x_bytes[2]`` to ``u_rx_align.u_crc_exp.term_q[9]``
  (the express CRC's data term behind the end-lane mask);
* depth 8: ``u_tx_merge.u_pre_crc.state_q[27]`` to
  ``u_tx_merge.u_pre_crc.end_crc_q[14]`` (the fold loop into the end
  correction).

What was not run
----------------

No placement was made in this run, so these slacks say nothing of wires on
the 54% outline.
