Runs
====

One row per run that reached a stage. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) unless a column says otherwise; a dash is a figure the
stage does not give. After placement, cells and area count the standard cells
and taps, not the macros, and timing uses ideal clocks. From r06 on, slack is
sign-off's on the routed layout and DRC is the router's count. From r08 on,
slack is the flow's own extracted figure (``clock_final.rpt``) unless the
stage names sign-off, cells and area leave taps out, and a top's figures
leave its partitions and SRAMs out. Records of the runs that decided
something are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS core (ps)
     - TNS core (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - r01
     - mms_port
     - synthesis, depths 6, 8, 12
     - +1 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 36,845 / 37,195 / 39,066
     - 5,864 / 6,066 / 6,452
     - :doc:`r01_first_synthesis`
   * - r02
     - mms_port
     - placement, scan stitched
     - +10.5
     - 0
     - \-
     - \-
     - \-
     - 41,772
     - 6,880
     - :doc:`r02_port_place`
   * - r03
     - mms_top
     - placement, scan stitched
     - -22.8
     - -67.4
     - \-
     - \-
     - \-
     - 46,732
     - 6,629
     - :doc:`r03_top_place`
   * - r04
     - mms_port
     - placement, scan stitched
     - +38.1
     - 0
     - \-
     - \-
     - \-
     - 41,332
     - 6,822
     - :doc:`r02_port_place`
   * - r05
     - mms_top
     - placement, scan stitched
     - +16.8
     - 0
     - \-
     - \-
     - \-
     - 46,825
     - 6,640
     - :doc:`r03_top_place`
   * - r06
     - mms_port
     - GDS, sign-off timing
     - +23.3
     - 0
     - -40.3 (shift, FF)
     - 0
     - 0
     - 43,190
     - 7,014
     - :doc:`r06_port_route`
   * - r07
     - mms_port
     - GDS, sign-off timing, layout, DRC and LVS
     - +34.5
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 43,544
     - 7,068
     - :doc:`r06_port_route`
   * - r08
     - mms_port
     - GDS, PCS receive hold inside the partition
     - +28.7
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 41,960
     - 7,097
     - :doc:`r08_top_route`
   * - r09
     - mms_top
     - global route, first tree
     - -158.8
     - -151,680
     - +11.9 (FF)
     - \-
     - \-
     - 57,614
     - \-
     - :doc:`r08_top_route`
   * - r10
     - mms_top
     - detailed route, stopped at 20 to 56 violations
     - +17.2 (global route)
     - 0
     - +11.8 (FF)
     - 0
     - 20 to 56
     - 49,398
     - 7,099
     - :doc:`r08_top_route`
   * - r11
     - mms_top
     - extracted, GDS merge failed
     - +55.8
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 42,940
     - 6,578
     - :doc:`r08_top_route`
   * - r12
     - mms_top
     - GDS, first sign-off
     - +31.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 42,801
     - 6,587
     - :doc:`r08_top_route`
   * - r13
     - mms_port
     - GDS, output slew and constant nets repaired
     - +17.1
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 42,046
     - 7,085
     - :doc:`r08_top_route`
   * - r14
     - mms_top
     - GDS, port buffers, store grid
     - +65.9
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 44,952
     - 6,734
     - :doc:`r08_top_route`
   * - r15
     - mms_top
     - GDS, scan input buffers
     - +51.9
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 45,286
     - 6,736
     - :doc:`r08_top_route`
   * - r16
     - mms_top
     - GDS, stores four levels up
     - +28.6
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 45,816
     - 6,780
     - :doc:`r08_top_route`
   * - r17
     - mms_top
     - GDS, SRAM taps chosen by timing at 60 ps
     - +34.4
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 45,099
     - 6,734
     - :doc:`r08_top_route`
   * - r18
     - mms_top
     - GDS, stores aimed at 90 ps, sign-off
     - +57.7
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 45,100
     - 6,733
     - :doc:`r08_top_route`
   * - r19
     - mms_top
     - GDS, BUFx4f at the scan inputs
     - +13.9
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 45,497
     - 6,757
     - :doc:`r08_top_route`
   * - r20
     - mms_top
     - GDS, SRAM taps at 60 and 90 ps
     - +26.5
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 45,283
     - 6,748
     - :doc:`r08_top_route`
   * - r21
     - mms_top
     - GDS, SRAM taps at 75 and 90 ps, whole sign-off
     - +18.0
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 45,413
     - 6,750
     - :doc:`r08_top_route`
   * - r22
     - mms_top
     - RTL bench from random initial values, before and after the divider change
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r22_cfg_power_up`
   * - r23
     - mms_top
     - GDS on the frozen RTL (commit 4dc349e), whole sign-off
     - +13.9
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 45,411
     - 6,744
     - :doc:`r23_top_route`
   * - r24
     - both
     - synthesis on the frozen RTL, flat and by unit, and without the register keep policy
     - \-
     - \-
     - \-
     - \-
     - \-
     - 35,849 / 36,614
     - 5,803 / 16,537
     - :doc:`r24_size_report`
   * - r25
     - mms_port
     - 54% outline, GDS and views (flow figures)
     - +34.8
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 42,165
     - 7,082
     - :doc:`r25_port_outline`
   * - r26
     - mms_top
     - GDS on partition r25, SRAM rows at 75 and 90 ps; schedule read-back failed
     - +29.1
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 45,051
     - 6,707
     - :doc:`r26_sram_offsets`
   * - r27
     - mms_top
     - SRAM rows at 95 and 105 ps; schedule read-back failed
     - +34.5
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 45,621
     - 6,762
     - :doc:`r26_sram_offsets`
   * - r28
     - mms_top
     - SRAM buffer chain with a chosen entry; flat timing failed (spread, shift hold)
     - +18.3
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 45,038
     - 6,717
     - :doc:`r26_sram_offsets`
   * - r29
     - mms_top
     - partition clock pins behind a buffer, clock select six levels up; flat timing passed
     - +28.4
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 44,625
     - 6,682
     - :doc:`r29_top_route`
   * - r30
     - mms_top
     - GDS after the cfg_phase fix; BUFx4 on the core trunk, schedule read-back failed (11 of 14)
     - -3.4
     - -4.6
     - +8.5 (FF)
     - 0
     - 0
     - 50,765
     - 7,209
     - :doc:`r30_cfg_phase`
   * - r31
     - mms_top
     - GDS with BUFx8 and BUFx12f only; schedule 2 of 14 and flat core spread (110.1 ps) failed
     - +19.5
     - 0
     - +1.9 (FF)
     - 0
     - 0
     - 47,300
     - 6,925
     - :doc:`r30_cfg_phase`
   * - r32
     - mms_top
     - GDS with the SRAM taps off the trunk; schedule 14 of 14, flat core spread (106.0 ps) failed
     - +25.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - not kept
     - 6,690
     - :doc:`r32_sram_taps`
   * - r33
     - mms_top
     - GDS with the partition pins on the leaves; schedule 14 of 14, flat timing passed (spread 80.4 ps)
     - +42.1
     - 0
     - +3.7 (FF)
     - 0
     - 0
     - 44,760
     - 6,766
     - :doc:`r32_sram_taps`
   * - r34
     - both
     - release run: make signoff in a clean clone of b807ab9; layouts byte for byte those of r25 and r33; sign-off PASS (partition) and OPEN on the placement tool row (top), own checks passed
     - +44.6 / +46.7 (sign-off)
     - 0
     - +8.7 / +10.8 (sign-off, FF)
     - 0
     - 0
     - 42,165 / 44,760
     - 7,082 / 6,766
     - :doc:`signoff`
   * - r35
     - mms_port
     - timing views with the input checks corrected, on the 1.0 databases; model against flat timing at most +2.4 ps optimistic in setup and +0.9 ps in hold (1.0 views: +6.7 ps in hold)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r35_partition_model`
   * - r36
     - mms_port
     - synthesis without the register keep policy, sign-off logic group on it; RTL check failed (197 registers), equivalence check passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,246
     - 5,758
     - :doc:`r36_keep_policy`
   * - r37
     - mms_port
     - ECO on the routed 1.0 partition: 7 registers, 1 inverter and 1 tie cell out, 7 cells in their sites, 30 nets routed again, no cell moved; sign-off 27 checks pass, equiv undecided on 65 CRC registers (listed, own equivalence check passes)
     - +44.6 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0
     - 0
     - 42,163
     - 7,080
     - :doc:`r37_eco_registers`
   * - r38
     - both
     - release run of 1.1: make signoff in a clean clone of 7f9c529; ECO'd partition and 1.1 top byte for byte those of r37; sign-off OPEN on the listed equiv row (partition) and on the placement tool row and levels (top), own checks passed
     - +44.6 / +46.7 (sign-off)
     - 0
     - +8.7 / +6.5 (sign-off)
     - 0
     - 0
     - 42,163 / 44,760
     - 7,080 / 6,766
     - :doc:`signoff`
   * - r39
     - both
     - power of release 1.1 by kind, unit and bank (sign-off's results of r38), and the worst D-pin slack of every bank at SS; no layout changed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r39_power_baseline`
   * - r40
     - both
     - flat timing on the 1.1 databases counting the clocked register pins; shift left no pin untimed
     - +34.8 (flat, func)
     - \-
     - +2.6 (flat, shift, FF)
     - \-
     - \-
     - \-
     - \-
     - :doc:`r40_shift_gated_registers`
   * - r41
     - mms_port
     - trial partition of 2.0 with 202 inferred gates, routed; gated branches read back against the free registers (latest +8.7 ps at SS)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r41_trial_partition`
   * - r42
     - mms_port
     - seven routed power trials, sign-off's power check alone; 21.88 mW in 1.1 down to 18.22 mW (t8, weight 5 on power in synthesis)
     - +24.1 (t8)
     - 0
     - \-
     - \-
     - \-
     - \-
     - \-
     - :doc:`r42_power_trials`
   * - r43
     - both
     - first full build of 2.0 in the development checkout: partition sign-off PASS (28 checks, 18.219 mW), top sign-off OPEN on the tool: placement row only (29 checks, 190.12 mW), own checks passed after the proofs' path fix; not a release run
     - +28.4 / +28.9 (sign-off)
     - 0
     - +8.0 / +10.9 (sign-off, FF)
     - \-
     - 0 / 0
     - 42,231 / 44,713
     - 7,030 / 6,666
     - :doc:`r43_lp_development`
   * - r44
     - both
     - 2.0 with the repairs of seven functional faults, both levels to GDS and whole sign-off (commit 474c588): partition PASS (28 checks, 18.383 mW), top OPEN on the tool: placement row only (29 checks, 190.47 mW), own checks passed after two skew-schedule tap rules; not a release run
     - +36.6 / +15.3 (sign-off)
     - 0
     - +8.3 / +9.9 (sign-off, FF)
     - \-
     - 0 / 0
     - 42,432 / 43,946
     - 7,082 / 6,630
     - :doc:`r44_repairs`
   * - r45
     - both
     - 2.0 with the repair of the line-ended frame's close (commit d19d203), both levels to GDS from synthesis and whole sign-off (commit b53bb15, made twice, the first cut off by a machine stop): partition PASS (28 checks, 17.875 mW), top OPEN on the tool: placement row only (29 checks, 189.42 mW), own checks passed; not a release run
     - +33.1 / +24.2 (sign-off)
     - 0
     - +7.8 / +9.7 (sign-off, FF)
     - \-
     - 0 / 0
     - 41,611 / 44,985
     - 7,002 / 6,718
     - :doc:`r45_line_end_restart`
   * - r46
     - both
     - r45's RTL and layout scripts with the bench run ``end_word_errors`` (commit 20fce4c), both levels to GDS from synthesis and whole sign-off from an empty build folder: partition PASS (28 checks), top OPEN on the tool: placement row only (29 checks), every recorded figure equal to r45's, own checks passed; not a release run
     - +33.1 / +24.2 (sign-off)
     - 0
     - +7.8 / +9.7 (sign-off, FF)
     - \-
     - 0 / 0
     - 41,611 / 44,985
     - 7,002 / 6,718
     - :doc:`r46_end_word_errors`
