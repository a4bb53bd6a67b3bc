r08 to r21: top clock tree, skew schedule and routing
=====================================================

The top was taken from placement through the clock tree, routing and GDS for
the first time, on the views of the routed partition. These runs decided the
clock structure and the routing of the top; two of them (r08 and r13)
changed the partition. Figures are from the flow's clock reports (``clock_<stage>.rpt``)
unless a line names the read-back, flat timing or sign-off.

r09: first tree
---------------

The SRAM clock pins were taken off ``core_clk`` and hung directly on a net
two levels above their nearest leaf, and the divider stayed on the tree.

.. code-block:: text

   Clock report cts: core_clk        -180.7    -209184.1        -19.2
   Clock report cts: cfg_clk            0.4          0.0        -78.2
   Clock report cts: cells 53786, ... hold buffers 9498
   Clock report grt: core_clk        -158.8    -151679.7         11.9

- Every failing path ran from ``cfg_clk`` to ``core_clk``. The divider flop
  sat at a leaf 502 ps down the tree, so ``cfg_clk`` reached its registers
  about 820 ps after the edge and the crossing had no time left.
- Three SRAM clock pins (25 fF each) on one level-6 net slowed it and every
  branch below it by 100 to 190 ps, so the top's registers spread from 320 to
  565 ps.

Fix: each SRAM gets its own BUFx8 beside it, fed from the tap; the divider
flop takes its clock at the root and the clock select's ``core_clk`` input
four levels above its leaf, both as rows of the schedule.

r10: port buffers under the partitions
--------------------------------------

Setup then met (+6.3 ps after the tree, +17.2 ps at global route) once the
divider flop also left the scan chains, since a chain ran from it into a
reassembly flop 300 ps later in the tree (hold -328 ps, which repair could not
mend on a net that is also a clock). Detailed routing did not converge and was
stopped after 22 iterations with 20 to 56 violations left, all on PCS nets at
the south edge.

.. code-block:: text

   violation type: Short
           srcs: net:p0_pcs_tx_ctrl[12] net:p0_pcs_tx_data[98]
           bbox = (60.4800, 0.4480) - (61.0060, 0.4800) on Layer M6
   congestion.rpt: 311 GCells of horizontal congestion, capacity 25, usage 34

- The flow put a buffer on every top port. The PCS ports lie under the
  partition pins that they drive, so their 1,152 buffers went into the few
  rows under the partitions, and each wire turned sideways to reach one.
- The top also saw hold misses of up to 46 ps at the PCS receive pins. Its
  port budgets count from the clock at the port, since it has no register of
  those clocks, while the partition's receive tree (about 160 ps) comes after
  the pin. Repair filled the same rows with 5,323 hold buffers (6.4% of the
  top's cell area).

Fix: no port buffers at the top (``DONT_BUFFER_PORTS``). The partition's layout
holds its PCS receive inputs from the edge at its own clock pin, 40 ps early
for the top's way to it (``constraints/mms_port_layout.sdc``), so that the
delay is built inside the partition. That is partition run r08: receive setup
went from +460 to +101.8 ps and hold buffers from 1.9% to 3.4% of its cell
area.

r11: first routed top
---------------------

Detailed routing ended with no violation, and the top reached its final report
with core +55.8 ps at SS and hold met at FF. Three faults remained:

- The GDS merge stopped, since the top's flow had no GDS of the partition
  (``ADDITIONAL_GDS``).
- The schedule read-back gave SRAM offsets of 11 to 24 ps, less than the
  table's 60: the SRAM's own buffer takes back most of two levels.
- Flat timing gave a core spread of 113.5 ps. A BUFx12f in front of each
  partition pin, added after r09's flat estimate had shown the partitions
  30 ps early, now made them 45 ps late, since the top's own registers came
  90 ps earlier without port buffers. In shift at FF three scan inputs missed
  hold by up to 43 ps at the first flop of their chains; functional mode holds
  the scan inputs still, so layout had never repaired them.

Fix: the SRAMs three levels up, no buffers at the partition pins, and
``constraints/mms_top_layout.sdc`` gives the top's scan inputs their shift
minimum delay in layout.

r12: result
-----------

================================== ============ ============
figure                             r11          r12
================================== ============ ============
core setup, extracted, SS          +55.8 ps     +31.5 ps
worst hold, extracted, FF          +7.9 ps      +6.7 ps
cells (no taps) / area             42,940       42,801 / 6,587 um2
hold buffers                       2.2%         2.0% (1,488)
SLVT cells                         4.6%         4.9%
detailed route violations          0            0
SRAM offsets at SS (read-back)     11 to 24 ps  45 to 66 ps
hold buffers before SRAM inputs    \-           0
flat core spread, SS               113.5 ps     94.2 ps
flat core insertion, SS            392.0 ps     378.4 ps
flat hold, func / shift, FF        +7.3 / -43.5 +6.9 / +4.8 ps
widest channel                     9.18 um      9.18 um
================================== ============ ============

.. code-block:: text

   PASS /work/main/build/flat_timing/func_SS/figures.txt (func SS): worst setup slack 28.7 ps, spread 94.2 ps, insertion 378.4 ps
   PASS /work/main/build/flat_timing/func_FF/figures.txt (func FF): worst hold slack 6.9 ps, spread 61.6 ps, insertion 232.8 ps
   PASS /work/main/build/flat_timing/shift_FF/figures.txt (shift FF): worst hold slack 4.8 ps, spread 61.6 ps, insertion 232.8 ps
   PASS u_reasm2.u_bank1.u_macro/clk         55    45.2    21.2     121.6     32.9            0
   PASS u_clk_div.div_q$_DFF_P_/CLK         360   360.3   172.4      31.5     11.7            0
   mms_top: hold buffers 1488, 131.6 um2 of 6586.6 um2 cell area (2.00%)

In flat timing the top's registers lie between 284 and 352 ps and the
partitions' between 306 and 378 ps at SS, derates included. The worst path
across a partition pin has 42.1 ps of setup slack. Flat hold inside
the partitions equals their own run's (core 8.8, receive 10.3, transmit
17.2 ps), so the 4 to 6 ps loss that the margin allows for did not appear.

r13 and r14: what sign-off found on r12
---------------------------------------

The whole sign-off run of the r12 top failed on five items. The partition
(r08) had passed every check but the record.

.. code-block:: text

   ERROR placement    3 of 4 items passed, 42 s
           error legal: check_placement gave no verdict
   FAIL  structure    4 of 6 items passed, 66 s
   FAIL  crossings    2 of 4 items passed, 630 s
   FAIL  electrical   6 of 13 items passed, 1564 s
           fail slew/func/SS: 59 pins over; worst u_port2/scan_out[1] 0.4534 ns (at most 0.32)
           fail port_buffers: 1176 ports meet logic with no buffer or pad between
   FAIL  ir           0 of 2 items passed, 1978 s
           fail drop/VDD: 2.4744 % (at most 2), 17.3 mV at u_reasm1.u_desc.u_macro (106.435, 327.264)

- placement: sign-off's check_placement stops with a vector range error
  (index 1292 of 409) because the top's rows leave a gap under the
  partitions. The same check passed on a scratch copy with one-site rows in
  the gap, and the router's check passes on the database as it is. It stays
  under a ``tool:`` row, and ``make mms_top-legal`` stands in.
- structure and crossings: the AXI bits that the register map leaves unused
  are allowed with that reason, and the port resets, which go straight to the
  partitions, left the top's crossing entries.
- slew: the partition's ``scan_out`` and ``stat_tx_`` pins are driven from
  the far end of the partition. The partition's layout now holds its outputs
  to 100 ps at the pin (r13: 48 slew faults repaired, core setup +17.1 ps).
  The top's own misses (up to 406 ps) were all behind ``test_mode``, which
  the functional constraints hold constant, so that repair saw no transition
  there. Both levels now repair slew with that case analysis lifted.
- port buffers: sign-off asks for a buffer at every switching port, so the
  top buffers its ports again (r14). Without the PCS hold buffers the rows
  under the partitions took them, and detailed routing ended clean.
- IR: one pair of thin M5 straps crossed each 5.5 um descriptor store, and
  every store read 17.3 mV against 6.4 mV for the worst standard cell. The
  stores get a grid of their own with M5 straps every 1.08 um.

r14 reached GDS with core setup +65.9 ps at SS, hold +7.3 ps at FF and hold
buffers 1.7% of the top's cell area. Its read-back gave SRAM offsets of 47 to
79 ps, and the table now holds each sink's offset from that read-back.

r15 to r18: scan input buffers and the SRAM taps
-----------------------------------------------

Sign-off of r14 found three scan inputs without a port buffer, since the
flow's port buffers leave out inputs held by case analysis. r15 gives every
scan input a BUFx2 beside its pin after stitching. That moved the placement
a little and the tree with it, and the read-back failed against r14's
offsets:

.. code-block:: text

   FAIL u_reasm0.u_desc.u_macro/clk         57    58.6    22.9     294.7     21.8            3 3 hold buffers before its inputs
   FAIL u_reasm2.u_bank1.u_macro/clk         54    76.5    32.4     105.1     46.1            0 offset 76.5 ps is not within 20 ps of 54
   FAIL u_clk_div.div_q$_DFF_P_/CLK         364   399.9   186.2      51.9     14.2            0 offset 399.9 ps is not within 20 ps of 364

- The stores' launching registers stand beside them, so at about 22 ps at FF
  they needed hold buffers where the banks did not.
- r16 hung the stores four levels up: 109 to 134 ps at SS, three of them
  over the 120 ps bound, though with no hold buffer before any SRAM.
- r17 chose each SRAM's level by timing (``nearest``): every level from the
  leaf up is tried and the one nearest the row's offset below 120 ps is
  kept. Aimed at 60 ps for every SRAM, the store of port 2 came out at
  33.6 ps and took 34 hold buffers.
- r18 aims at 90 ps for the stores. It chose two or three levels for each
  SRAM.

================================== ============ ============ ============ ============
figure                             r15          r16          r17          r18
================================== ============ ============ ============ ============
core setup, extracted, SS          +51.9 ps     +28.6 ps     +34.4 ps     +57.7 ps
worst hold, extracted, FF          +9.0 ps      +9.6 ps      +8.4 ps      +8.8 ps
cells (no taps)                    45,286       45,816       45,099       45,100
hold buffers, share of cell area   2.1%         2.7%         1.8%         1.9%
SRAM offsets at SS                 58 to 81 ps  42 to 134 ps 34 to 75 ps  44 to 81 ps
SRAMs with hold buffers before     1 (3)        0            3 (3, 1, 34) 2 (3, 1)
router violations                  0            0            0            0
================================== ============ ============ ============ ============

The stores of ports 0 and 1 still needed 3 and 1 hold buffers in r18.

r19 to r21: stronger scan input buffers and the final taps
----------------------------------------------------------

The whole sign-off run of r18 failed on two items:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1122 s
           fail slew/func/SS: 1 pins over; worst u_port1/scan_in[0] 0.282 ns (at most 0.2768)
   FAIL  gatesim      8 of 16 items passed, 2588 s
           fail final/test=registers: fails from seed2: BENCH FAIL (4 errors), after: ERROR 14.250 ns: port 3 AXI: bvalid with no write accepted

- The BUFx2 at each scan input drives a wire through the SRAM band to the
  partition pin. r19 uses BUFx4f there. With the placement moved again, the
  fixed levels of r18 gave offsets of 25 to 90 ps, and three banks took 3 to
  48 hold buffers.
- r20 went back to ``nearest`` at 60 ps for the banks: two of them came out
  near 30 ps and took 40 and 18 hold buffers.
- r21 aims at 75 ps for the banks and 90 ps for the stores. Every SRAM got
  three levels, and no SRAM has a hold buffer before its inputs.
- The gate-level failure is not mended. Only start state seed2 of the routed
  netlist fails; the synthesized netlist and the other start states pass,
  and so do all runs of the routed partition. AXI ports 1 and 3 show a
  response with no request right after the resets, so their register files
  had not been reset. ``cfg_clk`` stops while the configuration reset is
  held, and from some power-up states it stops before the plain flops behind
  the ``cfg_clk`` reset synchronizer have taken the reset. This needs an RTL
  change and stands in ``signoff/pending``. The run of r21 fails the same
  way from start state seed1 (AXI ports 0 and 1), and passes from the others.

================================== ============ ============ ============
figure                             r19          r20          r21
================================== ============ ============ ============
core setup, extracted, SS          +13.9 ps     +26.5 ps     +18.0 ps
worst hold, extracted, FF          +8.8 ps      +10.0 ps     +7.2 ps
cells (no taps)                    45,497       45,283       45,413
hold buffers, share of cell area   2.4%         2.2%         2.3%
SRAM offsets at SS                 25 to 90 ps  29 to 84 ps  63 to 84 ps
SRAMs with hold buffers before     4            2 (40, 18)   0
router violations                  0            0            0
================================== ============ ============ ============

The table holds ``nearest`` with 75 and 90 ps, and the read-back allows
35 ps around them, one level of the tree.
