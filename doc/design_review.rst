Design review
=============

The plan was read against the requirements by readers who had no part in
it, working concrete cases through it. Each fault below was shown with a
failing case. The specification carries every fix. The last column names
the bench run (:doc:`verification`) or the flow run (``runs/``) that covers
the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Writes took a reassembly bank before reads. With receive writes in 5
       of 8 cycles on alternating banks, reads ran at exactly the arrival
       rate, so a 200-cycle ``rx_pre_ready`` stall left a backlog that never
       drained and four stalls filled the buffer.
     - high
     - Reads win the bank. A conflicting write waits in a two-entry queue,
       which wins only when full.
     - run ``stalls``; Murphi pipeline model
   * - R2
     - The 9-cycle express cut missed whenever the transmit FIFO was full,
       its normal state under load, and an assertion inside the merge
       could not see both ends.
     - high
     - Credit-based issue, preemptable CRC ahead of the cut select, stream
       input register at the partition edge, stages numbered in the
       specification, assertion in ``mms_port``.
     - run ``cut_rule`` with the assertion live
   * - R3
     - Express and preemptable words shared the receive FIFO, so a short
       ``rx_exp_ready`` stall overflowed it and lost both classes. A
       transmit ``valid`` gap idled the line inside a frame.
     - high
     - Receive FIFO read every cycle, express elastic buffer with a stated
       limit, frames past it ended with ``error`` and counted. Long transmit
       gaps end the frame with ``/E/`` and are counted.
     - run ``stalls``
   * - R4
     - A transmit reset alone cleared only the FIFO pair. The merge resumed
       mid-frame after release, so the line saw data with no start.
     - high
     - The transmit reset aborts the core half of the transmit path, both
       transmit ``ready`` are 0 during it, and the rest of each open input
       frame is discarded and counted.
     - run ``resets``
   * - R5
     - A receive reset left verification succeeded. A configuration write
       that disabled preemption could land while a frame was preempted, and
       its remainder went out without SMD-C.
     - high
     - Receive reset restarts verification. The active flag reaches the
       merge through a shadow register that loads only between preemptable
       frames.
     - runs ``verify`` and ``resets``; Murphi message model
   * - R6
     - The partition outline came from synthesized area at 54%, which ends
       near 62% routed once scan, hold buffers and the tree are added.
     - high
     - 54% is the routed figure. The first outline is set at about 46% of
       synthesized area and corrected by the routed figure.
     - floorplan check on the placed database (CI), routed utilization at
       sign-off
   * - R7
     - The 600 ps core insertion was not split between the levels, and a
       top trunk, an RVT partition tree and a late offset reached 640 ps.
     - high
     - About 150 ps for the top trunk and 320 ps inside a partition, late
       offsets capped by the flat arrival, LVT clock buffers allowed.
     - flat timing of the routed hierarchy (``make flat-timing``), run r12:
       core insertion at most 378 ps and spread 94.2 ps at SS
   * - R8
     - Offsets on one-cycle loop registers cancel and only cost insertion
       and hold.
     - medium
     - No offsets on loop registers. Offsets only next to loops or SRAMs
       where a path report shows gain.
     - skew schedule read-back (``make mms_top-schedule``), run r12: the
       twelve SRAMs at 45 to 66 ps and no register offset. The divider
       flop's root tap is part of ``cfg_clk``'s source, and its only
       one-cycle loop is with itself, where the offset cancels at no cost.
   * - R9
     - With registered full and empty flags and five stages after the
       merge, the transmit credit loop needed about 10 words, starving the
       line at depths 6 and 8. Depths 6, 10 and 12 broke the power-of-two
       full test.
     - medium
     - Full and empty from the second synchronizer stage, at most two
       registers after the merge select, loop derived in the
       specification, symmetric Gray subrange for other depths.
     - line-rate workload at depths 6 and 12, recorded in ``runs/``
   * - R10
     - A stream that marks only its last word hides the bytes left, so a
       cut could leave a final fragment under 64 bytes.
     - medium
     - Lookahead queue ahead of the cut point. A cut needs 60 data bytes in
       view, and an unfilled queue blocks it.
     - run ``cut_rule``
   * - R11
     - "A frame in flight ends with error on its stream" cannot hold for a
       core reset or for the transmit inputs, and a transmit FIFO reset to
       zeros put data bytes on the line.
     - medium
     - Per-domain reset rules in the specification, idles from
       ``mms_pcs_tx`` in and after reset.
     - run ``resets`` with the stream checker and the PCS monitor

Second review
-------------

These cases were found by reading the plan, before the RTL existed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A reset synchronizer asserts asynchronously, so at one core edge a
       frame-open flag can clear while the flop that must send the end with
       ``error`` still sees the old reset. The end is then never sent.
     - high
     - Every synchronizer output passes two plain flops of the destination
       clock before any logic uses it, so all flops see the reset on the
       same edge.
     - run ``resets``
   * - S2
     - Preemption enabled in the middle of a frame sent with SFD lets the
       shadow register load (no frame is preempted), and the frame is then
       cut. The partner discards both parts.
     - high
     - Every frame's delimiter is fixed when it starts, so a frame started
       with SFD is never cut. The shadow loads only while no SMD-S frame is
       open, and it carries the verification result too.
     - run ``verify``
   * - S3
     - The registered cut decision lets one more word go, so a four-word
       queue that allowed the cut with 64 bytes left a 52-byte last
       fragment.
     - high
     - Five-word queue. Only the bytes behind the word that leaves in the
       decision cycle count as left.
     - run ``cut_rule``
   * - S4
     - A core reset alone reset the divider, so a ``cfg_clk`` edge that
       ``cfg_phase`` had announced never came and an AXI write was lost.
     - high
     - The divider and ``cfg_phase`` take only the configuration reset,
       synchronized to ``core_clk``.
     - run ``resets``
   * - S5
     - The top's IR budget counted only the SRAMs, not the four
       partitions, so the two levels' results could add to under 3% on
       paper while the real drop exceeded it.
     - medium
     - The top's drop analysis takes each partition as a load at its M6
       supply pins, at the power measured under the sustained workload.
     - top IR in sign-off, runs r21 and r23: each partition a 22.0 mW load (its own
       run's figure under the workload), 1.88% against the top's 2%

Power review
------------

These cases were found by reading the plan of release 2.0, before any clock
gate was inferred.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Inferred gates with ``test_mode`` on ``SE``: with ``test_mode`` at 1
       and the enable at 0 (a slot of ``u_tx_merge.pre_slot_data`` with no
       push), the netlist loads the bank while the RTL holds it. Sign-off's
       equivalence and the CI check hold only ``scan_en`` at 0, so every
       inferred gate fails both.
     - high
     - Every inferred gate takes ``scan_en`` on ``SE``. Synthesis ties the
       pin off, and the synthesis script moves it to ``scan_en`` and stops
       unless every inferred gate was moved. Scan stitching puts those pins
       on the ``scan_en`` tree.
     - ``make equiv`` on the placed 2.0 partition with the gates proved as
       enables, and NOT-EQUIVALENT on copies with one gate's ``SE`` on
       ``test_mode`` or its ``ENA`` inverted; sign-off's equiv and rtl on
       both 2.0 levels (runs r44 and r45)
   * - P2
     - The tree builder balances gated branches coarsely, and an ICGx1
       adds 40 to 95 ps at SS. Thousands of gated flops could break the
       80 ps and 100 ps skew budgets and hold at FF.
     - high
     - Synthesis with a weight on power puts each bank behind few gates,
       and the tree builder gives each gate a buffered subtree balanced
       against the free flops. The tree has no fixed root cell, which had
       gone behind every gate.
     - trial partition, runs r41 and r42; ``make mms_port-gates`` and
       ``mms_top-gates`` (each gated branch against the free flops), layout
       figures and flat timing on both routed 2.0 levels (runs r44 and
       r45)
   * - P3
     - An enable is timed to the gate's clock pin, which is early by the
       gate's own delay, so it loses 65 to 130 ps against the same logic
       at the bank's D pins.
     - medium
     - A bank is gated only where its enable's path to the bank's D pins
       had at least 62 ps at SS in the routed 1.1 level: 42 ps that the
       gate took in the trial and 20 ps in hand. Enables from the transmit
       cut decision and the CRC compares are not listed.
     - enable slacks of the trial, run r41; ``make <level>-gates`` (ENA
       setup at SS and hold at FF); sign-off's slack on both levels (runs
       r44 and r45)
   * - P4
     - With ``ENA`` or ``SE`` held at 1 the timer may pass no rising edge
       through a gate, so the router and flat timing could leave the
       registers behind gates untimed in shift and still report a figure.
     - medium
     - Shift paths are repaired through the functional constraints with
       ``scan_en`` free and ``test_mode`` at 0. Flat timing counts the
       clocked register pins of every run, fails when shift clocks fewer
       than func, and in shift puts the case analysis on every load but the
       gates' test pins.
     - ``tests/cases/flat_timing/bad_shift_untimed_gates.txt`` in
       ``make checks-test``; run r40 (no pin left out in 1.1); the shift
       runs of 2.0 with the counts printed (runs r44 and r45)
