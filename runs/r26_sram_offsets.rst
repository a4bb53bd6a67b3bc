r26 to r28: SRAM offsets on the shorter top
===========================================

The top was rebuilt on the partition of run r25, 4.32 um shorter, with the
divider flop under its stable name (``u_clk_div.u_div_flop``). Its die is
259.2 x 348.03 um (90,209 um2, goal 90,250 um2). Routing was clean in every
run (no gcell edge short of tracks, no router violation), so these runs
were decided by the skew schedule's read-back.

r26: 75 and 90 ps, one buffer
-----------------------------

With the table of run r23 the read-back failed on four SRAMs:

.. code-block:: text

   FAIL u_reasm2.u_bank0.u_macro/clk         75    58.6    22.2     104.6     33.2            8 8 hold buffers before its inputs
   FAIL u_reasm2.u_bank1.u_macro/clk         75    59.1    22.6     108.0     23.6            5 5 hold buffers before its inputs
   FAIL u_reasm3.u_bank0.u_macro/clk         75    50.3    14.1     106.3     29.5           34 34 hold buffers before its inputs
   FAIL u_reasm3.u_desc.u_macro/clk          90    88.8    38.0     205.3     29.3           15 15 hold buffers before its inputs

The tree step had estimated 70 to 89 ps for these SRAMs; routed, they came
up to 20 ps lower, and their inputs, which need 50 ps of hold, took hold
buffers at FF.

r27: 95 and 105 ps, one buffer
------------------------------

Aiming higher moved the west SRAMs to 94 to 97 ps, but five failed, and
the SRAMs of column 3 could not follow (58.1, 55.5 and 74.8 ps). A trace of
the tree from each SRAM's tap showed why. All twelve SRAMs hang below one
net of the fourth level, driven from x = 106.7 um in the west half of the
band, and the tap search ends there or one level higher:

.. code-block:: text

   u_reasm3.u_bank1.u_macro tap clknet_4_0_0_core_clk, 4 levels up, offset 51.3 ps
   u_reasm3.u_bank1.u_macro tap clknet_3_0_0_core_clk, 5 levels up, offset 138.9 ps

For column 3 one level is worth 88 ps, and nothing lies between 51 and
120 ps. A second buffer ahead of the BUFx8 (BUFx2, run stopped after the
tree step) took only 13 to 20 ps off, which put the fifth level at 120.9 ps,
just over the bound.

r28: a chain with a chosen entry
--------------------------------

Each SRAM row now names three BUFx2 ahead of the BUFx8, and the search
tries every level with every entry into the chain. Each leading BUFx2 takes
about 18 ps off, the unused ones are removed, and the rows aim at 100 ps
(banks) and 105 ps (stores). All 14 rows read back:

============ ========== ========= ========= =========
run          SRAM SS    SRAM FF   hold      hold
             (ps)       (ps)      buffers   buffers
                                  at SRAMs  (top)
============ ========== ========= ========= =========
r23          51 to 69   24 to 35  0         2.49%
r26          50 to 89   14 to 38  62        2.15%
r27          56 to 97   13 to 46  98        2.83%
r28          96 to 107  44 to 54  0         2.19%
============ ========== ========= ========= =========

Setup at the SRAM pins is +67 ps or more at SS, and hold at FF +35.8 ps or
more. Top figures of r28 from the flow: setup +18.3 ps (core), hold +8.2 ps
(cfg_clk, FF), 45,038 cells, 6,716.7 um2, SLVT 3.5%.

Flat timing of r28 (partition r25) failed on two counts:

.. code-block:: text

   FAIL func SS: spread 100.3 ps is over 100 ps
   FAIL shift FF: slack_cfg_clk -9.3 ps is negative, 29 endpoints fail hold

The first is the partition's earlier registers against the top's latest
(partition 293 to 372 ps, top 324 to 393 ps). The second is the clock
select's shift input: four levels above its leaf it came 182 ps early in
place of 198 in r23, so in shift ``cfg_clk`` reached ``u_regs<N>`` 77 ps
after ``core_clk`` at FF, and the crossings from ``core_data_q`` into
``r_data_q`` missed hold. Both are answered in run r29.
