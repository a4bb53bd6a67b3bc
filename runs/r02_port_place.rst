r02: mms_port placement with clean scan names
==============================================

The partition was synthesized at ``CDC_DEPTH`` 6 (36,368 cells), floorplanned,
swapped to scan flops, placed and stitched by ``make mms_port-check``. Its
placed DEF was then judged by ``signoff run --early`` and by sign-off's
``structure`` and ``crossings`` checks with ``-D def=`` pointing at it.

Cause
-----

Sign-off writes a netlist from the DEF and reads it with Yosys. Two faults of
the scan stitch broke that netlist:

- Each scan enable buffer and the net it drives were created under one name
  (``scan_en_l0_0``). Yosys refuses a cell and a wire of the same name, so
  both checks stopped before they judged anything.
- The stitch moves ``scan_out[N]`` from its tie cell to the last flop of the
  chain. On chain 0 the tie also holds the D input of
  ``u_rx_parse.dec_term_end_q[4]``, so the tie and its net stayed, and the
  net kept the name ``scan_out[0]``. In the written netlist that net is the
  port bit itself, which then has two drivers, and the receive chain's last
  flop appears to feed a core register.

From the runs on a copy of the placed DEF with the old names put back:

.. code-block:: text

   error run: yosys exited with 1: .../layout/final.v:164570: ERROR: Cannot add
     cell `\scan_en_l0_0' because a signal with the same name was already created
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]]
     what = "drivers": scan_out[0]
   fail unlisted/func: 1 crossings with no [[crossing]] entry:
     u_pcs_rx.data_q[1] (rx_clk) to u_rx_parse.dec_term_end_q[4] (core_clk)

Fix
---

``flow/scripts/scan_stitch.tcl`` names the buffers ``scan_en_buffer_L_I`` and
their nets ``scan_en_L_I``. A tie that keeps other loads after the stitch has
its net renamed to ``scan_out_N_tie``.

The same run also changed two things around the flow:

- ``scan_en`` is left free in layout (``SCAN_EN_FREE``), so that hold repair
  will see the shift paths. The place check reads the constraints as sign-off
  does, with ``scan_en`` held, since no mode times ``scan_en`` itself.
- The partition's views for the top are written by
  ``flow/scripts/partition_views.tcl``, one session per corner, from the
  functional constraints without ``set_driving_cell`` and with the reset
  paths cut (see r03).

Results
-------

.. code-block:: text

   Placed timing: core_clk           10.5        0.0         0
   Utilization 50.3% (6880.3 um2 of cells and taps in 13678.9 um2 of rows), planned 47 to 53%
   Floorplan check of mms_port: passed (9431 scan flops on 4 chains)
   PASS  constrained  19 of 19 items passed, 145 s
   SIGNOFF PARTIAL mms_port (not signed off): 5 passed

============================== ================= =================
figure                         before            after
============================== ================= =================
core_clk WNS at placement      +9.7 ps           +10.5 ps
rx_clk / tx_clk WNS            +477.4 / +264.6   +476.4 / +266.0
structure on the placed DEF    Yosys error       every item passes
crossings on the placed DEF    Yosys error       every item passes
``signoff run --early``        not run on DEF    PARTIAL, 5 passed
equivalence                    not run           equivalent, 24 s
============================== ================= =================

Re-run on the current RTL (r04)
-------------------------------

``mms_exp_buffer`` and ``mms_port`` changed after this run, so the partition
was placed again with the same flow (35,849 cells synthesized, 9,423 scan
flops). Its placed DEF passed ``signoff run --early`` again, every item of
``structure`` and ``crossings``, and equivalence against the RTL (22 s).

.. code-block:: text

   Placed timing: core_clk           38.1        0.0         0
   Placed timing: rx_clk            490.5        0.0         0
   Placed timing: tx_clk            353.7        0.0         0
   Utilization 50.4% (6822.2 um2 of cells and taps in 13522.7 um2 of rows), planned 47 to 53%

What failed or was not checked
------------------------------

- The ``structure`` and ``crossings`` runs on the placed DEF end in FAIL only
  because their pending rows no longer cover a failure there. The rows stay
  for the whole run, which has no final netlist yet.
- The "before" column of the two checks comes from a copy of this run's DEF
  with the old names restored, not from the old DEF, which this run replaced.
- No clock tree, hold repair or routing was run, so hold, overflow and DRC
  have no figures. The timing is at the slow corner with ideal clocks.
