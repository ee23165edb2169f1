Runs
====

Every run that decided something, in order. Setup and hold slack are at the slow (SS) corner with 5% derates and
the specification's uncertainty; before the clock tree they use ideal clocks. Overflow counts global-route gcell
edges over their real track capacity. Area is standard-cell area in um2 (macros, 4,985 um2, excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `First synthesis <01_first_synthesis.rst>`_, eight lanes
     - e1aeb2e (``LANES`` 8)
     - global route
     - +14.2
     - 0
     - -6.2
     - 0
     - not run
     - 134,642
     - 19,278
   * - `Trial placement <02_trial_placement.rst>`_, four lanes
     - dfbdf1d
     - global route
     - +31.4
     - 0
     - -8.0
     - 0
     - not run
     - 72,540
     - 10,334
