Run 015: the drain on a falling enable and the capture start on clk, an ECO on release 1.2
========================================================================================

Two faults of release 1.2 were found after it by reading the RTL, and a
third item concerns how the skew was measured. This record covers the
tests that show each fault, the change, the ECO that puts it into release
1.2's routed layout, and the checks on the result. Release 1.1's rtl/,
tb/, constraints/ and flow, and release 1.2's patches and layout script,
stay as they were, so that make still builds both layouts. The change is
three more patches in eco/patches_1_3 and a layout script,
eco/drain_capture.tcl, which runs on release 1.2's final database. Release
1.3 has its own sign-off configuration, signoff/aln_engine_1_3.toml.

The faults
----------

A read stranded when the enable falls. SWEEP went to RUNNING when the sweep
ended whatever the enable, so ``accept_new`` was high for a cycle after the
enable had fallen. And ``s_axis_tready``, a register computed from the
cycle before, was still high in the first cycle of DRAINING: a header taken
at the end of that cycle was not yet seen in ``loader_busy``, so DRAINING
went to STOPPED at the same edge, the loader claimed a context there, and
the lane never issued the read. STATUS stayed 0x4 until ``rst_n``. The new
drain bench (tb/enable_drain_tb.sv in the patched copy) fails release
1.2's RTL in each of its cases::

   disable, header offered in cycle 4: accepted read 23 ... has no end record after 20000 cycles
   sweep, enable cleared 6 cycles after it was set: header of read 8 accepted while the engine drains or is stopped
   configuration reset in phase 0, header in edge 10: accepted read 38 ... has no end record after 20000 cycles

A capture started on the raw ``test_mode`` pin. Entered straight from
functional mode, the capture controller's ``state`` and ``remaining`` and
the nine gate selects read ``test_mode && !scan_en`` and ``test_mode``
combinationally at any phase of ``clk``, so a rise near an edge could give
one window pulse instead of two, or a short pulse at a gate.
scripts/test_mode_crossing.py traces the combinational fan-out of
``test_mode`` in a netlist and fails where it reaches a capture controller
flop or a gate enable without a flop, or any endpoint that no rule allows.
On release 1.2's routed netlist::

   FAIL test_mode crossing in build/eco/final/aln_engine.v: 355 endpoints, 13 combinational readers refused

The nine enables and the four flops of the controller.

The skew figure. The skew report listed the root gates' enable flops
(``lane_func_enable`` and ``awake``) apart with the flops on the raw clock,
although they are registers of the tree, which the flow hangs 100 ps before
the register mean. Counted, they gave 100.2 ps at SS and 74.5 ps at FF on
release 1.1's layout (72 and 43 ps before the register midpoint), against
56.9 and 54.9 ps without them.

The change
----------

* The engine control goes from SWEEP to DRAINING when the enable is clear,
  and leaves DRAINING only when idle and the loader's registered ready is
  low, so a header taken in the first DRAINING cycle is searched. The first
  version put the ready into the engine's idle, which also fed the shadow
  load, and cost 69 ps of setup (below).
* Two stages in the root mux bring ``test_mode`` onto ``clk``: the first on
  the falling edge, the second on the next rising edge. The capture
  controller starts on the second, and the gate selects read it through an
  AO21 with the end of the window and ``test_active``, whose output each
  mode's constraints hold. The mux's ``clk`` gate passes no pulse between
  the two stages, and none from the end of a window until the first stage
  falls, while the selects are already back on their functional enables.
  The locked bench counts the pulses of a capture from functional mode and
  the cycles that a capture in the middle of a self-test costs, and both
  counts stay as they were.
* The clock control keeps the raw ``capture_mode`` for the capture checkers
  bound to it (tb/capture_checks.sv, which sign-off's lock holds).
* The ECO moves the three enable flops to the leaf of their tree nearest to
  them, and the skew report now judges the spread with them counted.

The capture start took three tries, each judged on the RTL and the flow's
own timing before the layout:

.. list-table::
   :header-rows: 1

   * - Capture start
     - Result
   * - Two stages on the rising edge
     - locked bench idle and sleep FAIL: 3 ``cfg_phase`` changes for 1
       pulse, 4 for 2 (two functional pulses after the rise)
   * - One stage on the root clock's falling edge, read by the selects
     - bench passes; half-cycle paths to the nine gate enables 93 ps short
       at SS (g_lane[3]), and 39 ps to the controller
   * - Two stages with the mux's ``clk`` gate held between them and after
       the window
     - bench passes (RTL, both simulators); all paths from the stages
       timed with room (below)

The ECO
-------

eco/drain_capture.tcl starts from release 1.2's final database, after make
has checked its DEF (sha256 8a512441...). It names the synthesized cells
and nets of the engine control that it changes, which that hash fixes, and
checks each one's master and connections before it moves anything. It
adds 13 cells and moves none:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - engine control
     - an AO33 for the sweep's end with the enable, an AO33 copy of the
       moves out of STOPPED and DRAINING with the ready low, two BUFx4 on
       the ready's 160 um from the loader
   * - capture start
     - DFFLQNx1 and DFFHQNx1 stages on the capture controller's ``clk`` net,
       each with an inverter, an inverter and an OR2 for the end of the
       window, an AO21 and an AND2 at the mux's ``clk`` gate enable, the
       AO21 of the gate selects
   * - enable flops
     - none: three clock pins move to ``clknet_leaf_1__026280_``, 0.3 um
       away, from ``clknet_3_0_0__026280_``

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
   * - cells added
     - 13, none removed, resized or moved
   * - nets
     - 13 added, 23 reconnected, 205 of release 1.2's nets with other wiring
   * - router violations
     - 0
   * - slew violations in the stage's timing
     - 0

In the flow's own mode, where the mode pins are free, the paths from the
stages, the capture controller's state and the enable flops all meet at SS.
The worst setup is from the enable flops to ``g_lane[3]``'s gate at
+12.8 ps, then +40.0 ps to ``g_lane[0]``'s. The stages reach the mux's
``clk`` gate with +129.9 ps and the rising stage's D with +231.2 ps, and
the worst hold among these paths is +29.1 ps, into an enable flop's scan
input.

.. image:: images/015-eco-cells.png
   :alt: The stages beside the root switch and the capture controller, with the nets up to the gate selects, over the faded placement

The picture shows the ECO's cells at the root switch, with their nets up to
the gate selects 40 um north (eco/eco_picture.tcl).

Three rounds of the ECO were thrown away. The first stage hung on the root
tree's first buffered net 120 um from its load made every register 15 ps
later (skew 59.5 ps at SS). A cell and a net named alike stopped sign-off's
netlist reader. And the equivalence step on the routed netlist ended
INCONCLUSIVE twice, on ``shadow_count_a[0]`` and ``s_axil_rdata[2]``: the
shadow load and STATUS.busy are built from the same share of idle as the
state moves, and the ECO had to follow each one.

Checks of release 1.3
---------------------

Release 1.3's whole sign-off run (``signoff run
signoff/aln_engine_1_3.toml -j 12 --record`` at commit e1e5de8, ECO layout
DEF sha256 434f1136...) ended SIGNOFF PASS in 4,010 s, with a CI trial and
the project's netlist runs beside it for part of the time. Sign-off::

   PASS  frozen       5 of 5 items passed, 459 s
   PASS  equiv        6 of 6 items passed, 1156 s
   PASS  slack        72 of 72 items passed, 1389 s
   PASS  gatesim      24 of 24 items passed, 1689 s
   PASS  mutants      2 of 2 items passed, 1892 s
   PASS  exceptions   3 of 3 items passed, 4007 s
   PASS  clocks       38 of 38 items passed, 4009 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS aln_engine_1_3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against release 1.2's final DEF finds no change of
placement, clock tree, pins or outline outside the except list (the two
stages and the three enable flops), with 13 cells added and none removed,
resized or moved (goals: cells_added 13 of at most 100, cells_moved 0).
The record step wrote the run's 24 figures under aln_engine_1_3 in
runs/signoff.csv. An earlier whole run, on the first version of the drain
(09bb748), failed slack by 69 ps and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.2 (run 014)
     - Release 1.3
   * - worst setup, func, capture and mbist at SS
     - +4.98 ps
     - +2.35 ps (``s_axis_tvalid`` to ``u_loader.beat_data[27]``, the same
       path)
   * - worst setup in shift at SS
     - +122.6 ps
     - +122.8 ps
   * - worst hold (FF)
     - +11.3 ps
     - +11.3 ps
   * - cell area
     - 18,389.5 um2
     - 18,391.0 um2
   * - power at the workload
     - 157.78 mW
     - 157.79 mW
   * - IR drop at sign-off's power
     - 1.75%
     - 1.75%

The worst setup path keeps its place, and loses 2.6 ps. The loss is in
where the port budget starts, not in the path. The constraints count an
input's budget from the clock arrival at the register nearest the mean
arrival, midway between early and late. The ECO moves that mean by 0.12 ps
at SS, and the nearest register is then one in lane 1 whose late arrival
is 3.0 ps later, because its early-to-late spread is 5.8 ps wider. How the
0.12 ps divides between the new and rehung flops and the rerouted nets is
not traced. ``make eco_port_reference`` (eco/port_reference.tcl, one
session at SS with sign-off's parasitics of each layout, func mode) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - mean clock arrival
     - 664.024 ps
     - 664.144 ps
   * - register taken as the mean
     - ``g_lane[0].u_lane.upper_select[0]``
     - ``g_lane[1].u_lane.g_context[5].upper_row_reg[1]``
   * - its early, late arrival
     - 612.187, 715.862 ps
     - 609.407, 718.882 ps
   * - data path from the port
     - 296.088 ps
     - 296.088 ps
   * - required time
     - 1391.953 ps
     - 1392.092 ps
   * - slack
     - +5.153 ps
     - +2.272 ps

The script's slack differs from sign-off's by 0.1 to 0.2 ps, and the
change of 2.88 ps against sign-off's 2.63 ps is not traced further. The
data path delay is the same to 0.001 ps, and the capture clock is 0.14 ps
later. The start of any input budget can move so whenever a layout change
shifts the mean, by about the spread between registers of equal mean
arrival.

The project's checks on the ECO's layout and the patched RTL, each run once
on this build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drain bench (disable, sweep, cfg_reset)
     - pass; each fails release 1.2's RTL
   * - memory hold and shift pulse benches, capture and group pulse
       checkers, sleep cases (RTL)
     - pass
   * - locked bench on the RTL in the simulator (enable, cfg_reset,
       core_reset, idle, sleep, bist)
     - pass
   * - ``test_mode`` crossing, routed netlist
     - pass, 343 endpoints, 0 refused; release 1.2's fails with 13
   * - equivalence chain from the patched RTL to the routed netlist
     - EQUIVALENT in all four steps and the balance step
   * - scan shift, memory retention, BIST, four-state reset (netlist)
     - pass; 0 macro accesses in shift, every word kept, BIST done after
       2,628 cycles
   * - skew, every register of the tree counted
     - 57.6 ps at SS and 55.4 ps at FF (57.6 and 55.4 without the enable
       flops, which sit 12.2 ps after the register midpoint at SS and 2.1 ps
       before it at FF); 8 flops on the raw clock listed apart
   * - idle power
     - 2.2% of full load
   * - hold buffers, SLVT, utilization
     - 6.20%, 0%, 60.11% at the floorplan
   * - IR at 1.25 times peak and shift power
     - 2.02% and 0.60% on the worse rail
   * - macro pin slack, scan enable window, register slack (SS)
     - pass; register-to-register worst +13.2 ps (mbist) and +13.9 ps (func,
       capture)

Not run, and weaknesses
-----------------------

* ``make signoff`` as one target on a clean checkout was not run. Its
  parts ran one by one on this build folder: the layouts, the whole
  sign-off run above, the function checks and the reports.
* On the final netlist in zero-delay simulation, the locked bench's capture
  from functional mode counts 2 ``cfg_phase`` changes for 1 pulse, since the
  bench raises ``test_mode`` on the very falling edge on which the first
  stage samples it and the netlist's ``test_mode`` passes five buffers to
  the stage against one on its clock. Sign-off's gate-level runs do not
  include that test, and the idle power report takes its window before it.
* Release 1.2's configuration was not run again; its whole run is run
  014's, on the same start DEF.
* ``make fails`` was not run as a whole. The failing cases that ran, each
  once, are the drain bench and the hold bench on the earlier RTL, the
  ``test_mode`` crossing check's three cases, both skew cases, the router
  check's two cases, and in the CI trial the capture checkers', the sleep
  assertion's, the floorplan and routed checks' and the equivalence proof's.

Document corrections after the run
----------------------------------

Two statements about release 1.3 were corrected in the documents, with no
change to the RTL, the constraints or the layout, so the figures above stand.

The interface's read stream section counted the quiet cycles from the
acceptance of a write to CONTROL or COUNTER_CLEAR. The configuration slave's
wake term is the write's execution, the ``cfg_clk`` cycle that ends with
``s_axil_bvalid`` rising (``core_wake`` in the register block, read here), and
a write that clears the counters adds its one-period clear pulse. With
``s_axil_bready`` high, the readies fall 16 cycles after the rise of
``bvalid`` and not after the acceptance. The sentence now names the rise of
``bvalid``. That timing was not simulated again for this record.

The specification's bank load table gave 0.928 to 0.932 for the sustained
run at four lanes, from four runs. The same run repeated with 40 genomes and
read sets at LANES = 4 gave 0.925 to 0.934, mean 0.930, with 5 runs below
0.928, so the row now gives that range. Those 40 runs have no make target
and were not repeated for this record. The miss of 0.95 at four lanes was
already listed.
