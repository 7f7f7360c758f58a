Runs
====

Setup figures are at the slow corner in the flow's own timing (placement
estimates before the tree, global route estimates after it), hold is the
worse of both corners, and area is standard-cell area without fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - eb2aca9
     - synthesis
     - -76 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,536
   * - 002
     - f35e214
     - placement
     - 0 (worst +30.4)
     - 0
     - +1.0
     - n/a
     - n/a
     - 16,983 (63% utilization; 60.02% at the floorplan)
   * - 003
     - f35e214 and the clock tree scripts, uncommitted
     - clock tree
     - -650.4
     - -305.3
     - +7.0
     - n/a
     - n/a
     - 17,820
   * - 003b
     - as 003, divider toggle at the gate output
     - clock tree
     - -689.9
     - -404.4
     - -536.4
     - n/a
     - n/a
     - 17,868
   * - 004
     - as 003
     - detailed route
     - -452.6
     - -122.3
     - +7.1
     - 5,638
     - 12
     - 48,328 with macros (66%)
   * - 005
     - a74edfc, flow of fd39851
     - GDS and one whole sign-off run
     - -355 (sign-off, func SS; 6 endpoints)
     - -1.6 (func SS)
     - met in every mode and corner
     - 5,728
     - 0
     - 18,082 (cells without fill and taps; 65% with macros)
