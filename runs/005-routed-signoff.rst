Run 005: routed layout and the first whole sign-off run
=======================================================

Run 004 had shown that every path between clk and cfg_clk missed by about
500 ps, because the configuration clock came from a divider flop at a leaf of
group 3's tree and grew a second tree below it. Commit a74edfc made cfg_clk a
clock gate below group 3's shared gate that passes every other pulse, so its
flops sit on the same tree as the core flops. The tag macros of each pair
channel now stand side by side (fd39851), which removed the shorts of run 004.
The whole flow then ran from synthesis to GDS, and ``signoff run`` judged it
in all four modes at the slow, typical and fast corners.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 005
   * - Setup WNS at SS after the tree (flow's own timing)
     - -650.4 ps
     - -290.3 ps (4 endpoints)
   * - Global route overflow over the adjusted capacity
     - 5,638
     - 5,728 (every edge with free tracks)
   * - Router violations after detailed routing
     - 12
     - 0
   * - Hold buffers after the tree
     - 8,731
     - 5,288

The remaining setup misses of the flow all end at clock-gate enables of the
clocking unit, from the root switch's synchronizer and from the shift
sequencer. Repair buffers and inverters make up 2,866 um2, 16% of the 18,082
um2 of standard cells, most of them from hold repair; the hold share alone is
not yet measured against its 7% limit.

Sign-off (run of 90e2d4c's configuration on this layout)
--------------------------------------------------------

::

   PASS  lock, size, design, placement, grid, bench, coverage, lvs, equiv, power, routing,
         electrical, parasitics, corners, rtl, macros
   FAIL  structure    5 of 7 items passed
           fail latch: 4 latches not listed ... scan_lockup_13_0, ...
           fail unread_input: 5 unread inputs not listed ... m_axi_rresp[0], ...
   FAIL  crossings    6 of 10 items passed
           fail unlisted/func: 2029 crossings with no [[crossing]] entry
           fail reset/rst_n: in mode mbist, rst_n to g_bank[0].u_bank.sweep_busy ...
   OPEN  slack        63 of 72 items passed
           fail setup/func/SS: -0.35481 ns, u_clocks.u_sequencer.count[0] to
             u_clocks.g_lane[3].u_gate.u_icg/ENA; 6 of 50637 endpoints miss
           fail setup/shift/SS: -0.79748 ns, u_clocks.u_capture.state[1] to
             u_clocks.g_lane[1].u_gate.u_icg/ENA; 9 of 50643 endpoints miss

Hold met in every mode and corner. The structure misses were two missing
entries of the configuration, since added with their reasons. The setup
misses and the crossings share one cause: case analysis of the mode pins no
longer cuts the logic in front of the gate enables and the reset bypass once
the flow has rebuilt it, so the timer and the crossing search still see the
shift sequencer in functional mode, the capture controller in shift, the
test side of the root switch outside shift, and the raw reset behind the
bypass. The next step is to give that logic cells that the flow keeps, or
to cut those arcs by case analysis at the gate pins, with a reason for each.
The router's own check found no violation, and sign-off's routing check
passed. Static IR drop failed on both rails:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 10.848 % (at most 2.4), 75.9 mV at g_lane[1].u_lane.u_stack.u_ram (315.512, 188.736)
           fail drop/VSS: 10.098 % (at most 2.4), 70.7 mV at g_lane[0].u_lane.u_stack.u_ram (10.52, 188.736)
   FAIL  gatesim      23 of 24 items passed
           fail final/test=idle,seed=1: ... BENCH FAIL: shift: cfg_phase held on test_clk edge 13

The worst drop sits at the lane stacks in the north corners; its cause is not
yet diagnosed. The gate-simulation miss is the bench's: on the final netlist
cfg_phase's flop is on a scan chain and shifts chain data, so it may keep its
value on a group 3 pulse. The bench now recognizes a netlist with chains by
its scan_out activity and then checks only that cfg_phase changes on group
3's edges alone (commit 9bac2da); that was not rerun on the netlist.

The functional-mode paths from the shift sequencer into the gate enables now
carry a bound like a crossing, with no hold check, in the modes where the
mode pins hold the sequencer off (and the capture controller's in shift), so
that the timer no longer times a test_clk to clk path that the logic never
passes. A first attempt with plain false paths removed the bound altogether,
which sign-off's constrained check refused in all four modes. The checks not
listed here (drc, mutants, clocks and the constraint checks) were
still running when this record was written.
