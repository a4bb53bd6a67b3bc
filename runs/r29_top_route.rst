r29: the top on the 54% partition
=================================

Run r28 left two misses in flat timing (see :doc:`r26_sram_offsets`). Both
were answered in the clock tree step of the top, from the same netlist and
floorplan, and the partition of run r25 was unchanged.

Causes and fixes
----------------

- Core spread across the hierarchy, 100.3 ps against 100. The tree builder
  places a partition's ``core_clk`` pin by the clock tree path of the
  partition's timing view. On the 54% partition the tree spreads 59.4 ps
  (53.1 ps in r13), with its earliest registers 11 ps earlier, and the
  partitions' registers landed up to 31 ps ahead of the top's latest
  (partitions 293 to 372 ps, top 324 to 393 ps). Each partition pin now
  goes behind one BUFx4 after the tree (``PARTITION_CLOCK_DELAY``). A
  tighter skew bound in the partition's tree (45 ps) had given the same
  tree to the last cell, so the fix is at the top.
- Hold in shift mode at FF, 29 crossings from ``core_data_q`` into
  ``r_data_q`` of the register files, worst -9.3 ps. In shift ``cfg_clk``
  is ``core_clk`` through the clock select. Its ``core_clk`` input, four
  levels above its leaf, came 182 ps early (198 ps in r23), so ``cfg_clk``
  reached the register files 77 ps after ``core_clk``. The row now taps six
  levels up at 260 ps. The crossings the other way had 141 ps of hold at FF
  in shift, so they could give the time back.

Flow
----

.. code-block:: text

   Skew schedule: u_clk_div.u_clk_mux/A2 from clknet_2_0_0_core_clk, 6 levels above clknet_leaf_117_core_clk
   Partition clock pin u_port0/core_clk behind 1 buffers
   Clock report final: cfg_clk           140.9          0.0          8.4
   Clock report final: core_clk           28.4          0.0         11.2
   Clock report final: cells 44625, area 6681.5 um2, SLVT 2174 (4.9%), hold buffers 1242, 110.3 um2 (1.7% of the area)
   [INFO DRT-0199]   Number of violations = 0.

Schedule read-back: 14 of 14 rows pass, the SRAMs 94.8 to 107.6 ps early at
SS and 42.8 to 54.6 ps at FF with no hold buffer before any, the divider flop
407.3 ps and the clock select 259.0 ps.

Flat timing (make flat-timing, partition r25)
---------------------------------------------

.. code-block:: text

   PASS func SS: worst setup slack 28.4 ps, spread 82.5 ps, insertion 402.0 ps
   PASS func FF: worst hold slack 8.0 ps, spread 55.5 ps, insertion 250.0 ps
   PASS shift SS: worst setup slack 6053.9 ps, spread 82.5 ps, insertion 402.0 ps
   PASS shift FF: worst hold slack 2.8 ps, spread 55.5 ps, insertion 250.0 ps

============================ ========= ========= =========
figure                       r23 on    r28 on    r29 on
                             r13       r25       r25
============================ ========= ========= =========
core spread, SS (ps)         83.9      100.3     82.5
core insertion, SS (ps)      386.1     393.5     402.0
setup, func SS (ps)          +13.9     \-        +28.4
hold, func FF (ps)           +7.2      +7.6      +8.0
hold, shift FF (ps)          +7.2      -9.3      +2.8
top hold buffers             2.49%     2.19%     1.65%
============================ ========= ========= =========

The worst hold in shift at FF is now +2.8 ps, on the AXI inputs of the
register files (``p<N>_axi_awaddr`` into ``aw_addr_q``), whose input budget
counts from the mean arrival of ``cfg_clk`` while the latest registers sit
about 30 ps after it. The flow repairs hold in functional mode only, so this
margin was traded for the two fixes above and is not repaired in shift.
Setup gained 14.5 ps over r23.

Own checks
----------

``make loop-paths``, ``make model-timing`` (the partition's Liberty against
flat timing at the boundary, worst optimistic error +7.2 ps on hold into a
partition), ``make legal-test``, scan shift through all 19 top chains
(46,870 flops) and the 4 partition chains, the reset simulation at both
levels, the receive FIFO proof, ``make figures-test`` and ``make
checks-test`` all passed on this layout. Sign-off's placement check stops
on this top with the same vector range error as before (index 1269 of 409
rows on r28 and 1270 on r29); the router's check passes (``make mms_top-legal``).

Sign-off
--------

The whole top run gave SIGNOFF OPEN with 28 checks passing and only the
placement row open (``runs/signoff.rst``): setup +30.9 ps and hold +10.8 ps
over both modes and three corners, IR drop 1.88%, DRC clean on 182 windows,
die-area goal met at 90,209 um2. Sign-off's worst hold paths at FF lie inside
the register files' ``cfg_clk`` logic (+11.7 ps in both modes). The AXI input
paths that flat timing reads at +2.8 ps in shift are not among them, so the
two apply the input budget differently; this was not traced further.
