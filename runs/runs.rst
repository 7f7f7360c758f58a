Runs
====

Setup figures are at the slow corner in the flow's own timing (placement
estimates before the tree, global route estimates after it) unless they
name sign-off, hold is the worse of both corners, and area is standard-cell
area without fillers (after the tree from run 006 on). The global route
overflow counts tracks over the adjusted capacity; in runs 006 to 009 no
edge was short of real tracks.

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
   * - 006
     - 9e57947 and the flow of 3aa6a5d with M5 every 10.8 um (trial)
     - GDS; sign-off structure, crossings, slack and IR
     - -302 (sign-off, func SS; 13 endpoints)
     - -0.44 (func SS)
     - -7 (shift FF, 3 endpoints)
     - 1,985
     - 0
     - 17,550
   * - 006b
     - as 006 with the tree steps of 006e893 (trial)
     - GDS; skew report
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 007
     - 14d86cd (RTL of 9e57947)
     - GDS, whole sign-off run, project scripts
     - -27 (sign-off, func SS; 27 endpoints)
     - -0.23 (func SS)
     - met in every mode and corner
     - 10,607
     - 0
     - 17,454
   * - 008
     - ece9927 (RTL of 9e57947)
     - GDS, whole sign-off run, project scripts
     - -116 (sign-off, mbist SS; 276 endpoints)
     - -8.3 (mbist SS)
     - met in every mode and corner
     - 7,134
     - 0
     - 17,484
   * - 009a to 009f
     - trials between d8033e0 and 39f571c, see the record
     - GDS; sign-off slack and electrical
     - +7.1 to -57.7 (sign-off, SS)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 009
     - 782aa54 (RTL of 9e57947)
     - GDS, whole sign-off run, project scripts
     - -16.4 (sign-off, func, capture and mbist SS; 3, 3 and 9 endpoints)
     - -0.044 (mbist SS)
     - met in every mode and corner
     - 5,899
     - 0
     - 18,943
   * - 010
     - ebc2635 (flow of 782aa54), clean build in a CI trial
     - GDS; sign-off slack and electrical
     - +3.6 (sign-off, every mode)
     - 0
     - met in every mode and corner
     - n/a
     - 0
     - n/a
   * - 011a
     - ebb71e9, two clean builds side by side
     - GDS; sign-off slack and electrical
     - +3.6 (sign-off, every mode)
     - 0
     - +10.6
     - 5,736
     - 0
     - n/a
   * - 011b
     - ed5de3d (idle gating; outline grown to 326.214 x 233.010 um)
     - GDS; sign-off slack and electrical
     - +11.9 (sign-off, every mode)
     - 0
     - +13.2
     - n/a
     - n/a
     - n/a
   * - 011c
     - c6f1b54 (freeze outline)
     - GDS
     - -7.1 (ECO, one gate enable)
     - n/a
     - +9.2
     - n/a
     - n/a
     - n/a
   * - 011d to 011g
     - trials of group gates fixed in place, see the record
     - tree or GDS
     - -79.5 to -145.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 011h
     - 488b503 (gates beside their flops)
     - GDS
     - -5.4 (ECO, clockgate$_435)
     - n/a
     - +9.0
     - n/a
     - n/a
     - n/a
   * - 011i
     - a9c2afa's flow, trial build
     - GDS; sign-off slack
     - +8.6 (sign-off, every mode)
     - 0
     - +12.0
     - n/a
     - n/a
     - n/a
   * - 011
     - f1a5f83, release 1.0, clean checkout
     - GDS, whole sign-off run, project scripts, hand-off views
     - +8.6 (sign-off, every mode)
     - 0
     - +12.0
     - 8,230 (0 edges short of tracks)
     - 0
     - 18,295 (sign-off)
   * - 012a
     - 0ec9632 (root inverters sized up), clean checkout
     - GDS, whole sign-off run, project scripts
     - +8.6 (sign-off, every mode)
     - 0
     - +12.0
     - 8,230 (0 edges short of tracks)
     - 0
     - 18,295 (sign-off)
   * - 012b
     - trials 1 to 9 of the skew balance, copied build folder
     - GDS; skew report; sign-off slack for trial 9
     - +5.0 (sign-off, trial 9)
     - 0
     - +11.3
     - n/a
     - n/a
     - n/a
   * - 012
     - 0c1742f, release 1.1, clean checkout
     - GDS, whole sign-off run (SIGNOFF PASS), project scripts, equivalence, hand-off views
     - +5.0 (sign-off, every mode)
     - 0
     - +11.3
     - 8,230 (0 edges short of tracks)
     - 0
     - 18,384 (sign-off)
   * - 013a
     - b9af24d with the designed tree (trial A), empty build folder
     - ECO stage, stopped in its third setup pass
     - -41.4 (global route); -307.4 (ECO, third pass)
     - -0.3 (global route)
     - +1.0 (global route)
     - 8,274 (0 edges short of tracks)
     - n/a
     - n/a
   * - 013c
     - trial C (slew aim 55 ps), from trial A's placement
     - ECO stage; the final extraction refused the layout (shorts)
     - -42.2 (global route); -230.0 (ECO)
     - -0.3 (global route)
     - +6.3 (global route)
     - n/a
     - n/a
     - n/a
   * - 013e
     - trial E (length bound for the router), from trial A's tree
     - detailed routing
     - -41.4 (global route, as 013a)
     - -0.3 (global route)
     - +1.0 (global route)
     - as 013a
     - n/a
     - n/a
   * - 013f
     - trial F (100 um between tree cells), from trial A's placement
     - global route, stopped
     - -112.0 (global route)
     - -6.4 (global route)
     - -71.2 (global route, after 26,608 hold buffers)
     - n/a
     - n/a
     - n/a
   * - 013h
     - 23fe179 with the designed tree and CLOCK_ROOT_PLACE = south (trial H), from trial A's synthesis
     - global route, stopped
     - -268.1 (global route)
     - -258.5 (global route)
     - +1.4 (global route, after 23,416 hold buffers)
     - n/a
     - n/a
     - n/a
   * - 013
     - 3de52cc (release tree, CLOCK_TREE = builder), the reference build's folder; CI trial of 36aa5b0 on a clean checkout
     - GDS, whole sign-off run (SIGNOFF PASS), project scripts; CI passed
     - +5.0 (sign-off, every mode)
     - 0
     - +11.3
     - 8,230 (0 edges short of tracks), the layout of run 012
     - 0
     - 18,384 (sign-off)
   * - 014
     - cec8b24 (ECO layout), 1e4c453 (configuration), release 1.1's final layout as start
     - ECO on the routed layout to GDS, project checks passed, whole sign-off run of release 1.2 (SIGNOFF PASS, 29 checks); CI passed on e6edef3
     - +4.98 (sign-off, func, capture and mbist at SS; 0.05 below release 1.1's)
     - 0
     - +11.3 (unchanged)
     - n/a (ECO reroute)
     - 0
     - 18,389 (sign-off; release 1.1 + 53 cells)
   * - 015
     - e1e5de8 (ECO layout and configuration), release 1.2's final layout as start
     - ECO on the routed layout to GDS, project checks passed, whole sign-off run of release 1.3 (SIGNOFF PASS, 29 checks); CI passed on e1e5de8
     - +2.35 (sign-off, func, capture and mbist at SS)
     - 0
     - +11.3 (unchanged)
     - n/a (ECO reroute)
     - 0
     - 18,391 (sign-off; release 1.2 + 13 cells)
   * - 016
     - e5c3855 (release 1.3's layout and configuration, unchanged)
     - make signoff as one call on a clean checkout, exit 0 in 93 minutes (SIGNOFF PASS, 29 checks); make fails whole on that build
     - +2.35 (sign-off, as run 015)
     - 0
     - +11.3 (unchanged)
     - n/a (same layout)
     - 0
     - 18,391 (sign-off)
