r42: clock gates, tree and synthesis trials on the 2.0 partition
================================================================

Release 2.0 must bring the partition to 19.0 mW or less under the sustained
workload (sign-off's ``power_mw``, TT). We took the partition through the
2.0 flow to the routed database seven times, each time with one change, and
ran sign-off's power check alone on each (``signoff run --only power`` on a
copy of ``signoff/mms_port_lp.toml`` pointed at the trial's build). The first
trials are also the trial partition of review finding P2 (run r41).

Trials
------

===== ============================================================ ===== ======== ===== ====== ===== ===== ===== ======
trial change against the trial before                                gates power mW  flops  clock  gates logic hold   setup
===== ============================================================ ===== ======== ===== ====== ===== ===== ===== ======
1.1   release run r38 (RTL gates only)                                23  21.88    12.02  4.14   0.02  5.18  0.53   n/a
t2    plan's banks: CRC holds, stream skid and output registers,    144  22.48    11.28  5.04   0.24  5.30  0.62  +17.0
      pre_slot_state (1,152 bits)
t3    test_mode timed for synthesis; banks by 1.1 D-pin slack:      202  20.98    10.31  4.71   0.20  5.18  0.58  +23.2
      slot data and state, u_tx_pre_reg, one CRC hold (1,616 bits)
t4    tree built without a fixed root cell                          202  20.24    10.27  3.86   0.18  5.35  0.59  +29.1
t5    banks by the enable-path rule: CRC hold and state             298  19.30     9.48  3.95   0.25  4.97  0.65  +30.5
      registers and carry_q added (2,340 bits)
t8    synthesis with a weight of 5 on power                          37  18.22     9.47  3.28   0.05  4.81  0.62  +24.1
===== ============================================================ ===== ======== ===== ====== ===== ===== ===== ======

Columns: sign-off's total, then our split of its ``power/instances.tsv``
into flops, clock buffers, clock gates, other logic and hold buffers (mW),
and the router's own core_clk setup slack at SS after routing (ps).

- t2 cost more than it saved. Synthesis gave every eight bits a gate, the
  tree builder put the root cell of ``CTS_ARGS`` (BUFx16f) behind 174 of the
  gates, and the clock buffers rose by 0.9 mW against 0.74 mW saved in the
  flops. The slot data banks got no gate: their enables read a reset
  synchronizer output, which ORs in ``test_mode``, a port without timing, so
  synthesis took the enables as untimed. ``constraints/mms_port_gating.sdc``
  times ``test_mode`` for synthesis only.
- t4 gives the tree builder the buffer list alone (``flow/mms_port/lp.mk``).
- t5 replaces the plan's D-pin rule with the slack of the enable's own path
  to the bank's D pins in 1.1: 172 to 415 ps for the CRC units, whose D pins
  had 35 to 92 ps through their data paths, which the gate leaves alone.
- t8 puts the 2,340 bits behind 37 gates instead of 298, and the tree
  builder gives each its own buffered subtree, as review finding P2 asks.
  The clock buffers fell from 662 to 397. Hold buffers rose to 3,600
  (4.4% of the area, against 8%).

Two trials were stopped. Power recovery after timing repair
(``repair_timing -recover_power 100`` with 25 ps of setup kept) resized no
cell, and the stock flow's own recovery step stops on two corners (STA-0103).
A leaf slew of 50 ps (``-max_slew``) gave 747 clock buffers and 12.5 ps of
setup, so its power was not measured.

t8's settings are those of the Makefile and ``flow/mms_port/lp.mk`` from
this run on. Not checked on the trials: timing in sign-off, the shift mode,
and every check but power.
