r08 to r12: top clock tree, skew schedule and routing
=====================================================

The top was taken from placement through the clock tree, routing and GDS for
the first time, on the views of the routed partition. Five runs decided the
clock structure and the routing of the top; one of them (r08) also changed
the partition. Figures are from the flow's clock reports (``clock_<stage>.rpt``)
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

Not yet run on r12 at the time of this record: sign-off of the top.
