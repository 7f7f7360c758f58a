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

The pictures show the routed block of release 1.0 (commit f1a5f83, run
011). Each was drawn from the final DEF by scripts/layout_pictures.py
(`make views_pictures`), and the last from the router's congestion report
too. Registers are coloured by their unit's name, and the other logic, whose
names carry no hierarchy after synthesis, takes the unit of the registers
nearest to it over nets of fanout 16 or less. Buffers and clock inverters
of the tree, the repair and the ports are grey. Taps, end caps and fill
are not drawn.

![Clock tree of the routed aln_engine over the faded placement](doc/images/aln_engine_clock.png)

The clock tree has 3,770 buffers and inverters and 903 clock gates on 4,682
clock nets, with 45.6 mm of wire above the leaves and 56.6 mm in them.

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

## Release 1.0

Release 1.0 is commit f1a5f83. Its `make signoff` on a clean checkout is
run 011 (runs/011-closure.rst, section Release run), and every figure below
comes from it unless it names another run. Two more builds of the same
flow, a trial from a copied build folder and a CI trial on a clean checkout,
gave the same final DEF (sha256 5fa5fe80...).
The commits after it change the bench, the documents and the records, and
one the ECO stage (26689be), whose layout differs from the release's in two
inverters, the fill beside them and the wires routed again.

## Status

The design is not signed off. The release run ended SIGNOFF FAIL with 27
checks passed and one failed: the clock check found a 77.3 ps clock edge at
two flops of the root switch at the typical corner, against 60 ps. Their
falling edge comes through an INVx1 of synthesis outside the tree. The ECO
stage sizes that inverter up since 26689be, after the release. On that
layout sign-off's slack and electrical checks pass with the same figures,
and the layout tool reads a 28.5 ps edge at those pins (83.3 ps on the
release layout), but sign-off's clocks check of it has not been run to its
end, and the whole run has not been repeated. Every project script
passes except the skew report: functional skew is 116.9 ps at the slow
corner against 60 ps, after three attempts on record. The last step of the
equivalence chain, the group balance, ends without a decision. These stand
in signoff/pending with their figures and causes.

| Target (specification) | Measured | Run |
|---|---|---|
| Function: self-checking bench, twelve runs | all pass in Verilator (sign-off's bench) and in the simulator, and every gate-level run passes on the synthesized and the final netlist (24 of 24) | sign-off bench and gatesim, run 011 |
| One extension per lane per cycle on hits (at least 0.95) | 0.983 | bench workload run, run 011 |
| Exact 150-base read in 150 lane slots | 150 | bench workload run, run 011 |
| About 83,000 cells, LANES 2 to 4 | LANES = 2, 81,236 cells synthesized (81,216 and 80,889 logic cells by sign-off's counts; 134,979 at four lanes in run 001) | synthesis and sign-off, run 011 |
| 24 macros (at four lanes) | 20 at two lanes | run 002 |
| Rectangle 1.4:1 at 60% starting utilization | 325.836 x 232.740 um die (75,835 um2, the freeze outline, within the goal of 75,836), 60.11% at the floorplan, 1.4000 to 1 | utilization script and sign-off goals, run 011 |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty, every mode | met in every mode and corner, worst +8.6 ps (func, capture and mbist at SS; shift +122.3 ps) | sign-off slack, run 011 |
| Hold, 8 ps uncertainty, SS and FF, every mode | met in every mode and corner, worst +12.0 ps (FF) | sign-off slack, run 011 |
| Slew at most 0.2 ns | met in every mode and corner | sign-off electrical, run 011 |
| Clock slew at most 60 ps | 77.3 ps at two root-switch flops at TT, every other clock pin met; mended after the release (26689be, see Status) | sign-off clocks, run 011 |
| Port budgets (west 45/40%, north 35/35%, AXI4-Lite 50/50%) | held by the constraints, timed by sign-off in every mode; port register skew 26.0 ps | sign-off slack and clocks, run 011 |
| Functional skew within 60 ps over every register and macro | 116.9 ps at SS and 86.5 ps at FF (run 009: 90.1 and 74.6 ps); registers alone 88.7 and 47.5 ps | skew script, run 011 |
| Idle power at most 15% of full load | 2.2% (1.07 against 48.6 mW of cells; run 009: 16.4%) | idle power script, run 011 |
| SLVT at most 35% of cells | 0% | Vt script, run 011 |
| Hold buffers under 7% of cell area | 5.95% | hold buffer script, run 011 |
| Static IR within 3% at 1.25 x peak and shift power (2.4% at sign-off's power) | at 1.25 x peak VDD 1.81% and VSS 2.02%, at 1.25 x shift power 0.49% and 0.60% (project script); at sign-off's power 1.75% on the worse rail | IR script and sign-off ir, run 011 |
| Line and branch coverage at least 90% | 99.77% of lines, 99.71% of branches | sign-off coverage, run 011 |
| Mutants caught (85% of 30, 70% of 20 in control) | 29 of 30 (96.7%) and 17 of 20 (85%); 30 of 30 and 18 of 20 with the bench of 4310695 | sign-off mutants, run 011; sign-off's mutants check alone on 4310695 |
| Sixteen balanced chains in four groups | 16 chains of 1,472 and 1,473 flops, 5 lockup latches; flush and a random pattern pass through every chain of the final netlist | scan shift simulation, run 011 |
| Clock-domain crossings listed and built as listed | every item passes | sign-off crossings, run 011 |
| BIST passes on every macro | all 20 macros pass on the final netlist, done after 2,628 cycles | BIST script, run 011 |
| No control output unknown after reset (four-state) | known from core cycle 6 on the final netlist, with traffic through 111 index read responses (limit 12) | reset script, run 011 |
| Equivalence of the netlists with the RTL | RTL, ungated and gated synthesized netlists and the routed netlist with the group balance undone proved equal in functional and self-test modes (test_mode and scan_en held at 0); the balance itself, 50 units moved between shared gates, INCONCLUSIVE after 473 s; sign-off's equiv and rtl checks pass | equivalence chain in the CI trial of f1a5f83, sign-off, run 011 |

Open items with their figures, those of the project's scripts included, are
listed in signoff/pending. The design is flat (one level, no hardened
partition), so flat timing across a hierarchy does not apply.

Known weaknesses, found by the checks or by reasoning and not yet mended:

- Two mutants survive, an idle reload of bank 3's output register and the
  loader's header flag inverted twice on its way, and the verification
  section of the specification argues that both change no output. Two more
  survived the release run, a configuration reset's early copy left out of
  the wake logic and the engine control's SWEEP term read as STOPPED; the
  bench has tests for them since 4310695, after the release.
- Half-result slots are shared, four a lane, so when all are busy a replay
  fetches both blocks again.
- The engine sleeps about 51 cycles after the last end record in the bench's
  runs, where the quiet cycles alone would give 16; the cause is not traced.
  It costs idle power only, and the idle ratio includes it.
- The macros are enabled during shift by chain data, which is in the shift
  power figure.
- The project's IR script takes the M8 and M9 resistance of the extraction
  rules, while sign-off's IR check reads 0.4 ohm a square, so the script's
  figures at sign-off's power sit below sign-off's.
- The capture count checker flags any cfg_clk edge in the cycle before the
  controller loads the count. A capture entered straight from functional
  mode a cycle later than the bench's would be flagged with no data change;
  the bench's entries are not flagged.
- After a chain shift the netlist's capture pulse count is the pattern's,
  so the idle run checks it there only as one run of at most four cfg_phase
  changes; the exact count is checked on the RTL and, on the netlist, on
  captures entered from functional mode.
- The ECO stage's own setup figure differs from sign-off's by 2 to 7 ps
  either way (+3.2 against +8.6 ps on the release layout).
- The ECO session for shift hold leaves the inputs on the core clock's
  budgets (s_axis_, m_axi_, m_axis_) out of its repair, since a buffer for
  shift hold there costs functional setup; their shift hold is left to
  sign-off.
- The equivalence proof holds test_mode and scan_en at 0, so it covers the
  functional and self-test modes only. Shift is left to the scan shift
  simulation and capture to sign-off's checks of that mode.
- On the netlist with one gate changed the proof ends without an answer
  that names the flop behind the gate, not with a proved difference.
- The routed check reads the router's violation reports of the detailed
  route and of the ECO's hold, setup and shift passes, but not those of the
  two newer ECO steps (the root switch's inverters and the late gate
  enables). Sign-off's routing and drc checks judge the final layout.
- The clock tree's insertion delay follows the placement of the group
  gates, which the placer chooses: 541 to 724 ps at the slow corner over the
  builds of run 011, with little change in the RTL. Fixing the gates in
  place, at the die's middle or at their loads, made timing worse.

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

It runs sign-off's function checks (lock, design, bench, coverage and
mutants), the capture count and group pulse checkers on the RTL and their
failing cases, the failing case of the assertion on port transfers into
stopped registers, the bench's idle cases of the shared clock gates
(test=sleep), the flow at full size through placement with the floorplan and
scan check and its failing case, the early sign-off on the placed DEF, the
flow on through the clock tree, detailed routing and the ECO stage to GDS,
the routed pictures, the check of the sign-off feed points against the
floorplan, the routed check (router violations, unrouted nets, slack against
the pending list) and its failing case, and the equivalence proof of the
routed netlist, which passes only with exit 0 or when the pending list
carries it, with its failing case (one gate changed in the routed netlist).
The three parts (function checks, checkers on the RTL, layout) run side by
side. A CI trial of f1a5f83 on a clean checkout passed in 31 minutes, with
the release run's sign-off running beside it (run 011).

`make` alone builds the placed design from the committed files, `make final`
takes it to the final DEF, netlist and GDS in build/flow/final, and
`make signoff` builds the final layout, runs the whole sign-off on it and
then the project's netlist simulations (`make netsim`) and target reports
(`make reports`), whose reports land in build/flow/reports. `make handoff`
writes the views for chip integration from the final layout into
build/handoff and checks each of them (see the integration notes), and
`make views_pictures` draws the pictures above. `make sleep_cases` runs the
bench's idle cases of the shared clock gates (test=sleep) with the checkers.
`make fails` runs every project check once on its bad input. Results go to
build/, which should be a link to a folder outside the checkout.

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
