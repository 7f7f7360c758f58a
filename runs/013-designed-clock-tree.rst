Run 013: the designed clock tree, tried against release 1.1
===========================================================

This record covers the builds of the designed tree, the plan of the
specification's clock tree section, and four variants of it, each judged
against release 1.1 (run 012) at the tree, at global route and on the routed
wires. None of them gave a layout that looked closed to sign-off, so release
1.1 stays the release, and the targets of this work stay open in the pending
list with the best figure that each reached.

The builds:

* Trial A, the plan: a whole build from synthesis in an empty build folder,
  at eight threads, with the flow of b9af24d set to ``CLOCK_TREE =
  designed`` (the flow of that commit before the setting had its name, with
  the same scripts and settings). It ran up to the ECO stage, which was
  stopped in its third setup pass.
* Trials C and F: copies of trial A's placement, rebuilt from the tree on at
  four threads with one setting of the tree builder changed.
* Trial H: a copy of trial A's synthesis, rebuilt from the floorplan on at
  six threads with the root in another place (``CLOCK_ROOT_PLACE =
  south``, 23fe179).
* Trial E: a copy of trial A's tree, rebuilt from global routing on at four
  threads with one step added before it.
* Release tree: a whole build of b3143e7 (``CLOCK_TREE = builder``) in the
  same build folder after trial A, at eight threads, as the reference for
  the stage figures, and the sign-off run of the commit below.

Stage figures come from the flow's logs (the tree builder's latency and
skew line, the register clock mean of the tree stage's summary, the setup
and hold repairs' last lines), from ``make clock_arrivals`` (register
clock arrivals of a saved stage at SS in the functional mode, the
flops of the root gates' enables left out), from the skew report
(``make skew`` on the routed database before the ECO stage), and from
``make clock_net_lengths`` (each clock net's routed length against its
span's Steiner estimate).
Figures of trial B below come from a build whose folder and logs were lost
with the machine it ran on; they are given as read then and were not
measured again.

The plan
--------

Trial A built the plan as the specification gives it: the root switch and
the nine gates fixed at the middle of the crossbar channel, (162.9, 116.4)
um, before global placement; a BUFx12f beside the clk pin driving a trunk
of 118 um with twice the width and spacing to the root switch's clk gate;
an OR2x6 driving the nine gates' clock pins; and the tree builder working
below the gates with the same skew bound of 45 ps. The nine gates' outputs
came within 10 ps of each other at SS (199 to 209 ps) and 5 ps at FF (99 to
104 ps) on the routed wires, and the register mean at the tree fell from
663 to 519 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release tree
     - A: the plan
     - C: A, slew aim 55 ps
     - F: A, 100 um between cells
   * - Register clock mean at the tree, SS / FF (ps)
     - 663.3 / 351.7
     - 518.9 / 272.6
     - 531.8 / 278.9
     - 536.5 / 278.9
   * - Tree builder's latency and skew (ps)
     - 595.7 to 628.6, 32.9
     - 463.2 to 519.6, 56.3
     - 491.6 to 534.7, 43.0
     - 449.0 to 540.4, 91.5
   * - Register arrivals at the tree, placement estimate (ps)
     - 641.3 to 699.0 (57.7)
     - 483.2 to 573.2 (90.0)
     - 511.3 to 585.4 (74.0)
     - 466.8 to 584.3 (117.6)
   * - Clock buffers and inverters / gates after the tree
     - 3,773 / 903
     - 4,133 / 903
     - 3,580 / 903
     - 3,171 / 903
   * - Setup after the tree's repair (ps)
     - -114.5
     - +19.5
     - +21.4
     - +19.1
   * - Hold buffers put in after the tree
     - 5,770
     - 5,169
     - 5,204
     - 4,769
   * - Register arrivals at global route, its estimate (ps)
     - 705.3 to 817.4 (112.1)
     - 531.5 to 715.4 (183.8)
     - 541.6 to 720.9 (179.3)
     - 503.7 to 766.2 (262.4)
   * - Setup after global route's repair (ps)
     - -120.4
     - -41.4
     - -42.2
     - -112.0
   * - Hold buffers put in at global route
     - 5,343
     - 8,316
     - 4,038
     - 26,608, hold still -71.2 ps
   * - Skew report before the ECO stage, SS / FF (ps); registers alone at SS
     - 116.7 / 86.4; 61.3
     - 144.0 / 90.4; 111.8
     - 209.7 / 118.3; 150.8
     - not routed
   * - Clock nets routed over 1.3 times their span's estimate
     - 0 of 4,672
     - 25 of 5,035, 1,339 um over
     - 13 of 4,487, 613 um over
     - not routed
   * - End
     - GDS, signed off (below)
     - ECO stage stopped at -307 ps in its third setup pass
     - ECO stage ended at -230.0 ps; its reroutes left shorts, and the
       final extraction refused the layout
     - stopped at global route

At the tree the plan did what it was meant to do: 144 ps less insertion,
setup met after the tree's repair where the release tree missed by 114 ps,
and 600 fewer hold buffers. At global route it lost most of it. The spread
of the register arrivals grew from 90 to 184 ps on the global route's
estimate (release tree 58 to 112 ps), setup fell to -41 ps after repair, and
the hold repair put in 8,316 buffers against 5,343.

Why the plan routes badly
-------------------------

The latest registers at global route are those of lane 1's rank units
(partial_count and base_sum, about 200 registers up to 715 ps on the
estimate). Their clock path, late arrival at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - At the tree (ps)
     - Global route (ps)
     - Routed (ps)
   * - lane 1's gate output
     - 214.9
     - 224.4
     - 220.7
   * - clkbuf_4_6__f__026275_, driving 2 buffers 127 um apart: load
     - 23.6 fF
     - 45.7 fF
     - 35.4 fF
   * - clkbuf_leaf_30__026275_, driving 6 gates: delay
     - 67.3
     - 163.7
     - 113.9
   * - Register clock pin
     - 561.5
     - 772.2
     - 667.6

The net below clkbuf_4_6__f__026275_ spans 127 um and was routed 205 um
long. 25 clock nets of trial A were routed more than 1.3 times the length
that their span asks for, 1,339 um over in all, against none of the release
tree's. Nineteen lie below synthesized gates, ten of them the first net
below the gate, such as those of lane 0's clockgate$_393 and _396, whose
flops lie in two groups 135 to 195 um apart with the gate between them, at
the root; five are upper nets of shared gate 2's and lane 1's trees, and
one lies below the divider's gate. Their guides run from the channel down
over the lower row of data macros, where the macros leave only M5 to M7
free, and back.

The global route's overflow shows where: 8,274 tracks over in trial A
(8,230 in release 1.1), 47% of them in the 20 um column from x = 120 to 140
um and 28% over bank 5's data macro, where release 1.1's hot spot lies in
the channel east of the middle, at x = 190 to 200 um. In trial A the
crossbar's crossing lies just west of the fixed root, and the first levels
of all nine trees start there, so the tree's upper nets share the most
crowded gcells of the die with the crossbar, and the router sends them
round. Trial A's placement is another draw than release 1.1's, so these
builds do not show how much of the crossing's move the fixed root caused;
trial H, with the root out of the channel, tests the other side of it.

The two pictures were drawn by scripts/layout_pictures.py (``make
views_clock views_congestion``) from trial A's routed database before the
ECO stage, written as DEF, and from the global route's last congestion
report of trial E, whose global route is trial A's. The clock tree there
has 4,133 buffers and inverters and 903 gates on 5,041 clock nets, with
52.5 mm of wire above the leaves and 59.0 mm in them (release 1.1: 4,063,
903, 46.1 and 56.7 mm, the ECO stage's buffers included).

.. image:: images/013-clock.png
   :alt: Clock tree of trial A, routed, before the ECO stage: the tree wires gather along the crossbar channel and run down over the data macros of banks 4 to 6

.. image:: images/013-congestion.png
   :alt: Global-route overflow of trial A: most of it in the channel west of the middle and over bank 5's data macro

The four variants
-----------------

Each variant changed one cause of what trial A showed, and each was judged
at the tree and at global route before anything more was built.

* C, the tree builder's slew aim at the register clock pins set to 55 ps,
  for clock power:
  13% fewer tree cells than trial A (3,580 against 4,133) and a tighter tree
  (43.0 ps). On the routed wires before the ECO stage the skew report read
  209.7 / 118.3 ps (registers alone 150.8 ps at SS): fewer nets were sent
  round (13, 613 um over), yet its registers spread wider than trial A's,
  and the ECO's setup passes ended at -123.3 ps. Its skew
  balance took the judged skew from 211.2 to 144.9 ps at SS (110.9 ps at
  FF) in three rounds, the stage ended at -230.0 ps of setup, and its
  reroutes left shorts between nets, so the final extraction refused the
  layout (110 faults) and no GDS was written.
* E, trial A's tree, with every clock net given a length bound of 1.15
  times its span's estimate before global routing, which the router is to
  route first and give way last on (tools/README.rst names the command), to
  keep the tree's nets from the detours: the global route
  came out identical to trial A's (the same guides, byte for byte). The
  detailed route left 20 clock nets over 1.3 times their estimate (1,141 um
  over) against trial A's 25 (1,339 um), and the skew report read 147.2 /
  87.3 ps (registers alone 109.9 ps at SS) against trial A's 144.0 / 90.4
  ps. The bound did not steer the global route, so the trial ended after
  detailed routing.
* F, at most 100 um between two cells of the tree
  (``-distance_between_buffers 100``), so that the long first nets below the
  synthesized gates get buffers: the builder's own skew rose to 91.5 ps,
  and at global route the registers spread over 262 ps and setup stood at
  -112 ps after repair, with hold short by 71 ps after 26,608 hold buffers.
  Stopped there.

* H, the root switch and the gates fixed in the strip between the core's
  south edge and the lower data macros, at (162.9, 10.8) um beside the clk
  pin, to keep the root and the trees' first levels out of the crossbar
  channel. At the tree it was the tightest of all: the builder's skew 33.5
  ps (latency 514.6 to 548.1 ps), register mean 539.7 ps, arrivals 521.5 to
  578.0 ps (56.5) on the placement's estimate, setup -1.3 ps after repair,
  4,594 tree cells and 5,633 hold buffers. At global route the registers
  spread over 299.5 ps (564.0 to 863.5), setup stood at -268.1 ps after
  repair (TNS -258 ns) and the hold repair put in 23,416 buffers: every
  tree now climbs from the south edge through the columns between the lower
  macros, where 10% of the die asked for more tracks than the detailed
  router can fill, up to 137% at (128.8, 54.7) um beside bank 5's data
  macro. Stopped there.

Trial B, before these, gave the shared units to the four shared gates by
band of the die after the first global placement, so that each shared
gate's tree would cover one band. The second placement moved many units out
of their bands, and registers came out up to about 320 ps late behind the
tree; it was stopped at the tree.

The ECO stage on the plan's layout
----------------------------------

Trial A's ECO stage began at -41.1 ps of setup at SS, better than release
1.1's -98.7 ps, but its routed repairs did not converge. The first setup
pass reached -3.3 ps on the repair's estimate and -151.5 ps once the touched
nets were routed again (the write data of bank 4's and 5's data SRAMs in
the self-test mode). Its reroute of 1,197 nets left an overflow of 534
tracks and 42 violations of the detailed router, where release 1.1's first
pass reroutes 706 nets and ends with an overflow of 5 and no violation. The
second pass rerouted 22,331 nets (release 1.1: 357) and ended at -272.6 ps,
and the third reached -307.4 ps on its estimate, where the stage was
stopped: the crowding of the channel again. Trial C's passes went the same
way (-2.3 ps on the estimate, then -103.3, -61.5 and -123.3 ps after each
reroute).

The late-gate step
------------------

The ECO stage of the designed tree gives a synthesized gate, all of whose
leaves come late, its clock from higher up its group's tree. In trial C it
lifted 7 gates, and the registers' spread stayed at 156.9 ps (510.0 to
666.9 ps): of the 119 late gates it looked at, 78 had no net above that
brings them nearer the mean through a new buffer, 14 had leaves in the
window, and 20 would have left their enable or their flops' inputs short of
setup, since the setup passes before it had ended at -123.3 ps. The
latest leaves lie behind long nets that the router sent round, which no
earlier tap shortens.

Power
-----

No designed layout reached a final netlist, so the idle power report
(``make idle_power``: test=workload and the idle test on the netlist,
typical corner) ran on the routed netlists before the ECO stage, each with
the router's extraction of its own layout: trial A's, and the release
tree's from run 013's build of b3143e7. Its table, in mW:

.. list-table::
   :header-rows: 1

   * - Netlist, window
     - Sequential
     - Combinational
     - Clock
     - Cells
     - Macros
   * - Release tree before the ECO stage, idle
     - 0.435
     - 0.134
     - 0.501
     - 1.070
     - 2.580
   * - Release tree before the ECO stage, full load
     - 18.600
     - 13.100
     - 16.900
     - 48.600
     - 67.200
   * - Trial A before the ECO stage, idle
     - 0.435
     - 0.118
     - 0.405
     - 0.958
     - 2.580
   * - Trial A before the ECO stage, full load
     - 18.600
     - 13.600
     - 17.900
     - 50.100
     - 67.200
   * - Release 1.1, final netlist (run 012), full load
     - n/a
     - n/a
     - 17.5
     - 49.3
     - n/a

Both runs annotated 98.8% of the nets and passed the bench. At full load
the designed tree's clock group takes 1.0 mW (6%) more than the release
tree's on the same kind of netlist: 4,133 tree cells against 3,769 and
111.5 mm of clock wire against 102.2 mm, with the trunk and the long first
nets of its gates. It takes less when idle (0.405 against 0.501 mW); the
part of the tree above the gates, which runs while the shared gates are
stopped, is shorter in the designed tree. Trial C's tree had 3,580 cells
at the tree, 5% fewer than the release tree's, and its power was not
measured. No tree tried here comes near the target, 15% below release
1.1.

Release run of this commit
--------------------------

Release 1.1 stays the release. The flow of this work builds it unchanged
with ``CLOCK_TREE = builder``, which four builds showed: the release-tree
reference build (the files of b3143e7), the same build again at the start
of the sign-off run below (its tree stage ran again after a comment
change), and the CI trials of d32926a and of 36aa5b0 on clean checkouts
each gave::

   c59ad4dd778e00da6bf45cce114899c585433edb10f265948fcfe25a7339787d  aln_engine.def
   1a3f0288a21bd5206729f03a86247e0ad1a198c56663909b13a7485a4cf07c7c  aln_engine.v

``make signoff SIGNOFF_ARGS="-j 8"`` started at 3de52cc in the build
folder of the reference build at 05:46 and ended at 09:32 (the clocks check took 12,118 s here, against 5,210 s in
run 012, with the machine shared), with the
CI trials and the idle power runs above beside it for part of the time.
The commits made while it ran changed the designed tree's files,
the figure scripts, the tools' notes and the equivalence job; the one that
touched the release tree's ECO stage (d32926a) came after that stage had
run, and the CI trial of 36aa5b0 gave the same DEF. Sign-off::

   PASS  slack        72 of 72 items passed, 2959 s
   PASS  clocks       38 of 38 items passed, 12118 s
   PASS  mutants      2 of 2 items passed, 5781 s
   PASS  record       26 of 26 items passed, 0 s
   figures: period_ns=0.833 setup_slack_ns=0.005028 hold_slack_ns=0.011307 cell_area_um2=18384 power_mw=157.77
   SIGNOFF PASS aln_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list held the five rows of this work's targets, keys of the
project's own, which sign-off leaves to the project.

The project scripts, run on the same build while the sign-off run was in
its last check (``make netsim reports`` into their own folders)::

   PASS scan_shift
   PASS bist_netlist
   PASS reset_x
   PASS idle_power
   PASS skew: func slow: 56.9 ps over 23589 sinks (limit 60 ps)
   PASS skew: func fast: 54.9 ps over 23589 sinks (limit 60 ps)
   PASS utilization: floorplan utilization 60.11%, outline 1.4000 to 1
   PASS vt_mix: SLVT 0.00% of 124437 cells
   PASS hold_buffers: hold buffers 6.21% of cell area
   PASS ir: func at 1.25 times its power: VDD 2.03%, VSS 2.02%
   PASS ir: shift at 1.25 times its power: VDD 0.49%, VSS 0.60%

The idle power report gave the release's figures again: clock group 17.5 of
49.3 mW of standard cells at full load, idle at 2.2%. ``make
register_slack`` on the sign-off's SS parasitics gave the worst setup slack
of the paths between registers and SRAMs, port paths left out: +14.0 ps in
func and capture (u_mbist.bist_expect to bank 2's bist_fail flop) and +12.8
ps in mbist (u_mbist.bist_data to lane 1's stack SRAM), against +5.0 ps on
the west stream inputs, the worst of all paths.

The CI trial of d32926a failed in its equivalence part: the
balance step's failing case ended INCONCLUSIVE naming ``shared_enable_1``
as differing, where run 012 had ended NOT-EQUIVALENT on the same netlist
with the same checker version (tools/README.rst). The job now takes such a
report as the refusal (36aa5b0), and the CI trial of 36aa5b0 passed in
2,548 s, with the sign-off run beside it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1
     - Best of the designed tree
     - Open because
   * - Sign-off setup at SS, every mode, at least +20 ps
     - +5.0
     - no designed layout reached sign-off; +19.5 after the tree (A), -41.4
       at global route (A)
     - the tree's upper nets route round the crowded channel, and the ECO's
       routed repairs diverge
   * - Hold buffers at most 5.0% of cell area
     - 6.21%
     - 5,169 after the tree (A) against 5,770, but 8,316 at global route
       against 5,343
     - as above
   * - Register clock mean at SS at most 550 ps
     - 663
     - 519 at the tree, 528 routed before the ECO stage (A)
     - met in trial A, in no layout that closed
   * - Clock group power at full load at most 14.9 mW
     - 17.5
     - 17.9 at full load before the ECO stage (A), against 16.9 for the
       release tree at the same stage
     - the designed tree has 10% more tree cells and 9% more clock wire
   * - Skew at most 50 ps at SS and FF
     - 56.9 / 54.9
     - 144.0 / 90.4 before the ECO stage (A)
     - detours of the tree's upper nets; the leaf balance cannot speed a
       late branch
