Runs
====

One row for each run that decided something. WNS and TNS are of the
sample clock at the slow corner, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells / area
   * - :doc:`sizing`
     - a265c38
     - synthesis, CORRELATORS 3 to 8
     - 
     - 
     - 
     - 
     - 
     - 151,102 to 222,808 cells
   * - :doc:`placement-1`
     - a265c38
     - detailed placement
     - +0.008
     - 0.000
     - not run
     - not run
     - not run
     - 62.3% of the L core
