r30 and r31: the top after the cfg_phase fix
============================================

The top's whole sign-off of run r29 reported a new mutant survivor in the
divider, and the bench run written for it (``config_resets``) found a fault
of the frozen RTL: after a configuration reset released in one of the two
phases, ``cfg_phase`` was 1 in the core cycle ending at the seventh edge,
where ``cfg_clk`` does not rise. Sign-off's bench check on that RTL:

.. code-block:: text

   FAIL  bench        19 of 20 items passed, 146 s
           fail run/test=config_resets: BENCH FAIL (4 errors), after: ERROR 72.250 ns: reset of 8 core cycles from phase 0: cfg_phase 1 in the core cycle ending at edge 7

Commit 47b4c57 takes the phase register's clear from the second stage of the
release chain. With it the bench passes 20 of 20 items at the top and 13 of
13 at the partition, and sign-off's mutant check gives 29 of 30 and 19 of 20
at the top (the divider survivor is caught; the receive FIFO bit, answered
by a proof, and the check-entry test of port 3 remain) and 30 of 30 and 20
of 20 at the partition; coverage is unchanged (97.5/97.4% and 97.5/97.0%).
The partition's netlist does not change.

r30: the top rebuilt
--------------------

Synthesis gave 36,595 cells in place of 36,598, and from there the layout
differed. The tree builder put BUFx4 on two upper levels of the
``core_clk`` trunk:

.. code-block:: text

   clkbuf_2_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)    52.05
   clkbuf_3_0_0_core_clk/Y (BUFx4_ASAP7_75t_L)    55.85
   clkbuf_4_0_0_core_clk/Y (BUFx8_ASAP7_75t_L)    58.66
   Clock report final: core_clk           -3.4         -4.6          8.5
   mms_top: hold buffers 7395, 602.5 um2 of 7209.1 um2 cell area (8.36%)
   mms_top skew schedule: 14 sinks, 11 failed

In run r29 the same levels were BUFx12f at 20 to 25 ps. The top's registers
came about 100 ps later than the partitions' (latency up to 512 ps at the
tree step), setup missed, hold repair took 7,395 buffers and the SRAM
offsets and the divider row left their rows.

r31: no BUFx4 in the top's tree
-------------------------------

The top's buffer list was cut to BUFx8 and BUFx12f:

========================== ======== ======== ========
figure                     r29      r30      r31
========================== ======== ======== ========
setup, flow, SS (ps)       +28.4    -3.4     +19.5
core spread, flat (ps)     82.5     \-       110.1
hold, flow, FF (ps)        +8.4     +8.5     +1.9
cells                      44,625   50,765   47,300
hold buffers               1.65%    8.36%    4.66%
schedule rows passing      14       3        12
core insertion, top (ps)   397      \-       430
========================== ======== ======== ========

Flat timing of r31 on partition r25 fails on the core spread, and the
schedule read-back on two rows:

.. code-block:: text

   FAIL func SS: spread 110.1 ps is over 100 ps
   PASS func FF: worst hold slack 1.8 ps, spread 79.2 ps, insertion 272.1 ps
   PASS shift FF: worst hold slack 0.7 ps, spread 79.2 ps, insertion 272.1 ps
   group        sinks  earliest    latest    spread
   top           8662     320.0     430.0     110.1
   u_port0       8253     327.9     406.4      78.5

Without BUFx4 the top's own registers spread from 320 to 430 ps, so the
spread is now the top tree's own, not the partitions' against the top.
Two rows fail, the banks of port 1: ``u_reasm1.u_bank1`` came 41.9 ps
early at SS against 100 (the tree step had estimated 96.7 ps at that tap)
and took 65 hold buffers, and ``u_reasm1.u_bank0`` took 6. The gap between
the estimate and the routed offset, 55 ps here and up to 20 ps in earlier
runs, has not been traced. The worst hold in the flow is +1.9 ps on
``cfg_clk`` at FF, and +0.7 ps in flat timing in shift at FF. This top has
not had a whole sign-off run; runs r25 and r29 on commit 8342eea remain the
signed-off databases. The top's tree on the new netlist is the next work:
the builder's choice of buffers on the trunk moved the top's insertion by
100 ps between two netlists that differ by three cells.
