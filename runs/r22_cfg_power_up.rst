r22: configuration clock at power-up, RTL from random initial values
=====================================================================

Sign-off's gate-level runs of the routed top in runs r18 and r21 failed from
one random start state each (``mms_top:gatesim`` in the pending list). This
run asked whether the RTL fails the same way, and whether the divider change
removes it. Both benches are the ones that sign-off's bench check compiled
(Verilator 5.046), run by hand with random initial values
(``+verilator+rand+reset+2``) and the simulator seed as the only change:

.. code-block:: text

   <bench> +verilator+seed+N +test=T +period_ns=0.8 +verilator+rand+reset+2

Before: commit c7fccd9
----------------------

Runs ``resets`` and ``registers``, seeds 1 to 100: 20 of 200 fail, the same
ten seeds in both runs (7, 13, 41, 44, 51, 58, 69, 72, 77, 94), each with the
messages of the routed netlist, 14.25 ns in, right after the resets:

.. code-block:: text

   ERROR 14.250 ns: port 3 AXI: bvalid with no write accepted
   ERROR 14.250 ns: port 2 AXI: bvalid with no write accepted
   ERROR 14.250 ns: port 2 AXI: rvalid with no read accepted

So the failure is in the RTL, not in the netlist: from a power-up state
whose stop chain held zeros the divider stopped ``cfg_clk`` before any edge,
and the AXI flops kept their power-up values until the first enabled edge
after the resets.

After: the divider runs through the configuration reset
-------------------------------------------------------

``rtl/mms_top.sv``: the divider runs during the reset and pauses for one
core cycle after it; the core side holds the cfg flops in reset until the
sixteenth core edge after the pin rises. The bench now checks the AXI
handshake outputs from the sixth core edge after ``cfg_rst_n`` falls to the
sixteenth after it rises, and ``cfg_phase``'s rhythm inside the reset.

- Sign-off's bench check (lock, design, bench) on both levels: PASS, 19 of
  19 items at the top.
- ``resets`` and ``registers``, seeds 1 to 100, random initial values: 200 of
  200 pass.
- ``cut_rule``, ``hold``, ``receive``, ``stalls``, ``verify``, ``workload``,
  seeds 1 to 20, random initial values: 120 of 120 pass.
- All eight runs from all ones (``+verilator+rand+reset+1``): 8 of 8 pass.
- The four-state reset simulation of the top (``tools/reset_sim.sh``): pass,
  86 control outputs (712 bits), none unknown after reset.

The two new bench checks were each seen to fail on a bad design, with
sign-off's bench check (lock, design, bench) in a scratch copy:

- The bench of commit 4dc349e on the RTL of commit c7fccd9, whose divider
  stops in the reset: 0 of 8 runs pass, each with
  ``ERROR 9.450 ns: cfg_phase stayed 0 for two core cycles``.
- The RTL of commit 4dc349e with the cfg flops released two core cycles early
  (``cfg_release_q[7]`` in place of ``cfg_release_q[9]``): run ``resets``
  fails with ``port 0: AXI handshake outputs not 0 in the configuration
  reset`` at 2379.85 ns, and the other 18 items pass.

These runs are not a check of the project: the netlist-level decision is
sign-off's gate-level check on the routed top (run r23).
