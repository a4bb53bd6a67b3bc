r25: the partition at 54%
=========================

The partition's outline was set for a routed utilization of 54% on the
frozen RTL: the synthesized area with scan twins (6,490.2 um2) grown by the
routed growth of run r13 (1.103), over 0.54 and the 57.834 um core width,
gives 229.22 um of core height, rounded up to 229.50 um. The die is
59.994 x 231.66 um (13,898 um2, goal 13,900 um2), 4.32 um shorter than in
r13. Scripts and settings are otherwise those of r13. 4 threads, about
6 minutes from synthesis to views.

Global route
------------

The outline was judged at global route before detailed routing:

.. code-block:: text

   Total          1698681        501595           29.53%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (11.4, 77.5) (13.7, 79.8) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
   clock         setup_wns    setup_tns     hold_wns
   core_clk           22.1          0.0         11.5

No gcell edge is over capacity on any layer (M3 and M5 are the busiest at
40% each), and the tightest spot sits in the receive aligner at 98%. The
crossbar and the CRC trees did not need padding or density changes at this
utilization, and the fence for a receive-west and transmit-east split was
not tried, since the congestion map gave no cause for it.

Routed
------

============================ ========= =========
figure                       r13       r25
============================ ========= =========
die (um)                     59.994 x  59.994 x
                             235.98    231.66
utilization                  52.95%    53.92%
cells without taps           42,046    42,165
cell area (um2)              7,084.8   7,082.0
setup, flow, SS (ps)         +34.5     +34.8
hold, flow, FF (ps)          +9.5      +9.3
router violations            0         0
SLVT                         3.35%     2.60%
hold buffers                 3.35%     3.26%
core skew / insertion (ps)   53.1/265  59.4/261
rx skew / insertion (ps)     33.3/160  32.7/161
tx skew / insertion (ps)     15.0/73   14.1/76
============================ ========= =========

The partition's core tree spreads 6 ps more than in r13, and its earliest
registers (the receive aligner's buffer entries, behind their clock gates)
come 11 ps earlier. Flat timing of this partition under the top of run r28
then read a core spread of 100.3 ps across the hierarchy, which run r29
answers at the top. A tighter bound for the tree builder (45 ps in place
of 60) gave the same tree to the last cell, because the builder counts the
clock gates' branches apart, so it was not kept.

Reruns with the partition's inputs unchanged (after the synthesis script
gained its unit mode, and after the clock tree scripts changed for the
top) gave the same figures.
