Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - trial-1
     - see record
     - placement
     - -77.1
     - -23,902
     - not run
     - not run
     - not run
     - 20,407 um2 synthesized (cells and macros)
