r32 and r33: SRAM taps off the trunk
====================================

Run r31 (:doc:`r30_cfg_phase`) left two own checks failing on the top after
the cfg_phase fix: flat core spread 110.1 ps against 100, and two rows of the
skew schedule read-back. Both had one cause, found in the routed database of
r31 by timing every register's clock pin with its location and every tree
buffer's arrival (a debug session of the router's timer on ``6_final.odb``
and ``6_final.spef``, not kept in the repository).

Diagnosis
---------

The top's own registers came at 370 to 385 ps in the west half and 405 to
430 ps in the east half. The east branch leaves the trunk at
``clknet_3_0_0_core_clk``, and the tap search had hung nine of the twelve SRAM
buffer chains on that one net, each chain standing beside its SRAM:

.. code-block:: text

   NET clknet_3_0_0_core_clk
      drv   clkbuf_3_0_0_core_clk   BUFx12f   157.9  281.9
      load  clkbuf_4_0_0_core_clk   BUFx12f    89.7  287.3
      load  clkbuf_4_1_0_core_clk   BUFx12f   216.3  319.4
      load  u_reasm0_u_bank0_u_macro_clock6239  BUFx2  20.6  330.2
      ... eight more SRAM chains from x = 46.7 to 241.2 um, y = 330 um

The routed net ran 360 um, on M6 and M7, with eleven loads where the tree
builder had balanced two. The search timed each tap for the SRAM's own
offset, but nothing timed what the tap did to the net's other loads. The
routed offset of ``u_reasm1.u_bank1`` (41.9 ps against an estimate of
96.7 ps) came from the same net growing after its tap was chosen.

Fix (commit dc56532)
--------------------

- Each chain's entry buffer now stands at the tap net's pin nearest the SRAM,
  and drives the wire to the rest of the chain, so that the tap net sees one
  buffer input and a short stub.
- A tap counts only if the net's delay, from its driver's input to each load
  that the tree put on it, grows by at most ``SKEW_SCHEDULE_TAP_LOAD_PS``
  (3 ps) over all the taps on that net.

With the entry buffer at the tap, the largest growth on any tap net was
2.6 ps (tree step log):

.. code-block:: text

   Skew schedule: u_reasm0.u_bank0.u_macro/clk offset 109.2 ps at 7 levels, 3 of 4 buffers, net delay +0.6 ps
   Skew schedule: u_reasm1.u_bank1.u_macro/clk offset 98.6 ps at 7 levels, 4 of 4 buffers, net delay +2.6 ps
   Skew schedule: u_reasm3.u_bank1.u_macro/clk offset 100.9 ps at 4 levels, 1 of 4 buffers, net delay +1.7 ps

A first trial that only limited the growth, with the chains still beside
their SRAMs, found no tap within 3 ps above the second level for most SRAMs
and left them 37 to 52 ps early; it was not routed.

r32: tap fix, BUFx4 still ahead of each partition pin
------------------------------------------------------

Flat timing on partition r25 failed on the spread again, now the other way
round: the top's registers came 304.6 to 377.3 ps and the partitions' 326.6
to 410.6 ps, behind the BUFx4 that run r28 had put ahead of each partition's
``core_clk`` pin when the top was the late side.

.. code-block:: text

   FAIL func SS: spread 106 ps is over 100 ps
   PASS func FF: worst hold slack 5.2 ps, spread 72.5 ps, insertion 256.0 ps

The schedule read-back passed all 14 rows, with 1.74% hold buffers.

r33: partition pins on the leaves
---------------------------------

``PARTITION_CLOCK_DELAY`` is now empty. Figures of the routed top (flow
reports, flat timing on partition r25, schedule read-back):

============================ ======== ======== ========
figure                       r31      r32      r33
============================ ======== ======== ========
setup core_clk, flow SS (ps) +19.5    +25.2    +42.1
setup, flat SS (ps)          \-       +25.2    +34.8
hold, flat func FF (ps)      +1.8     +5.2     +4.6
hold, flat shift FF (ps)     +0.7     +3.6     +2.6
core spread, flat (ps)       110.1    106.0    80.4
core insertion, flat (ps)    430.0    410.6    383.3
top registers, flat (ps)     320-430  305-377  308-381
schedule rows passing        12       14       14
hold buffers                 4.66%    1.74%    1.64%
cells                        47,300   not kept 44,760
============================ ======== ======== ========

The SRAMs came 93.3 to 119.6 ps early at SS and 46.3 to 60.0 ps at FF, with
setup at their pins +96.4 ps or more, hold at FF +40.3 ps or more, and no
hold buffer in any cone that feeds them. The flow's worst hold is +3.7 ps, on
``cfg_clk`` at FF. Receive and transmit trees are unchanged (173.1 / 93.3 ps
insertion, 34.7 / 16.4 ps spread). The router reported no violation and
global routing no edge short of tracks. The partition's layout did not change
(its GDS and netlist are byte for byte those of r25).

Margins against r29: setup rose (sign-off +46.7 ps at the top in release run
r34, against +30.9 ps), and sign-off's hold is the same (+10.8 ps). Flat
timing's worst hold in func at FF fell from +8.0 to +4.6 ps. It lies on
``cfg_clk`` at the top's register files (``core_clk``'s worst is +9.3 ps, in
the partitions), and the flow's own figure there is +3.7 ps: the repair
after the tree aims at 10 ps on placement estimates, and routing took the
rest. Nothing was traded for it, and it was not repaired further, since it
passes at every corner and mode in both flat timing and sign-off. Shift
at FF is +2.6 ps (r29: +2.8 ps).

The whole sign-off runs of this layout are the release run r34
(:doc:`signoff`).
