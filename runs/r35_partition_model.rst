r35: partition model against flat timing
========================================

Release run r34 found the partition's Liberty views reading hold at the
partition inputs up to 6.7 ps optimistic against flat timing, and input setup
pessimistic down to -13.3 ps. We traced both on the databases of release 1.0
(partition r25, top r33, as r34 rebuilt them), wrote the views again with a
correction, and ran ``make model-timing`` on them. No layout was changed.

One input, both ways
--------------------

We took the worst point, ``u_port3/tx_exp_data[39]``, and timed its hold path
at FF in the model session and in flat timing side by side. The worst edge is
a falling one. The model's hold arc, read at the clock slew and data slew that
the top gives at the pins, is reproduced to 0.01 ps by timing the routed
partition alone at those slews.

=========================================== ============== ==============
hold at FF, ``u_port3/tx_exp_data[39]``     model          flat
=========================================== ============== ==============
slew at the partition's ``core_clk`` (ps)   7.59           7.93
clock at the partition's first buffer (ps)  80.68 (pin)    80.94
clock inside, to the flop (ps)              142.80         142.50
capture clock at the flop (ps)              223.48         223.44
uncertainty, CRPR (ps)                      8.0, 0.0       8.0, 0.0
derates                                     0.95 / 1.05    0.95 / 1.05
corner of the tree inside the arc           FF             FF
driver ``input1657`` (BUFx2_ASAP7_75t_SL)   29.30 ps,      19.52 ps,
                                            17.73 fF lump  Ceff 5.97 fF
wire to ``u_port3/input232/A`` (ps)         1.73 + 23.17   29.87
slew at ``input232/A`` (ps)                 120.48         103.55
``input232`` (ps)                           32.42          30.57
driver input to the flop's D (ps)           102.57         95.82
hold slack (ps)                             68.22          61.50
=========================================== ============== ==============

The model's arc is 79.09 ps at a clock slew of 7.59 ps and a data slew of
43.15 ps. The capture clock agrees within 0.04 ps, so the suspect we started
from, an ideal clock slew at the partition's clock ports, is not the cause.
The hold table is indexed by the clock slew at the pin from 0 to 319 ps, and
the model writer takes no input transition from the constraints. A fast view
written with 20 ps on ``core_clk``, ``rx_clk`` and ``tx_clk`` came out
identical to the 1.0 view but for its library name, and so did one with a
driving cell on the data pin.

The whole error lies on the data side. In the partition, the pin at
y = 232 um feeds its input buffer at y = 138 um through 94 um of wire,
3.5 kOhm and 17.08 fF. The model holds that wire as a 17.66 fF pin, which the
top's driver charges in full (29.30 ps), and adds the wire's delay as seen
from an ideal source (23.17 ps). In flat timing the wire's resistance hides
most of it from the driver (a pi model of 2.64 fF, 2.02 kOhm and 15.09 fF,
19.52 ps), and the wire then takes 29.87 ps. The model's data path comes out
6.75 ps long, and hold 6.72 ps optimistic.

Over every input point the error follows the pin's capacitance, with a
correlation of 0.94 at FF (0.30 ps per fF) and -0.92 at SS (-0.42 ps per fF).
Inputs under 3 fF had a median error of -0.6 ps at FF, those over 14 fF
+3.9 ps. We then predicted each point's error from the partition alone, with
the cell that drives the pin at the top as a driving cell. The prediction is
the model's delay (the driver into the lump, then the delay behind the pin
from an ideal source) less the real one (the driver into the routed wire). Over 1,747 input
points at FF the prediction correlated 0.988 with the flat error, and the flat
error less the prediction lay between -2.4 and +0.2 ps.

Setup at the same pin
---------------------

At SS the same lump makes the model's data about 21 ps late (setup
pessimistic), yet r34 gave -13.3 ps. The rest is a second fault of the model
writer, whose setup tables take less delay behind the pin than the
partition's own timing, the more so the slower the data slew. Model less session for
``tx_exp_data[39]`` at a clock slew of 10 ps (the same at 0 and 40 ps, and
for rising and falling data):

============================ ====== ====== ====== ======
data slew (ps)               0      20     80     160
============================ ====== ====== ====== ======
setup, fast view (ps)        0.00   -0.77  -7.74  -10.64
setup, slow view (ps)        0.00   -0.77  -7.73  -10.58
hold, both views (ps)        0.00   0.00   0.00   0.00
============================ ====== ====== ====== ======

At the slew of r34's path (97.41 ps) the table gives -33.18 ps and the
session -24.30 ps. So the 1.0 views carry an optimistic setup error of up to
11.3 ps at the inputs (at the table's last data slew), hidden under the
pessimism of the lump.

Fix (commit ffe54ac)
--------------------

``flow/scripts/input_checks.tcl`` writes the views as ``partition_views.tcl``
does, then corrects the check tables of the data inputs in the same session.
It runs when ``VIEW_INPUT_DRIVERS`` names the cells that drive the
partition's inputs at the top.

- Each data input is timed at every data slew of its own table, at clock
  slews of 0 and 40 ps, from the slack at the port with the uncertainty taken
  off. The session stops unless the hold tables come out as written within
  0.05 ps and the setup differences agree at both clock slews within 0.05 ps.
  Each setup column then takes its difference.
- For each named driver, the same inputs are timed with the routed wires and
  again with each input's wire as a lump at the pin, from a parasitics file
  that the session writes. Hold rises by the largest excess of the lumped
  delay over the real one, over the drivers.
- Setup keeps its excess. A trial that took off the smallest excess over the
  drivers left ``u_port1/scan_in[0]`` 3.8 ps optimistic in shift at SS, where
  the top's BUFx4f_ASAP7_75t_R reaches the pin through a wire of its own
  (108 ps of slew at the pin at FF) that shields the lump too.
- ``scan_en``, which three clocks capture, keeps its written setup tables,
  since the slack at the port mixes the clocks. Its hold takes the excess.

The driver listing of ``mms_top-input-drivers`` found 1,776 data inputs in
the routed top, driven by 16 masters from BUFx2 to BUFx6f and by INVx1 and
INVx2. With that list each corner corrected 886 pin edges in about 20 s. The setup
columns moved by up to 11.3 ps (median 3.9 ps), and hold rose by up to
12.1 ps at SS and 10.7 ps at FF (medians 4.2 and 3.6 ps). Each session writes
its figures by pin and edge to ``views_<corner>_inputs.tsv`` in the
partition's reports.

With ``VIEW_INPUT_DRIVERS`` empty the rule runs ``partition_views.tcl`` with
the same stamp inputs as before, and the three views and the LEF came out
byte for byte those of release 1.0:

.. code-block:: text

   mms_port_slow.lib identical to 1.0
   mms_port_typical.lib identical to 1.0
   mms_port_fast.lib identical to 1.0
   mms_port.lef identical to 1.0

``make views-test`` spoils one written hold value by 1 ps, and the session
stopped as it must:

.. code-block:: text

   input checks: hold of cfg_pre_enable rise at point 0,0 is 97.83 in the model, 96.83 in the session

Before and after
----------------

Both runs are ``make model-timing`` on the same routed netlists and SPEF
(r34's figures came out again unchanged). The error is the model's slack less
the flat slack of the same point, in ps, given as most optimistic, median and
most pessimistic.

============ ===================== ===================== =====================
mode, corner inputs, r34           inputs, r35           outputs, r34 and r35
============ ===================== ===================== =====================
func, SS     +0.6, -3.9, -13.3     +0.5, -7.6, -21.6     +2.4, -0.4, -2.9
func, FF     +6.7, +2.8, -0.8      +0.2, -0.8, -8.0      +0.9, 0.0, -5.2
shift, SS    +0.8, -3.8, -13.3     +0.5, -7.5, -21.6     +2.4, -0.4, -2.9
shift, FF    +6.7, +2.7, -1.9      +0.2, -0.8, -8.3      +0.9, 0.0, -5.2
============ ===================== ===================== =====================

The worst boundary slack, model against flat, moved from 31.9 against
29.8 ps to 29.7 against 29.8 ps in func at FF, and from 21.3 against 23.2 ps
to 16.7 against 23.2 ps in shift at FF. Setup stayed at 82.4 against 82.9 ps.
Input setup is now read more pessimistically than before, because the
writer's optimistic error no longer hides part of the lump.

What remains
------------

Paths out of a partition keep +2.4 ps in setup and +0.9 ps in hold. At the
worst, ``u_port1/rx_exp_data[50]`` falls at the top's first gate
``_52725_/A2`` at 592.15 ps with 101.78 ps of slew in the model, and at
590.84 ps with 119.90 ps in flat timing. The gate then takes 83.93 ps against
87.76 ps. The model's clock-to-output arc drives the top's wire from the pin
with the slew of a lumped load, where in flat timing the partition's output
buffer drives its own wire and the top's as one net. The hold case
(``u_port2/rx_frag_bytes[0]``) reaches the top's gate 0.8 ps later in the
model. This is the lump again, on the output side, and the outputs were not
corrected.

At the inputs, setup keeps +0.5 ps at the PCS receive pins, whose wires are
short, so the error lies on the clock side. The clock pin has a lump of its
own, which the top's ``clkbuf_0_p3_rx_clk`` charges in 21.14 ps in the model
against 20.70 ps in flat timing, so the model's capture clock comes late. This was not traced further. Hold keeps +0.2 ps,
within the spread of the prediction.

With views written this way, boundary paths should be read with 3 ps in hand
for setup and 1 ps for hold. With the 1.0 views, hold at the partition inputs
needs 8 ps as before.

Not run:

- the 1.1 views, whose ECO database was not at hand,
- the typical view against flat timing, since ``make model-timing`` times SS
  and FF only,
- ``make mms_port-views``, ``views-test`` and ``mms_top-input-drivers`` as
  targets, whose layout stages need a full build's stamps, so their commands
  were run by hand with the same arguments,
- sign-off, since no layout changed.

``make checks-test`` passed.
