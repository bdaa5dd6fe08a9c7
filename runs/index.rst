Kerrera-BMRX runs
=================

One row for each run that decided something. Slacks are at the slow
corner in func mode unless the row says otherwise; hold is at the fast
corner.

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
     - Area (um2)
   * - r01
     - 5c6311e
     - synthesis
     - -2 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 8,776
   * - r02
     - 319206e
     - placement
     - +24.7
     - 0
     - not run
     - 0.097 (placement)
     - not run
     - 9,796
