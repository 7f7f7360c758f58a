Run 011: a repeatable build, idle gating and closure trials
==========================================================

This record covers the builds between ebb71e9 and the release commit. Each
trial was a whole build by make of committed scripts (some with one setting
changed in a scratch checkout, named below), 6 to 12 minutes from synthesis to
GDS at eight threads. The release run has a section of its own at the end.

Repeatable build
----------------

Runs 009 and 010 gave different clock trees from one set of scripts. Two clean
builds of ebb71e9, in two checkouts side by side at the pinned eight threads,
gave the same files at every stage (placement, tree summary, final DEF and
netlist), and the same figures as run 010: sign-off setup +3.557 ps and hold
+10.629 ps in every mode, electrical 25 of 25::

   sha256 of the final DEF    3242d7e9927d6a56...  (both builds)
   sha256 of the final netlist 42db5b9be2e1b8aa... (both builds)

The cause showed in the first trial of a copied build folder. The layout stages
called the flow's own make targets, which rebuild earlier results by date.
In a checkout newer than its build folder (a copied folder, or a later session
that gets the folder back), the flow placed the design again from the
floorplan, copied the placement from before timing repair over the repaired
one, and built the tree on that. Such a tree had a register mean of 582.1 ps at
the slow corner against 541.5 ps, and the ECO ended at -25.0 ps of setup
against +6.0 ps. Run 009's 580.5 ps fits this, since it was built from a
copy of the placement in another folder.

Since dbec304 every stage calls the flow's ``do-`` targets, which run one step
without looking at dates, and the content stamps of the Makefile alone decide
what runs. A clean build with the change gave the same final DEF as before
(3242d7e9927d6a56...). The build folder of that run, copied under a new
checkout whose scripts were all newer, reran only the ECO stage when its
settings changed, and left the placement and the tree as they were. The
final stage now writes build/flow/final/sha256.txt with the DEF and netlist
checksums; the GDS carries its write time, so it is left out.

Setup margin
------------

With the repeatable build, run 010's layout is the flow's result for ebb71e9,
and its worst endpoints were ordinary paths (a lane's request bank mask,
+3.6 ps, and the loader's stream inputs), not clock-gate enables. Two trials
on that layout's routed database asked the ECO stage for more margin:

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO end, setup SS (ps)
   * - ECO_SETUP_MARGIN 10 (as committed)
     - +6.0
   * - ECO_SETUP_MARGIN 20
     - +6.2
   * - margin 20, and the repair told to trade more area for period
     - +2.3

Neither bought margin, so the setting stays. The ECO stage's own reading lay
2.4 ps above sign-off's on run 010's layout and 2.2 ps below it on the layout
of ed5de3d.

Idle gating (ed5de3d)
---------------------

The shared gates now close when the engine is idle, behind an always-open
control gate for the clocking, the wake logic and the configuration clock
(specification, Sleep and wake; review rows I8 to I13 and R1 to R9). On the
first build of that RTL (ed5de3d, outline grown by the 934 new cells to
326.214 x 233.010 um):

.. list-table::
   :header-rows: 1

   * - Figure
     - ebb71e9
     - ed5de3d
   * - Synthesized cells, registers
     - 80,302, 23,574
     - 81,236, 23,582
   * - Idle over full load (idle power script)
     - 16.5% (16.4% in run 009)
     - 2.0% (0.962 against 48.5 mW)
   * - Sign-off setup, hold (SS, FF)
     - +3.6, +10.6 ps
     - +11.9, +13.2 ps
   * - Register clock mean, SS
     - 541.5 ps
     - 605.3 ps

The scan shift, BIST, four-state reset, utilization, Vt and hold buffer
scripts passed on it. Its die was over the locked goal of the freeze outline
(75,836 um2), so from c6f1b54 on the floorplan keeps the outline of the
freeze.

Clock tree trials
-----------------

At the freeze outline (c6f1b54, trial D below) the placer put
all nine group gates together near the north edge, the tree's register mean
rose to 705 ps and the ECO ended 7.1 ps short at one enable,
clockgate$_435/ENA. That gate sat 62 um from the 22 flops it clocks (the
median synthesized gate sat 20 um from its flops, the worst 127 um), so the
tree reached the flops from far away and hung the gate 300 ps before them,
and its enable lost that time.

.. list-table::
   :header-rows: 1

   * - Trial
     - Register mean SS (ps)
     - Setup at the tree, after the ECO (ps)
     - Register skew SS (ps)
   * - ed5de3d, outline grown
     - 605.3
     - -48.1, +9.7
     - 87.7
   * - D: freeze outline
     - 705.1
     - -115.5, -7.1
     - not run
   * - group gates fixed at the die's middle before placement
     - 557.6
     - -61.5, -79.5 (lane paths)
     - not run
   * - group gates fixed at the middle of their loads after the first placement
     - 724.0
     - -145.8, not routed
     - not run
   * - group gates fixed at the die's middle after placement
     - 615.2
     - -112.6, not routed
     - not run
   * - D with synthesized gates moved beside their flops (488b503)
     - 663.3
     - -108.2, -5.4 (clockgate$_435)
     - not run
   * - the same with the late-enable buffer of the ECO (a9c2afa)
     - 663.3
     - -108.2, +3.2
     - see the release run
   * - ed5de3d's grown outline with the gates moved
     - 590.9
     - -28.6, +10.2
     - 119.3

Fixing the group gates in place, by any rule tried, did not help, and those
settings were dropped. Moving each synthesized gate beside its flops is the
cause-level fix that the flow keeps (829 gates moved). The one enable that still
missed gets a buffer ahead of its gate's clock pin in the ECO stage, where
its flops had 243.8 ps of setup to spare on their outputs and 53.6 ps of
hold on their inputs.

An ECO step that moved late branches onto earlier nets of their own tree, on
the extraction (337 gates, registers and SRAMs), was tried on the layout of
ed5de3d and dropped: the moved pins loaded the upper nets, the sinks came 50 to
100 ps later than foreseen, and the register spread grew from 87.6 to 134.5
ps, with setup at -72.1 ps and hold at -49.0 ps.

Skew stays open: the three attempts on record are the far-net SRAM hang of
run 009, the register moves up the tree (REGISTER_LATE_LIMIT) and the ECO
branch moves above. Two trees built with -max_skew 25 and 45 on one
placement came out identical, so the bound does not bind.

Unknown values after reset
--------------------------

The four-state reset check now programs the small index and streams the
first batch of the misses case after the resets, and wants at least 8 index
read responses. On the synthesized netlist of ebb71e9 it failed: from an
unknown start ``m_axi_arvalid`` was unknown from core cycle 529, and only 6
responses came. The cause, traced back through the netlist, was the
half-result flags of contexts not yet claimed, which had no reset and
reached the lane's free-slot pick; the request bank masks only carried the
unknown. With those flags reset (70bcbb8) the check passes on the release
netlist. The crossbar's assertion that fired at 1 ns from a random start had
a guard that read a released reset before any reset had acted; the
assertions of the crossbar, the banks and the lanes now wait for a reset
that has acted.

Mutants
-------

The survivors of run 009 got tests in the bench (own memory models with a
plantable stuck cell and access counts, a same-bank pair sweep, a capture
window inside a self-test, a reset in shift, and a group pulse checker).
Sign-off's mutants check on the release commit (same draw):

.. list-table::
   :header-rows: 1

   * - Bench
     - All modules
     - Control logic
   * - run 009
     - 27 of 30
     - 16 of 20
   * - release (f1a5f83)
     - MUTANTS_ALL
     - MUTANTS_CONTROL
   * - 4310695 (after the release)
     - 30 of 30
     - 18 of 20

Two survivors of the release came from the idle gating: the configuration
reset's early copy stuck at 0 in the wake logic, and the engine control's
SWEEP term read as STOPPED. Since 4310695 the bench checks that a stopped
engine sleeps and that a configuration reset alone wakes a sleeping engine
on the fourth clk edge, and sign-off catches both. The two left, an idle
reload of bank 3's output register and the loader's header flag inverted
twice, are argued equivalent in the specification's verification section.

Equivalence
-----------

The chain now holds ``test_mode`` and ``scan_en`` at 0 and proves the RTL
against the ungated synthesis, that against the gated synthesis, and that
(with the lockup latches added unread) against a copy of the routed netlist
with the group balance undone, each EQUIVALENT with exit 0 (31, 6 and 4 s on the build of ebb71e9). The
last step, that copy against the routed netlist, ends INCONCLUSIVE when its
budget of 473 s is used up, on the release layout as on ebb71e9's. Register
by register it fails on a clock that differs, because each shared gate's
latch powers up free and a moved unit sees another latch, and after the reset
with free registers the search finds no relation. CI carries it through the
pending list, and sign-off's own equiv and rtl checks of the final netlist
pass.

Pictures and congestion
-----------------------

The README's grey picture is replaced by three from the final DEF: cells by
unit, the clock tree, and the global-route overflow. On the release layout
the router's last global route leaves 8,230 tracks over the adjusted
capacity and, in its own words, 0 edges short of tracks. The adjustment of
0.25 on M2 to M7 (flow/route_layers.tcl) keeps a quarter of each layer for
the detailed router's pin access and vias, and the overflow is use of that
reserve: 42% in the column from x = 180 to 200 um along the east edges of
the data macros of banks 2 and 6 and through the crossbar channel between
them, most of the rest over the data macros of banks 1, 2, 5 and 6, where
the macros' M1 to M4 leave M5 to M7. Detailed routing ends with no violation,
and sign-off's drc and routing checks pass.

CI time
-------

``make ci`` runs its three parts side by side since 392fc05. A CI trial of
f1a5f83 on a clean checkout, with the release run's sign-off running beside
it, passed in 31 minutes (1,859 s), against about 50 minutes for run 010's
trial. The function checks took about 8 minutes (mutants 416 s) and the
capture checkers 2 minutes, so the layout part sets the time, with the
equivalence chain about 9 minutes of it. Its final DEF had the same sha256
(5fa5fe80...) as the release run's.

Release run (release 1.0, f1a5f83)
----------------------------------

``make signoff SIGNOFF_ARGS="--record -j 8"`` on a clean checkout of
f1a5f83, with build/ linked to an empty folder, from 16:58 to 18:53: the
flow from synthesis to GDS, the whole sign-off (5,459 s), the netlist
simulations and the target reports. The final DEF's sha256 is
5fa5fe80ab86950b..., the same as the trial build of a9c2afa's flow and as
the CI trial of f1a5f83 on another clean checkout::

   PASS  lock, size, placement, design, structure, bench, grid, coverage,
         crossings, equiv, lvs, rtl, parasitics, electrical, corners,
         power, ir, macros, routing, gatesim, drc, mutants, exceptions,
         constrained, sdc, goals
   PASS  slack        72 of 72 items passed
   FAIL  clocks       34 of 38 items passed
           fail slew/func/TT: 77.3 ps (at most 60),
             u_clocks.u_root_mux.test_sync_first$_DFF_NN0_/CLK; 2 of 23587 pins over
           (the same in shift, capture and mbist)
   N/A   frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.008572 hold_slack_ns=0.011953 port_skew_ns=0.026
            lines_percent=99.77 branches_percent=99.71 mutants_percent=96.7
            control_mutants_percent=85.0 ir_drop_pct=1.75 power_mw=157.2
            die_area_um2=75835.07 drc_violations=0 router_violations=0
   SIGNOFF FAIL aln_engine (not signed off): 27 passed; failed: clocks

   PASS scan_shift, bist_netlist, reset_x, idle_power (2.2%)
   FAIL skew: func slow: 116.9 ps over 23589 sinks (limit 60 ps)
   FAIL skew: func fast: 86.5 ps over 23589 sinks (limit 60 ps)
   PASS utilization: floorplan utilization 60.11%, outline 1.4000 to 1
   PASS vt_mix: SLVT 0.00% of 123182 cells
   PASS hold_buffers: hold buffers 5.95% of cell area
   PASS ir: func at 1.25 times its power: VDD 1.81%, VSS 2.02%
   PASS ir: shift at 1.25 times its power: VDD 0.49%, VSS 0.60%

The clock failure is new: the root switch's two falling-edge flops hang on a
buffer at the test clock's port, outside the tree, through the INVx1 that
synthesis gave them, and on this placement that inverter drives 7.8 fF, so
their edge is 77.3 ps at the typical corner. The exceptions check names the
capture count multicycle (constraints/aln_engine.sdc, lines 205 and 206) as
needing the project's proof or assertion; the capture count checker is that
assertion, and runs in CI with its failing case. Sign-off's figures were
written to runs/signoff.csv by --record.

.. list-table::
   :header-rows: 1

   * - Class of issue
     - Before (run 009)
     - Release (run 011)
   * - Setup, worst of every mode, SS
     - -16.4 ps
     - +8.6 ps
   * - Hold, worst of every mode
     - +11.2 ps
     - +12.0 ps
   * - Functional skew, SS and FF
     - 90.1 and 74.6 ps
     - 116.9 and 86.5 ps
   * - Idle over full load
     - 16.4%
     - 2.2%
   * - Unknown control output after reset, with traffic
     - m_axi_arvalid from cycle 529 (synthesized netlist of ebb71e9)
     - none after cycle 5
   * - Equivalence of the routed netlist
     - INCONCLUSIVE as one proof
     - three steps EQUIVALENT, the balance step INCONCLUSIVE
   * - Mutants, all and control
     - 27 of 30, 16 of 20
     - 29 of 30, 17 of 20 (30 and 18 with the bench of 4310695)
   * - Hold buffers
     - 6.24%
     - 5.95%
   * - CI on a clean checkout
     - about 50 minutes
     - 31 minutes, beside the release run

``make handoff`` on the release checkout after the run wrote every view in
82 s, and its checks passed::

   PASS handoff_gds: one top cell within the die, 303 cells drawn, 4 kit cells without layout
   PASS handoff_lef: outline, 733 pins and the supply straps match the DEF
   PASS handoff_liberty: 1412 port arcs match the port timing report
   PASS bist_netlist

After the release: the root switch's inverters (26689be)
---------------------------------------------------------

The ECO stage now sizes the inverter between the root buffer and the root
switch's falling-edge flops to INVx4. Rebuilt from the release build folder
(only the ECO and final stages ran), the layout differs from the release's
in those two inverters, the fill beside them and the wires routed again
(sha256 of the DEF ff5d879c...). Sign-off's slack and electrical checks on
it (``--only clocks,slack,electrical``, an output folder of its own) gave::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   (setup +8.572 ps and hold +11.953 ps, as in the release run)

The clocks check waits for the shift audit, about 90 minutes, and had not
ended when this record was written, so the clock slew of the mended layout
has no sign-off figure yet. The layout tool's own reading at the typical
corner, with the flow's extraction, gives at the two clock pins:

.. list-table::
   :header-rows: 1

   * - Pin
     - Release layout
     - Mended layout
   * - u_clocks.u_root_mux.test_sync_first/CLK
     - 83.3 ps (sign-off 77.3 ps)
     - 28.5 ps
   * - u_clocks.u_root_mux.test_sync_second/CLK
     - 82.7 ps
     - 26.1 ps

A CI trial of 4310695 (the bench with the survivors' tests) on a clean
checkout passed in 25 minutes (1,514 s), its mutants check leaving only the
two survivors argued equivalent, and gave the release's final DEF again.
A CI trial of d322bcc, which carries the mended ECO stage, passed on a clean
checkout in 28 minutes (1,684 s) and gave the mended layout's DEF again
(sha256 ff5d879c...), so the copied-folder rebuild and the clean build
agree there too. Its routed check reads the router's reports of the stages
before the two new ECO steps only (see the README's weaknesses).
