# Tourmaline-ALN aligner engine

Tourmaline-ALN is the backtracking inexact-match engine of an FM-index
short-read mapper. It takes reads of up to 150 bases on a 128-bit AXI4-Stream,
searches each one backwards through the index with up to three substitutions at
low-quality positions, and streams out the suffix-array intervals that match.
Checkpoint blocks come from an eight-bank cache, and misses go out on a 256-bit
AXI4 read master. The block `aln_engine` is hardened once in ASAP7 at 1.2 GHz
and placed 32 times on a genomics accelerator chip. The specification is in
doc/specification.rst, the ports and registers in doc/interface.rst, and the
notes for chip integration in doc/integration.rst.

![Routed aln_engine, cells coloured by unit: two rows of cache banks around the crossbar channel, a lane on each side with its memories in the north corners](doc/images/aln_engine_units.png)

The pictures show the routed block of release 1.1 (commit 0c1742f, run
012). Each was drawn from the final DEF by scripts/layout_pictures.py
(`make views_pictures`), and the last from the router's congestion report
too. Registers are coloured by their unit's name, and the other logic, whose
names carry no hierarchy after synthesis, takes the unit of the registers
nearest to it over nets of fanout 16 or less. Buffers and clock inverters
of the tree, the repair and the ports are grey. Taps, end caps and fill
are not drawn.

![Clock tree of the routed aln_engine over the faded placement](doc/images/aln_engine_clock.png)

The clock tree has 4,063 buffers and inverters and 903 clock gates on 4,975
clock nets, with 46.1 mm of wire above the leaves and 56.7 mm in them. The
ECO stage's skew balance added most of the buffers since release 1.0 (3,770).

![Global-route overflow of the routed aln_engine over the faded placement](doc/images/aln_engine_congestion.png)

The global route leaves 8,230 tracks over the adjusted capacity (6,469 of
them horizontal) and no edge short of its real tracks. The adjustment
keeps a quarter of every layer's tracks from M2 to M7 for the detailed
router's pin access and vias, so the overflow is use of that reserve.
42% of it lies in the 20 um column from x = 180 to 200 um, along the east
edges of the data macros of banks 2 and 6 and through the crossbar channel
between them, and most of the rest over the data macros of banks 1, 2, 5
and 6. The data macros block M1 to M4, so a net that crosses them has only
M5 to M7. Detailed routing ends with no violation.

## Release 1.3: the drain and the capture start, an ECO on release 1.2 (run 015)

Release 1.3 mends two faults of release 1.2 as an ECO on its routed layout.
A read header accepted as the enable fell was never searched, and the
engine hung with STATUS 0x4 until a core reset: the engine control went
from SWEEP to RUNNING whatever the enable, and could leave DRAINING in the
cycle in which the registered ``s_axis_tready`` still took a header. And a
capture entered straight from functional mode started on the raw
``test_mode`` pin, which the capture controller and the nine gate selects
read at any phase of ``clk``. The engine control now goes from SWEEP to
DRAINING when the enable is clear and leaves DRAINING only when the
loader's ready is low, and two stages in the root mux bring ``test_mode``
onto ``clk`` (the specification, sections Enable state machine and Clocks).
The ECO also moves the root gates' three enable flops onto the leaf of
their tree nearest to them, so that the functional skew of 60 ps now holds
with every register of the tree counted.

The change is three patches in eco/patches_1_3 on top of release 1.2's,
which make applies to a copy in build/eco_1_3/src, and eco/drain_capture.tcl,
which runs on release 1.2's final database after make has checked its DEF
(sha256 8a512441...). It adds 13 cells and moves none, and the router ends
with no violation. Release 1.3 has its own sign-off configuration,
signoff/aln_engine_1_3.toml, with the locked limits, the patched synthesis
as reference and a frozen table on release 1.2's final DEF. The drain bench
(three cases) and scripts/test_mode_crossing.py fail release 1.2's RTL and
routed netlist and pass release 1.3's. `make eco_layout` builds release
1.1's, 1.2's and 1.3's layouts in turn; `make eco_layout ECO=1_2` stops at
release 1.2, whose patches, script and configuration
(signoff/aln_engine_eco.toml, whole run passed at cec8b24 in run 014) stay
in the tree because release 1.3 starts from its layout.

## Release 1.2: the memory hold in shift, an ECO on release 1.1 (run 014)

Release 1.2 holds every macro's ``ce`` and ``we`` low while the chains
shift, which release 1.1 did not (54,178 macro accesses in its scan shift
simulation, 4,661 of 5,120 words lost over a load and unload), and the
interface gives the window in which the tester may change ``scan_en``. It
is an ECO on release 1.1's layout: three patches in eco/patches and
eco/memory_hold.tcl, 53 cells added and none moved. Its whole sign-off run
passed on the layout of cec8b24 (run 014), and it is the start of release
1.3.

## Release 1.1

Release 1.1 is commit 0c1742f. Its `make signoff` on a clean checkout is run
012 (runs/012-skew-and-equivalence.rst, section Release run), and every
figure below comes from it unless it names another run. Two more builds of
the same flow, the last trial from a copied build folder and a CI trial on a
clean checkout, gave the same final DEF (sha256 c59ad4dd778e00da...). The
equivalence chain and `make handoff` ran on the release run's build, and
the commits after it change only the documents and the records.

Release 1.0 (f1a5f83, run 011) ended SIGNOFF FAIL on the clock slew of two
root-switch flops. Release 1.1 adds the larger root inverters (26689be), the
ECO stage's skew balance at the tree's leaves (ec6ce11) and a decided last
step of the equivalence chain (10dd56f).

## After release 1.1: the designed clock tree (run 013)

A later release was to take setup margin, hold area and clock power from a
designed clock tree: the root switch and the nine gates fixed at the middle
of the crossbar channel, a trunk from the clk pin, and the tree builder
below the gates only (the clock tree section of the specification). The
flow builds it with `CLOCK_TREE = designed` in flow/config.mk. It did not
give a layout that closes, so **release 1.1 stays the release**, and
`CLOCK_TREE = builder`, the default, builds release 1.1's layout unchanged:
four builds of run 013, the last the CI trial of 36aa5b0, gave the same
final DEF and netlist (sha256 c59ad4dd778e00da... and 1a3f0288a21bd520...).

At the tree the plan cut the register clock mean at SS from 663 to 519 ps,
met setup after the tree's repair (+19.5 ps, against -114.5 ps for release
1.1's tree) and took 10% fewer hold buffers. Routed, the router sent 25 of
its nets round over the data macros, where the root and the upper levels of
all nine trees share the crowded middle of the channel with the crossbar's
wires. The registers spread over 112 ps at SS before the ECO stage (61 ps
on release 1.1's tree), the skew report read 144.0 / 90.4 ps there, and the
ECO stage's routed setup repairs diverged to -307 ps, where it was stopped.
Four variants (a tighter slew aim, a length bound for the router, buffers
every 100 um in the tree, and the root in the south strip beside the clk
pin, which was tight at the tree and spread over 300 ps at global route)
did not change that. The targets of that work stay open in
signoff/pending with their best figures; runs record 013 has the trials,
their figures, the pictures and the power table.

## Status

Release 1.3 is the release. Its whole sign-off run, on the ECO layout and
configuration of commit e1e5de8 (final DEF sha256 434f1136...), ended
**SIGNOFF PASS** with 29 checks passed and none failed (run 015), and every
project check passed on that layout and its patched RTL: the drain, hold
and shift pulse benches, the capture and group pulse checkers, the
``test_mode`` crossing check, the equivalence chain (EQUIVALENT in all four
steps), scan shift, memory retention, BIST and the four-state reset on the
final netlist, skew, utilization, SLVT, hold buffers, idle power, IR, the
macro pin and scan enable reports, and `make handoff`. `make signoff`,
which runs these parts in one target, ran as one call on a clean checkout
of e5c3855 (run 016) and ended with exit 0 in 93 minutes, with SIGNOFF
PASS and the same figures and DEFs. `make fails` then ran whole on that
build, and each failing case refused its bad input once the hand-off cases
named their views. The CI trials of e1e5de8 and b58f418 on clean checkouts
passed in 33 and 30 minutes and built the same final DEF. The commits after
e1e5de8 change no RTL, constraint or layout script: they add the port
reference report and the sleep delay check, mend the hand-off cases'
prerequisites, and correct the documents. Release 1.1 (0c1742f, run 012)
and release 1.2 (cec8b24, run 014) were signed off the same way before. Figures below are
release 1.3's (run 015) where they name that run, and release 1.1's (run
012) where the ECOs did not change them.

| Target (specification) | Measured | Run |
|---|---|---|
| Function: self-checking bench, twelve runs | all pass in Verilator (sign-off's bench, 16 items) and in the simulator, and every gate-level run passes on the synthesized and the final netlist (24 of 24); the drain bench passes | sign-off bench and gatesim, drain bench, run 015 |
| One extension per lane per cycle on hits (at least 0.95) | 0.983 | bench workload run, run 015 |
| Exact 150-base read in 150 lane slots | 150 | bench workload run, run 015 |
| About 83,000 cells, LANES 2 to 4 | LANES = 2, 81,236 cells synthesized (81,216 and 80,889 logic cells by sign-off's counts; 134,979 at four lanes in run 001) | synthesis and sign-off, run 012 |
| 24 macros (at four lanes) | 20 at two lanes | run 002 |
| Rectangle 1.4:1 at 60% starting utilization | 325.836 x 232.740 um die (75,835 um2, the freeze outline, within the goal of 75,836), 60.11% at the floorplan, 1.4000 to 1 | utilization script and sign-off goals, run 012 |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty, every mode | met in every mode and corner, worst +2.35 ps (func, capture and mbist at SS; shift +122.8 ps) | sign-off slack, run 015 |
| Worst setup inside the block at SS, port paths left out (bounds a faster grade) | +13.2 ps in mbist (u_mbist.bist_data to lane 1's stack SRAM), +13.9 ps in func and capture (a context's free mask to a shadow register); the port paths' worst is the +2.35 ps above | `make register_slack` on sign-off's SS parasitics, run 015 |
| Hold, 8 ps uncertainty, SS and FF, every mode | met in every mode and corner, worst +11.3 ps (FF) | sign-off slack, run 015 |
| Slew at most 0.2 ns | met in every mode and corner | sign-off electrical, run 015 |
| Clock slew at most 60 ps | met at every clock pin, worst 31.0 ps | sign-off clocks, run 015 |
| Port budgets (west 45/40%, north 35/35%, AXI4-Lite 50/50%) | held by the constraints, timed by sign-off in every mode; port register skew 26.8 ps | sign-off slack and clocks, run 015 |
| Functional skew within 60 ps over every register of the tree and macro | 57.6 ps at SS and 55.4 ps at FF, the root gates' three enable flops counted (release 1.1: 100.2 and 74.5 ps with them, 56.9 and 54.9 ps without); the root switch's, the capture controller's and the ``test_mode`` stages' 8 flops on the raw clock are listed apart | skew script, run 015 |
| Idle power at most 15% of full load | 2.2% | idle power script, run 015 |
| SLVT at most 35% of cells | 0% | Vt script, run 015 |
| Hold buffers under 7% of cell area | 6.20% | hold buffer script, run 015 |
| Static IR within 3% at 1.25 x peak and shift power (2.4% at sign-off's power) | at 1.25 x peak 2.02% on each rail, at 1.25 x shift power 0.49% and 0.60% (project script); at sign-off's power 1.75% on the worse rail | IR script and sign-off ir, run 015 |
| Line and branch coverage at least 90% | 99.77% of lines, 99.55% of branches | sign-off coverage, run 015 |
| Mutants caught (85% of 30, 70% of 20 in control) | 30 of 30 (100%) and 18 of 20 (90%) | sign-off mutants, run 015 |
| Sixteen balanced chains in four groups | 16 chains of 1,472 and 1,473 flops, 5 lockup latches; flush and a random pattern pass through every chain of the final netlist, with no macro access in shift | scan shift simulation, run 015 |
| Clock-domain crossings listed and built as listed | every item passes; ``test_mode`` reaches the capture controller and the gate enables only through its two stages (343 endpoints, 0 refused) | sign-off crossings and the crossing script, run 015 |
| BIST passes on every macro | all 20 macros pass on the final netlist, done after 2,628 cycles | BIST script, run 015 |
| No control output unknown after reset (four-state) | known from core cycle 6 on the final netlist, with traffic through 111 index read responses (limit 12) | reset script, run 015 |
| Equivalence of the netlists with the RTL | release 1.3's patched RTL, ungated and gated synthesized netlists, the routed netlist with the group balance undone, and the equal enables of the four shared gates, all EQUIVALENT in functional and self-test modes (test_mode and scan_en held at 0); sign-off's equiv and rtl checks pass | equivalence chain and sign-off, run 015 |

The pending list in signoff/ holds the open targets of run 013 (setup of
+20 ps at sign-off, hold buffers at 5.0%, register clock mean at 550 ps,
clock power at 14.9 mW, skew at 50 ps), each with its best figure and
cause; they are rows of the project's own, which sign-off does not judge.
An open item of sign-off or of a project script would stand there too. The
design is flat (one level, no hardened partition), so flat timing across a
hierarchy does not apply.

Known weaknesses, found by the checks or by reasoning and not yet mended:

- Two mutants survive, an idle reload of bank 3's output register and the
  loader's header flag inverted twice on its way, and the verification
  section of the specification argues that both change no output.
- Half-result slots are shared, four a lane, so when all are busy a replay
  fetches both blocks again.
- The bench's figure sleep_after_end_record reads 51 cycles, where the
  engine sleeps 16 quiet cycles after its last wake term, which after a
  read is the handshake of its end record. The bench starts looking for
  sleep only 50 cycles after that record, once its results have drained,
  so the figure is the first cycle it looks. The
  bench is held by sign-off's lock, so `make sleep_delay` measures the
  delay instead, with tb/sleep_monitor.sv as a second top beside the bench:
  each of the 32 sleeps of the bench's idle cases comes 16 quiet cycles
  after the last wake term, on release 1.1's RTL and on release 1.3's.
- In release 1.1 the macros are read and written during shift by chain
  data; releases 1.2 and 1.3 hold them (section above), and their shift
  power is the same, since the macro Liberty charges every clock edge.
- Release 1.2's worst setup at SS was 0.05 ps below release 1.1's (+4.98
  against +5.03 ps), since its ECO's router rerouted 285 of release 1.1's
  nets, two clock tree nets among them (runs record 014).
- An input's budget counts from the register whose clock arrival, midway
  between early and late, is nearest the mean, and registers of equal mean
  arrival differ in their early-to-late spread. A layout change that moves
  the mean by a tenth of a picosecond can so move the budget's start by a
  few. Release 1.3's ECO moved the mean by 0.12 ps at SS and the start of
  the ``s_axis_tvalid`` budget by 3.0 ps, which took the worst setup from
  +4.98 to +2.35 ps with the path itself unchanged (`make
  eco_port_reference`, runs record 015).
- On release 1.3's final netlist in zero-delay simulation, the bench's
  capture from functional mode counts 2 ``cfg_phase`` changes for 1 pulse.
  The bench raises ``test_mode`` on the very falling edge of ``clk`` on
  which the first stage samples it, and in the netlist ``test_mode`` passes
  five buffers to the stage against one on the clock, so the stage takes it
  an edge later and one functional pulse comes before the window. The RTL
  gives the exact count in both simulators, and on silicon the edge that
  samples an asynchronous rise may be either one. The idle power report
  takes its figure from a window before that point and passes.
- scripts/test_mode_crossing.py follows every input of a cell to every
  output, with no sensitization. Its rule for the configuration reset's
  stretch allows the data pins of all 279 registers of the register file
  outside the engine control, so a new raw reader of ``test_mode`` there
  would go unseen. Sign-off's crossings check takes the entry for
  ``test_mode`` on its reason, since every mode holds the pin.
- The first of the two ``test_mode`` stages has half a ``clk`` period to
  settle before the root switch's ``clk`` gate closes beside it. The second
  stage and the selects have a whole cycle.
- eco/drain_capture.tcl names the synthesized cells of release 1.2's
  engine control that it changes. The start's DEF hash fixes them, and the
  script checks each one's master and connections, but a new release 1.2
  layout would need them found again.
- The skew report's first bad case, an unrouted clock, is refused by the
  extraction before the verdict; the second, release 1.1's layout with its
  early enable flops, shows the verdict failing (100.2 ps at SS).
- The enable flops' paths into the root gates keep 12.8 ps at SS in the
  flow's timing, where they had 102.9 ps when the flow hung the flops early.
- The project's IR script takes the M8 and M9 resistance of the extraction
  rules, while sign-off's IR check reads 0.4 ohm a square, so the script's
  figures at sign-off's power sit below sign-off's.
- The capture count checker flags any cfg_clk edge in the cycle before the
  controller loads the count. A capture entered straight from functional
  mode a cycle later than the bench's would be flagged with no data change;
  the bench's entries are not flagged. The group pulse checker opens its
  window on the raw ``capture_mode``, which the clock control keeps for it
  since sign-off's lock holds the checker.
- After a chain shift the netlist's capture pulse count is the pattern's,
  so the idle run checks it there only as one run of at most four cfg_phase
  changes; the exact count is checked on the RTL and, on the netlist, on
  captures entered from functional mode.
- The ECO stage's own setup figure differs from sign-off's by 1 to 7 ps
  either way (+4.1 against +5.0 ps on the release layout), and the
  release's setup margin at the slow corner is 5.0 ps.
- The ECO session for shift hold leaves the inputs on the core clock's
  budgets (s_axis_, m_axi_, m_axis_) out of its repair, since a buffer for
  shift hold there costs functional setup; their shift hold is left to
  sign-off.
- The equivalence proof holds test_mode and scan_en at 0, so it covers the
  functional and self-test modes only. Shift is left to the scan shift
  simulation and capture to sign-off's checks of that mode.
- On the netlist with one gate changed the proof ends without an answer
  that names the flop behind the gate, not with a proved difference.
- On the machine of run 013 the balance step's failing case (a lane gate's
  enable on a shared gate's port) ended without an answer that names the
  port, where runs 012 and 016 proved the difference on the same netlist
  with the same checker version; the job takes the named port as the
  refusal, and why the clock-control flops did not pair on that machine is
  not known (tools/README.rst).
- The balance step proves the four shared gates' enables equal and checks
  that their clocks share one source. That a moved unit then passes the
  same pulses, from the first low phase of the clock on, is argued in the
  script and the runs record, not proved.
- The clock tree's insertion delay follows the placement of the group
  gates, which the placer chooses: 541 to 724 ps at the slow corner over the
  builds of run 011, with little change in the RTL. Fixing the gates in
  place, at the die's middle or at their loads, made timing worse, and so
  did the designed tree of run 013 once routed, with the root at the middle
  of the crossbar channel.
- The skew balance's window and SRAM aim are settings fitted to this
  layout's tree (runs record 012). It leaves 3.1 ps of the 60 ps at the slow
  corner and 5.1 ps at the fast one, and a placement that moves the tree may
  need them set again. Its estimates of a tap's delay were off by up to
  50 ps in the trials, so the SRAMs rest on the second and third rounds'
  measurements.

## RTL freeze

The RTL was frozen at commit 9e57947: LANES = 2, 80,771 cells and 23,574
registers in synthesis (run 007), 20 macros. At 60% utilization of cells and
macros the die is 325.836 x 232.740 um (75,835 um2) and the core 321.516 x
228.420 um (73,441 um2), a 1.4:1 rectangle, and the layout keeps that
outline. After the freeze the RTL changed twice, each with its reason: the
idle power report of run 009 (16.4% against 15%) led to the sleep of the
shared clocks, reviewed against the requirements first (design review rows
I8 to I13 and R1 to R9), and the four-state reset check with traffic led to
the reset of the contexts' half-result flags and the reset guard of the
assertions (row I14). Synthesis now gives 81,236 cells and 23,582
registers.

## Building and testing

The test command, which CI runs, is

    make ci

It first makes the patched copies of releases 1.2 and 1.3, then runs four
parts side by side:

- Function: sign-off's lock, design, bench, coverage and mutants checks of
  release 1.3's configuration.
- Checkers on release 1.1's RTL: the capture count and group pulse
  checkers and their failing cases, the failing case of the assertion on
  port transfers into stopped registers, the bench's idle cases of the
  shared clock gates (test=sleep), and the sleep delay measured beside them
  with its failing case.
- Layout: the flow at full size through placement with the floorplan and
  scan check and its failing case, the early sign-off on the placed DEF, the
  flow on through the clock tree, detailed routing and the ECO stage to GDS,
  the routed pictures, the check of the sign-off feed points, the routed
  check and its failing case, the equivalence proof of the routed netlist
  (passing only with exit 0 or when the pending list carries it) and its
  failing case, then release 1.2's and release 1.3's ECOs with their start
  and router checks, the equivalence chain from release 1.3's RTL to its
  routed netlist, and the ``test_mode`` crossing check with its failing
  cases.
- Release: release 1.3's RTL tests on the patched copy (memory hold and
  drain benches, the capture and group pulse checkers, the sleep cases and
  the sleep delay),
  the hold and drain benches' failing cases on the earlier RTL, and the
  router check's failing cases.

`make` alone builds the placed design from the committed files, `make final`
takes release 1.1's layout to the final DEF, netlist and GDS in
build/flow/final, and `make eco_layout` builds the ECOs on it, release 1.3's
in build/eco_1_3/final. `make signoff` builds the layouts and release 1.3's
synthesis, then runs its whole sign-off run beside the RTL checks, the
netlist simulations, the crossing check and the equivalence chain
(`make eco_function_checks`), and last the reports that read the run's
parasitics and power (`make eco_reports`). Reports land in
build/eco_1_3/reports, and each part's log and status in
build/flow/signoff_parts. Run again at the same commit with the same
uncommitted changes, it skips each part that passed and goes on from the
first that had not (scripts/signoff_parts.sh). A release proof starts from
an empty build folder. `make handoff` writes the views for chip integration
from release 1.3's layout into build/handoff and checks each of them (see
the integration notes), and `make views_pictures` draws the pictures above.
`make eco_port_reference` prints where the input budgets start, and the
worst input path, on release 1.2's and release 1.3's layouts.
`make clock_arrivals REPORT_LAYOUT=DB ARRIVALS_PARASITICS=placement` (or
`global_route`, or `spef` with `ARRIVALS_SPEF`) prints the spread of the
register clock arrivals of a saved stage, `make clock_net_lengths
REPORT_LAYOUT=DB` the clock nets that the router sent round, and `make
register_slack` the worst setup slack at SS inside the block, port paths
left out, on the sign-off parasitics. `make fails` runs every project check
once on its bad input. Results go to build/, which should be a link to a
folder outside the checkout.

The project needs the installed sign-off command `signoff` (the only sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and Verilator. The synthesis, layout, simulation and
equivalence tools that the flow and the scripts call, their versions and
which one runs each step are described in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `aln_engine` |
| tb/ | self-checking top-level testbench, AXI4 and memory macro models, checkers, scan shift and reset benches |
| model/ | reference model and the generator of tests/cases/ |
| tests/cases/ | generated test inputs, and the bad inputs of the project's checks |
| constraints/ | base constraints and one file per mode (func, shift, capture, mbist) |
| flow/ | layout settings and hook scripts |
| tools/ | tool-specific scripts and make include |
| scripts/ | floorplan, scan and routed checks, IR feed-point generator, netlist simulations, target reports |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | runs table and run records |
