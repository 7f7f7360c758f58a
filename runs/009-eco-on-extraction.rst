Run 008's whole sign-off and run 009: the ECO stage on extracted wires
========================================================================

Run 008, whole sign-off
-----------------------

The whole configuration ran on run 008's layout in one ``signoff run``
(-j 10, with --record, 6,515 s), the first complete run in all four modes
on a routed layout::

   PASS  lock, size, structure, placement, bench, design, grid, coverage,
         crossings, lvs, equiv, parasitics, corners, power, macros, rtl,
         ir, drc, mutants, routing, exceptions, constrained, sdc, goals
   OPEN  electrical   13 of 25 items passed
           fail slew/func/SS: 41 pins over; worst rebuffer23883/A 0.3292 ns (at most 0.2)
   OPEN  slack        69 of 72 items passed
           fail setup/func/SS: -0.079338 ns ... 28 of 50638 endpoints miss
           fail setup/capture/SS: -0.097076 ns, u_config.capture_pulses[0] to
             u_clocks.u_capture.remaining[0]; 29 of 50643 endpoints miss
           fail setup/mbist/SS: -0.11565 ns, u_mbist.bist_data to
             g_bank[4].u_bank.u_data.u_ram/wd_in[233]; 276 of 50838 endpoints miss
   OPEN  gatesim      23 of 24 items passed
           fail final/test=idle,seed=1: capture after shift: 2 cfg_phase changes for 1 pulses
   FAIL  clocks       24 of 38 items passed
           fail tree/func: clk: drives 4 registers with no tree between
           fail port_skew/func/SS/clk: 0.08168 ns (at most 0.04165), mbist_fail at 0.749,
             mean 0.6673; 1 of 631 port registers over
           fail slew/func/TT: 130.68 ps (at most 60), u_clocks.u_capture.state[0]/CLK;
             6 of 23578 pins over
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL aln_engine (not signed off): 24 passed; failed: clocks;
         open: gatesim, slack, electrical

The clock check's failures come from the root flops that the flow hangs on
the clock ports' nets (006e893): with no buffer between, the port's long
wire gave them a 131 ps edge, and sign-off asks for a tree. The mbist_fail
output register came 82 ps after the mean at the slow corner.

Causes found
------------

ECO timing
  The router's extraction reaches its timer only through a SPEF file. The
  ECO stage had extracted without reading the result back, so it timed and
  repaired on estimates, and reported 0.0 ps where sign-off found -79 ps.
  Loaded through SPEF, the same layout read -83.4 ps against sign-off's
  -79.6 ps, and 54 slew pins against 41. The stage also reran the router
  on the nets of every moved cell (56,224 nets).

The idle run on the netlist
  CONTROL is on a scan chain, so after a chain shift the capture count is
  the pattern's, as the specification says (Modes, shift groups and
  capture). At the failing capture of seed 1 the pattern had loaded a count
  of 3 where the bench had written 1. The netlist was right and the bench's
  expectation wrong: no gate passed an extra pulse or missed one in any of
  the 40 capture windows of four starts.

Capture count path
  The capture controller loads the count only while every gate is shut, so
  the path from the count register has two core periods (design review,
  row I6).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - Change
   * - d8033e0
     - ECO: extraction read back as SPEF, unchanged cells locked while
       legalizing, setup and slew mended against mbist, capture and func
       in up to three passes
   * - 4e99ff5
     - The capture count checker and its failing case
   * - e87c64f
     - Two core periods from the capture count to the capture controller
   * - efa2f99
     - The idle run's capture check after a chain shift
   * - 740a0e4, befd412
     - Registers more than 50 ps late move up their tree
   * - c6aa1d0, 3149057
     - Shift hold in an ECO session of its own, core-clock inputs left out
   * - 39f571c
     - A buffer between each clock port and its root flops

Trials
------

All on the committed scripts of their time, with sign-off's slack and
electrical checks alone, each in its own output folder.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Layout
     - Result
   * - 009a
     - run 008 up to detailed routing, the ECO of d8033e0 with the capture
       multicycle
     - slack 72 of 72 and electrical 25 of 25 pass: setup +7.1 ps, hold
       +11.4 ps; the stage's own figure was +0.1 ps
   * - 009b
     - 009a with registers more than 25 ps late moved up (6 moved)
     - the stage's own setup -17.9 ps at gate enables; skew over registers
       at the slow corner 101.1 ps (009a: 114.4 ps)
   * - 009c
     - 009b with SRAMs hung from any net of their tree when none near was
       early enough
     - rejected: a long clock wire brought one SRAM to 1,174 ps, and the
       stage's setup to -449 ps
   * - 009d
     - new synthesis with the capture multicycle (80,302 cells), the whole
       flow of efa2f99
     - slack 71 of 73, electrical pass: setup +2.1 ps, hold in shift at
       the fast corner -6.3 ps at s_axil_wstrb[2] to u_config.w_strobe[2]
       (3 endpoints); register skew 61.4 ps at the slow corner and 45.5 ps
       at the fast corner, with SRAMs up to 51 ps late against their aim
   * - 009e
     - 009d with a shift hold session at 8 ps margin
     - shift hold mended, but functional setup -57.7 ps at s_axis_tvalid
       into the loader (39 endpoints), where the session had put a buffer
   * - 009f
     - 009d's placement, root buffers and registers 25 ps late moved
       (41 moved)
     - the stage's own setup -47.3 ps, at gate enables and the lanes'
       registers that had moved up

Run 009 (layout of 782aa54, whole sign-off)
-------------------------------------------

Run 009 is the layout that the committed flow builds: the synthesis of
009d, the root buffers of 39f571c, the lanes' enable flops hung 100 ps early
(782aa54), and no register more than 50 ps late. The ECO stage began at
-53.2 ps of setup (flow's constraints) and 4.3 ps of hold at the fast
corner, added hold buffers, and ended its three setup passes at -18.4 ps in
func, capture and mbist (12,190, 44 and 6 nets routed again);
the shift session found hold met (+11.2 ps). The router left no violation.
The ECO and final stages of run 009 ran by hand with the committed scripts,
in the flow's order, on the routed database of the same commit.

Sign-off (``signoff run`` of the whole configuration, -j 10, with
--record)::

   PASS  lock, size, bench, structure, placement, design, grid, coverage,
         crossings, equiv, lvs, macros, parasitics, corners, power, rtl, ir,
         drc, mutants, routing, exceptions, constrained, clocks, sdc, goals
   FAIL  electrical   25 of 26 items passed
           fail pending/slew/*: nothing fails under the pending row
             aln_engine:electrical:slew/*: remove the row
   OPEN  slack        69 of 72 items passed
           fail setup/func/SS: -0.016403 ns, u_xbar.fill_next[4] to clockgate$_438/ENA;
             3 of 50638 endpoints miss, by 0.01912 ns in all
           fail setup/capture/SS: -0.016403 ns, the same path; 3 of 50646 endpoints
           fail setup/mbist/SS: -0.016403 ns, the same path; 9 of 50838 endpoints,
             by 0.04394 ns in all
   FAIL  gatesim      24 of 25 items passed
           fail pending/final/test=idle*: nothing fails under the pending row
             aln_engine:gatesim:final/test=idle*: remove the row
   N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=80282 cell_area_um2=18626 power_mw=160.12
            setup_slack_ns=-0.016403 hold_slack_ns=0.011169 exceptions=22 multicycles=3
   SIGNOFF FAIL aln_engine (not signed off): 25 passed; failed: gatesim, electrical;
         open: slack

The run took 8,329 s, most of it in the shift mode's audit, and wrote its
figures to runs/signoff.csv (``--record``), which the record check of
later runs compares. Both failures
are pending rows of run 008 that nothing fails under any more: every
gate-level run passes on both netlists, and no pin breaks the slew limit.
The rows were removed after the run. Hold meets in every mode and corner
(+11.2 ps), and the clock check passes all 38 items with the root buffers.
The setup miss is one path: the crossbar's fill_next, late on group 2's
tree, into the enable of an inferred gate near the root of lane 1's tree.
Coverage is 99.43% of lines and 99.26% of branches; mutants 27 of 30 and
16 of 20. Sign-off's IR drop is 14.3 mV (2.04%) on VDD and 12.5 mV (1.78%)
on VSS against 2.4%.

The project's scripts on run 009's layout:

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
     - FAIL: idle 8.41 mW against 51.2 mW at full load, 16.4% (limit 15%);
       4.86 mW of the idle figure is the clock tree to the shared gates
   * - skew
     - FAIL: 90.1 ps at the slow corner and 74.6 ps at the fast corner over
       registers and macros (registers alone 74.6 and 51.2 ps), limit 60 ps;
       the eight flops that drive the root gates' enables are listed apart
   * - ir
     - PASS: at 1.25 times the peak, VDD 2.59% and VSS 2.50% (limit 3%), with
       sign-off's instance power of this run; at 1.25 times shift power, VDD
       0.38% and VSS 0.39%
   * - utilization, vt_mix, hold_buffers
     - PASS: 60.02% at the floorplan and 1.4000 to 1, no SLVT cell, hold
       buffers 6.24% of cell area
   * - equivalence chain
     - RTL against ungated and ungated against gated EQUIVALENT; gated
       against routed INCONCLUSIVE after 798 s (free registers) and after
       931 s (paired registers, a trial)

Run 010 (clean build of ebc2635 in a CI trial)
----------------------------------------------

A CI trial on a clean checkout of ebc2635, whose flow is that of 782aa54,
built the same synthesis, floorplan and placement as run 009 (equal files),
but its clock tree came out otherwise: a register mean of 540.0 ps at the
slow corner against run 009's 580.5 ps. Its ECO stage began at -6.4 ps and
ended at +6.0 ps of setup and +10.7 ps of hold at the fast corner, and its
shift session mended -3.5 ps of hold to +10.7 ps. The cause of the two
trees is not found: run 009's tree was built by the same scripts from a
copy of the placement in another folder, while other work ran beside it.

Sign-off's slack and electrical checks alone on run 010 (-j 4, an output
folder of its own)::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   figures: period_ns=0.833 setup_slack_ns=0.003557 hold_slack_ns=0.010629

The CI trial passed as a whole (exit 0) in about 50 minutes: the function
checks, the capture count checker and its failing case, the floorplan,
placed and routed checks and their failing cases, the early sign-off, and
the equivalence chain, whose last step ended INCONCLUSIVE after 640 s and
is carried by the pending list.
