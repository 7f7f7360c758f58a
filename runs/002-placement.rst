Run 002: floorplan and placement
================================

The netlist of LANES = 2 (80,548 cells, 23,575 flops, 891 inferred clock
gates) was placed with the committed layout flow (commit f35e214, RTL of
commit b5e22c1). The floorplan takes the synthesized cell area, the growth of
the scan swap and the 20 macros at 60% of the core, on a 1.4:1 die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 325.836 x 232.740 um (1.4000:1)
   * - Core
     - 321.516 x 228.420 um
   * - Utilization at the floorplan
     - 60.02% (cells 12,991.6 um2, scan growth 1,718.3 um2, macros 29,366.4 um2)
   * - Utilization after placement and repair
     - 63%
   * - Scan
     - 23,547 flops swapped, 24 kept plain, 16 chains in 4 groups, 5 lockup latches
   * - Setup at the slow corner
     - WNS 0, TNS 0, worst slack +30.4 ps
   * - Hold at the fast corner
     - worst slack +1.0 ps

Timing is read with ideal clocks, 5% OCV and 25 ps setup uncertainty, on
placement wire estimates. Before repair the detailed placement missed by
383 ps (TNS -113.7 ns over 1,140 endpoints). Repair left every endpoint met.

The worst paths at the slow corner run inside the lanes, through the stack
pool and the upper rank unit, and one from the shadow configuration into a
lane's child flags:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``g_lane[1].u_lane.s9_upper_value[33]``
     - ``g_lane[1].u_lane.u_pool.returned_valid``
     - 30.4
   * - ``u_config.u_engine.shadow_sentinel_row[1]``
     - ``g_lane[0].u_lane.child_flags[1]``
     - 32.1
   * - ``g_lane[1].u_lane.s9_upper_value[34]``
     - ``g_lane[1].u_lane.u_pool.place_entry[1][7]``
     - 34.1
   * - ``g_lane[0].u_lane.upper_select[1]``
     - ``g_lane[0].u_lane.u_rank_upper.partial_count[0][1][3]``
     - 35.4
   * - ``g_lane[1].u_lane.u_pool.candidate_valid``
     - ``g_lane[1].u_lane.u_pool.candidate_entry[3]``
     - 35.5

The worst path spends 731 ps in 23 stages of logic with no long wire, so it
is logic bound. The SRAM paths come next at about 75 ps of slack.

Not checked in this run: clock tree, routing, extracted parasitics and every
sign-off check beyond the early one. The stock flow's clock tree stage reads
the placement from before timing repair, which the next run corrects.
