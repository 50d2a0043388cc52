Runs
====

One row per run that reached a stage. Slacks are func mode at SS with 5%
OCV and 20 ps uncertainty, from the stage's own report; hold, overflow and
DRC are blank until the stage that measures them has run. Area is placed
standard-cell area plus SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - rta_antenna
     - 924ac5b (NUM_TRP 4)
     - synthesis
     - -138 (estimate)
     -
     -
     -
     -
     - 28,137
     - ``antenna_01_trial_synthesis.rst``
   * - 2
     - rta_antenna
     - a5b274b
     - placement
     - -12.5
     - -12.5
     -
     -
     -
     - 19,024
     - ``antenna_02_placement.rst``
   * - 3
     - rta_top
     - 5f54367
     - placement
     - +15.6
     - 0
     -
     -
     -
     - 12,650 cells + 22,464 SRAMs
     - ``top_01_placement.rst``
   * - 4
     - rta_antenna
     - 0284aaf
     - detailed routing
     - +23.8
     - 0
     - +5.6
     - 0
     - 0
     - 10,759 cells + 8,424 SRAMs
     - ``antenna_03_route.rst``
   * - 5
     - rta_antenna
     - e61edfc
     - detailed routing
     - +15.8
     - 0
     - +6.1
     - 0
     - 0
     - 10,729 cells + 8,424 SRAMs
     - ``antenna_04_second_repair.rst``
   * - 6
     - rta_top
     - e61edfc
     - placement
     - -14.5
     - -89.3
     -
     -
     -
     -
     - ``antenna_04_second_repair.rst``
