Runs
====

One row per run that reached a stage. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) unless a column says otherwise; a dash is a figure the
stage does not give. After placement, cells and area count the standard cells
and taps, not the macros, and timing uses ideal clocks. From r06 on, slack is
sign-off's on the routed layout and DRC is the router's count. Records of the
runs that decided something are in this folder.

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
