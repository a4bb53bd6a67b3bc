r03: mms_top placement with bounded partition resets
====================================================

The top was synthesized (36,816 cells, partitions as black boxes) and placed
by ``make mms_top-check`` against the views of the r02 partition. The
reassembly unit was still the version that registers nothing on its
``rx_frag_`` inputs.

Cause
-----

The previous top run stopped at the place check:

.. code-block:: text

   Placed timing: core_clk         -237.6    -2178.7        63
   Place check failed: check_setup: Warning: There are 12 unconstrained endpoints.
     u_port0/core_rst_n
     u_port0/rx_rst_n
     ...

Three things in the top's constraints and views were behind it:

- The partition's view, written by the stock abstract step, carried setup and
  hold checks on the reset pins (the recovery checks of the reset
  synchronizers, for the rising edge only), with a setup time of about
  296 ps. The top's ``set_max_delay 400`` to those pins was timed against that
  check, and the pins counted as unconstrained because the reset ports have
  no clock.
- ``scan_out[*]`` carried the 360 ps stream budget in ``func``, and the scan
  inputs 320 ps, so chain ends were timed as if they were functional outputs
  (8 of the 63 failures).
- The view was written from the functional constraints with
  ``set_driving_cell``, whose driver the model counts into every arc, and one
  view served every corner.

Fix
---

- The views are written with the reset paths cut, so a reset pin has no check
  in them. The top bounds the way to each partition reset pin with
  ``set_max_delay 400 -ignore_clock_latency`` (2000 in ``shift``) and
  ``set_false_path -hold``, each with its reason, and the partition's own
  constraints bound the way on from the pin.
- In ``func`` the scan inputs are held at 0 by case analysis. Each scan output
  keeps a zero delay on the clock of its chain and has a false path, since
  nothing reads it outside shift. The func scan budget is gone from
  ``signoff/mms_top.toml``.
- ``scan_en`` is left free in layout, as in r02.
- The views are written one session per corner (slow, typical, fast) from a
  copy of the constraints without ``set_driving_cell``, and the flow reads the
  slow one.

Results
-------

Every remaining failure starts at the partition's ``rx_frag_start`` output,
which the model gives 261 ps of clock-to-output, and ends in ``u_reasm0``:

.. code-block:: text

   FAILING core_clk -22.8 u_reasm0.frame_start[7]$_DFFE_PP_/D <- u_port0/rx_frag_start
   FAILING core_clk -15.8 u_reasm0.write_ptr[7]$_DFF_P_/D <- u_port0/rx_frag_start
   FAILING core_clk -10.1 u_reasm0.commit_bytes[0][0]$_DFFE_PP_/D <- u_port0/rx_frag_start
   FAILING core_clk -6.1 u_reasm0.desc_used[6]$_DFF_P_/D <- u_port0/rx_frag_start
        1   30.1  260.6  260.6 ^ u_port0/rx_frag_start (mms_port)
       29   29.0   46.1  439.9 v _47542_/Y (OR2x4_ASAP7_75t_SL)
       17   21.4   83.6  523.5 ^ _47545_/Y (INVx3_ASAP7_75t_SL)
                      -22.8   slack (VIOLATED)

=================================== =================== ===================
figure                              before              after
=================================== =================== ===================
place stage                         failed (check_setup) passed
core_clk WNS / TNS                  -237.6 / -2178.7 ps -22.8 / -67.4 ps
failing core_clk endpoints          63                  6
cfg_clk WNS                         +233.3 ps           +150.8 ps
worst rx / tx clock WNS             +265.9 / +262.5 ps  +492.2 / +342.7 ps
utilization of the top's rows       47.4%               47.3%
floorplan and scan check            passed              passed
``signoff run --early`` (netlist)   not run             PARTIAL, 4 passed
=================================== =================== ===================

The "before" figures are from the top run made with the old views and
constraints, read from its place report.

Re-run on the r04 partition (r05)
---------------------------------

With the views of the re-placed partition (r04), the top passed the place
check with no failing endpoint. The model's ``rx_frag_start`` now drives a
short wire to a gate next to the pin (155 ps against 261 ps), and its worst
path, into ``u_reasm0.desc_used[6]``, has 93 ps to spare. The worst
reassembly endpoint, ``u_reasm1.desc_used[6]``, has 41 ps, on a path from the
unit's own ``free_ptr``. The worst core path is now the transmit ready port:

.. code-block:: text

   Placed timing: cfg_clk           224.9        0.0         0
   Placed timing: core_clk           16.8        0.0         0
   Utilization 46.9% (6640.3 um2 of cells and taps in 14153.2 um2 of rows), planned 40 to 55%
        1   28.1  259.5  259.5 v u_port0/tx_exp_ready (mms_port)
                32.1  399.2 v p0_tx_exp_ready (out)
                       16.8   slack (MET)

The reassembly unit was the same in both runs. Its input paths pass here only
by the margin above, since it still registers nothing on its ``rx_frag_``
inputs.

What failed or was not checked
------------------------------

- The top is timed through the partition's views from placement, with ideal
  clocks at the slow corner, so every figure above is an estimate. Flat
  timing of the hierarchy was not run.
- No clock tree, hold repair or routing was run.
