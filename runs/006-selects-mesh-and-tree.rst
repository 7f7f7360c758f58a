Runs 006 to 008: kit-cell selects, power mesh, balanced groups and the tree
===========================================================================

Run 005 left five kinds of miss: crossings (the root switch seen as a live
mux, and rst_n reaching 1,995 flops past its synchronizer), setup at the
clock gates' enables, static IR drop of 10.8% and 10.1%, the idle run's
shift check on the final netlist, and chains balanced only within each
group. The changes of this series, each in a commit of its own:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - 9e57947
     - Mode selects in front of the group and lane gates and the reset
       bypasses built from kit cells, so that held mode pins cut the other
       modes' sources at a fixed cell (RTL)
   * - 15ed528
     - Case analysis at the root switch's OR instead of a disabled gate arc
   * - a9161f0
     - Scan groups balanced by moving units of the shared clocks
   * - 3aa6a5d
     - Dense M8 and M9 mesh, M7 every 21.6 um, M5 every 5.4 um, centred bump
       grid
   * - 006e893
     - Root gates' enable flops clocked from the root, late gate branches
       moved up their tree, SRAMs hung closer to their aim, repair margins
   * - 0f59649
     - The bench's capture check after a chain shift
   * - daf7e4d
     - A second ECO round for setup and slew against the functional mode
   * - ece9927
     - VDD and VSS bumps alternating along rows, M7 every 10.8 um

Run 006 (trial layouts)
-----------------------

A first layout of 9e57947 with the mesh at 10.8 um M5 pitch and the
balanced groups showed what the RTL and constraint changes bought, with
sign-off's checks run one by one on it:

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   FAIL  slack        60 of 72 items passed
           fail setup/func/SS: -0.3024 ns, u_clocks.u_root_mux.clk_sync_second/QN to
             u_clocks.u_root_mux.u_clk_gate.u_icg/ENA; 13 of 50638 endpoints miss
           fail setup/capture/SS: ... u_clocks.g_lane[3].u_gate.u_icg -0.0721 ns
           fail hold/shift/FF: -0.007273 ns, s_axil_rready to u_config.s_axil_rvalid/D
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.4801 %, 24.4 mV at clkbuf_2_1__f__026271_ (198.774, 156.33)
           fail drop/VSS: 3.2209 %, 22.5 mV at clkbuf_2_1__f__026271_ (198.774, 156.6)

The crossings and structure misses of run 005 are gone. The root switch's
flops had been balanced with the registers by a chain of 13 tree buffers,
so their path into the root gate started 500 ps late, and the worst drop sat
at a strong clock buffer in a row beside a macro, fed from one M5 strap.
Run 006b added the tree steps; its skew report read 86 ps over registers
and macros at the slow corner, from 126 ps.

Run 007 (layout of 14d86cd, whole sign-off)
-------------------------------------------

Flow figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - Cells after the tree (flow)
     - 112,184
     - 113,541
   * - Hold buffers after the tree, share of cell area
     - 5,288, not measured
     - 5,751, 2.58%
   * - Global route overflow over the adjusted capacity
     - 5,728
     - 10,607 (no edge short of tracks)
   * - Router violations after detailed routing and the ECO
     - 0
     - 0

Sign-off of run 007 (``signoff run`` of the whole configuration, -j 8)::

   PASS  lock, size, design, structure, placement, bench, grid, coverage, equiv, lvs,
         macros, parasitics, corners, power, rtl, routing, drc, mutants
   FAIL  crossings    10 of 12 items passed
           fail pending/unlisted/*: nothing fails under the pending row ... remove the row
           fail pending/reset/rst_n: nothing fails under the pending row ... remove the row
   FAIL  electrical   21 of 25 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer7833/A 0.2088 ns (at most 0.2)
   OPEN  slack        69 of 72 items passed
           fail setup/func/SS: -0.027158 ns, g_bank[6].u_bank.sweep_busy/QN to
             clockgate$_410/ENA; 27 of 50638 endpoints miss, by 0.2259 ns in all
   OPEN  gatesim      23 of 24 items passed
           fail final/test=idle,seed=1: capture after shift: 0 cfg_phase changes for 1 pulses
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.6513 % (at most 2.4), 18.6 mV at g_bank[4].u_bank.u_tag.u_ram
           fail drop/VSS: 2.8566 % (at most 2.4), 20 mV at g_bank[5].u_bank.u_tag.u_ram

Every crossing item passes; the two failures are the pending rows of run
005, which nothing fails under any more. Hold meets in every mode and
corner, and setup in shift and at the typical and fast corners. The setup
misses are new: moving late gates up their tree brought their clock pins
earlier, which the enables from bank sweep logic paid for. The idle run's
failure on the final netlist was the bench's: after a shift through
stitched chains, cfg_phase's flop holds chain data, so the first capture
pulse may load the value it already has (0f59649). The IR drop fell from
10.8% and 10.1% to 2.65% and 2.86%, now at the tag macros in the pin
channels. The clock, constraint, exception and goal checks did not finish:
while their audits ran, a second sign-off run of the checks above on run
008's layout started beside them, and the machine's memory ran out, which
ended this run without a verdict (exit 137). The early sign-off of CI on the
placed layout passes the constraint, SDC and exception checks.

The project's scripts on run 007's layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan_shift
     - PASS: all 16 chains (1,471 and 1,472 flops, 4 lockup latches) return
       a flush and a random pattern from an unknown start
   * - bist_netlist
     - PASS: all 20 macros, mbist_done at cycle 2,628, no failure
   * - reset_x
     - PASS: the 13 control outputs known from cycle 7 on the netlist and 5
       on the RTL (limit 12)
   * - idle_power
     - FAIL: idle 9.04 mW against 49.7 mW at full load, 18.2% (limit 15%);
       5.51 mW of the idle figure is the clock tree to the shared gates
   * - skew
     - FAIL: 102.9 ps at the slow corner and 73.1 ps at the fast corner
       over registers and macros (registers alone 71.9 ps), limit 60 ps
   * - ir
     - FAIL: at 1.25 times the peak, VDD 2.40% and VSS 3.24% (limit 3%);
       at 1.25 times shift power, VDD 0.44% and VSS 0.54%
   * - utilization, vt_mix, hold_buffers
     - PASS: 60.05% at the floorplan and 1.4000 to 1, no SLVT cell, hold
       buffers 4.61% of cell area


Run 008
-------

Run 008 is the layout of ece9927: VDD and VSS bumps in rows near both
edges, M7 every 10.8 um, and the ECO stage's second round against the
functional mode (daf7e4d). The flow's own timing after the ECO read 0.0 ps
of setup at the slow corner and 17.9 ps of hold, with no router violation.
Sign-off ran every check that the layout decides in one run with its own
output folder. The clock, constraint, exception and goal audits followed in
a run of their own, which had not finished when this record was committed,
so their results are not seen::

   PASS  size, design, structure, placement, grid, bench, crossings, lvs, equiv,
         power, macros, parasitics, corners, rtl, routing, drc
   OPEN  electrical   13 of 25 items passed
           fail slew/func/SS: 41 pins over; worst rebuffer23883/A 0.3292 ns (at most 0.2)
   OPEN  slack        69 of 72 items passed
           fail setup/func/SS: -0.079338 ns, u_config.u_engine.shadow_count_a[3]/QN to
             g_lane[1].u_lane.u_rank_lower.base_sum[0][30]/D; 28 of 50638 endpoints miss
           fail setup/capture/SS: -0.097076 ns, u_config.capture_pulses[0]/QN to
             u_clocks.u_capture.remaining[0]/D; 29 of 50643 endpoints miss
           fail setup/mbist/SS: -0.11565 ns, u_mbist.bist_data/QN to
             g_bank[4].u_bank.u_data.u_ram/wd_in[233]; 276 of 50838 endpoints miss
   FAIL  ir           2 of 3 items passed
           fail pending/drop/*: nothing fails under the pending row aln_engine:ir:drop/*
   FAIL  gatesim      23 of 24 items passed
           fail final/test=idle,seed=1: capture after shift: 2 cfg_phase changes for 1 pulses

The static IR drop now meets sign-off's limit: its voltage files give a
worst drop of 12.7 mV (1.81%) on VDD and 12.1 mV (1.72%) on VSS against
2.4%, so the pending row is gone. Hold meets in every mode and corner. The
idle run's capture checks after a chain shift now count 2 cfg_phase changes
for 1 pulse, 1 for 3 and 2 for 4, where run 007 saw 0 for 1; the RTL gives
one a pulse. The cause on the netlist is not yet found. A suspect is the
capture controller, clocked from the root since 006e893: in a simulation
without cell delays its window may change in the same time step as the
root gates' clock, which static timing, whose hold checks pass, does not
see.
Setup and slew are worse than in run 007. The second ECO round found
touched nets by any moved cell, and after its detailed placement it
rerouted 51,907 nets, about half the design; the long detours of that
reroute are the first suspect for the 41 slow pins and the extra setup
misses, and the functional constraints of that round do not see the
self-test mode's paths into the macros. The capture controller, now
clocked from the root, takes the configuration's capture pulse count with
about 500 ps less time, which is the capture miss. The next run should
reroute only the nets of added and resized cells, and bound the path from
the pulse count to the capture controller.

The project's scripts on run 008's layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan_shift
     - PASS: all 16 chains (1,471 and 1,472 flops) return a flush and a
       random pattern from an unknown start
   * - bist_netlist
     - PASS: all 20 macros, mbist_done at cycle 2,628, no failure
   * - reset_x
     - PASS: the 13 control outputs known from cycle 7 on the netlist and 5
       on the RTL (limit 12)
   * - idle_power
     - FAIL: idle 8.30 mW against 48.8 mW at full load, 17.0% (limit 15%);
       4.79 mW of the idle figure is the clock tree to the open shared gates
   * - skew
     - FAIL: 116.4 ps at the slow corner and 73.9 ps at the fast corner,
       set at the slow corner by the core reset synchronizer's last stage
       (754.3 ps) and a lockup latch (637.9 ps)
   * - ir
     - PASS: at 1.25 times the peak, VDD 1.69% and VSS 2.03%; at 1.25 times
       shift power, VDD 0.33% and VSS 0.39% (limit 3%)
   * - utilization, vt_mix, hold_buffers
     - PASS: 60.05% at the floorplan and 1.4000 to 1, no SLVT cell, hold
       buffers 4.43% of cell area
   * - equivalence
     - RTL against the ungated synthesis and ungated against gated: both
       EQUIVALENT; gated against routed: INCONCLUSIVE after 931 s, since the
       group balance hangs flops and gates on other groups' shared gates

Every project check was seen to fail once on its bad input: the routed
check, the five report scripts and the four netlist simulations through
their NAME_fails targets on run 008, and the floorplan check in CI. CI's
trial of ce98cc5 on a clean checkout passed (make ci, about 55 minutes),
with the equivalence step carried by the pending list.

