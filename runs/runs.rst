Runs
====

One row per run that reached a stage. Slack figures are at the slow corner
(SS, 0.63 V, 100 C) unless a column says otherwise; a dash is a figure the
stage does not give. Records of the runs that decided something are in this
folder.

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
