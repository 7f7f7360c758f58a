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

The pictures show the routed block built from commit ebb71e9 with the
committed flow (a build for these pictures, not a sign-off run). Each was
drawn from the final DEF by scripts/layout_pictures.py (`make
views_pictures`), and the last from the router's congestion report too.
Registers are coloured by their unit's name, and the other logic, whose
names carry no hierarchy after synthesis, takes the unit of the registers
nearest to it over nets of fanout 16 or less. Buffers and clock inverters
of the tree, the repair and the ports are grey. Taps, end caps and fill
are not drawn.

![Clock tree of the routed aln_engine over the faded placement](doc/images/aln_engine_clock.png)

The clock tree has 3,176 buffers and inverters and 902 clock gates on 4,139
clock nets, with 45 mm of wire above the leaves and 64 mm in them.

![Global-route overflow of the routed aln_engine over the faded placement](doc/images/aln_engine_congestion.png)

The last pass of the global route stage leaves 5,736 tracks over the
adjusted capacity, 5,437 of them horizontal (run 009 reported 5,899).
Almost two thirds (3,657) lie in the 20 um column from x = 180 to 200 um:
over the east half of bank 6's data macro (1,980 tracks) and bank 2's
(761), along their east edges against the tags, in the crossbar channel
between them and in the strip south of bank 6. The data macros block M1
to M4, so a net that crosses them eastward has only M6 for its horizontal
run.

## Status

The design is not signed off. The RTL is frozen (see below), and the RTL,
testbench, constraints, the flow to a routed GDS and the project's own target
scripts are complete at full size. One `signoff run` of the whole
configuration ran on run 009, in all four modes at the slow, typical and fast
corners with extracted parasitics: 25 checks pass, setup is open at 16.4 ps,
and gatesim and electrical fail only on two pending rows of run 008 that
nothing failed under any more, since removed. Run 009 was built with the
committed scripts of 782aa54, its clock tree and later stages run by hand on a
copy of the placement. A clean build of the same flow in a CI trial (run 010,
commit ebc2635) gave a different clock tree, and sign-off's slack and
electrical checks, the only ones run on it, pass there: setup +3.6 ps and hold
+10.6 ps in every mode and corner, no slew over 0.2 ns. Run 008, the layout
before, has a whole run of its own too. Misses stand in signoff/pending with
their figures, and runs/ keeps the runs table and a record of each run (runs
008 to 010 in the record headed by run 008's whole sign-off). Figures below
name the run that made them.

| Target (specification) | Measured | Run |
|---|---|---|
| Function: self-checking bench, twelve runs | all pass in both simulators on the RTL, and every gate-level run passes on the synthesized and the final netlist | bench, gatesim, run 009 |
| One extension per lane per cycle on hits (at least 0.95) | 0.983 | bench workload run, run 009 |
| Exact 150-base read in 150 lane slots | 150 | bench workload run, run 009 |
| About 83,000 cells, LANES 2 to 4 | LANES = 2, 80,302 cells synthesized with the constraints of run 009 (80,282 by sign-off's count) (80,771 at the freeze, 134,979 at four lanes) | runs 001, 009 |
| 24 macros (at four lanes) | 20 at two lanes | run 002 |
| Rectangle 1.4:1 at 60% starting utilization | 325.836 x 232.740 um die, 60.02% at the floorplan, 1.4000 to 1 | utilization script, run 009 |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty, every mode | run 009: met in shift and at TT and FF; at SS 16.4 ps short in func and capture (3 endpoints, into the enable of one inferred gate) and in mbist (9 endpoints); run 010: met in every mode and corner (+3.6 ps); run 008: -79, -97 and -116 ps | sign-off slack, runs 008 to 010 |
| Hold, 8 ps uncertainty, SS and FF, every mode | met in every mode and corner (run 009 +11.2 ps, run 010 +10.6 ps) | sign-off slack, runs 009, 010 |
| Slew at most 0.2 ns | met in every mode and corner (run 008: 41 pins over) | sign-off electrical, runs 009, 010 |
| Port budgets (west 45/40%, north 35/35%, AXI4-Lite 50/50%) | held by the constraints, timed by sign-off in every mode | run 009 |
| Functional skew within 60 ps over every register and macro | 90.1 ps at SS and 74.6 ps at FF (run 008: 116.4 and 73.9 ps); registers alone 74.6 and 51.2 ps; set by the data macro of bank 3, which sits at the register midpoint instead of 50 ps before it | skew script, run 009 |
| Idle power at most 15% of full load | 16.4% (8.41 against 51.2 mW of cells; the clock tree to the open shared gates is 4.86 mW of it) | idle power script, run 009 |
| SLVT at most 35% of cells | 0% | Vt script, run 009 |
| Hold buffers under 7% of cell area | 6.24% | hold buffer script, run 009 |
| Static IR within 3% at 1.25 x peak and shift power (2.4% at sign-off's power) | at 1.25 x peak VDD 2.59% and VSS 2.50%, at 1.25 x shift power 0.38% and 0.39% (project script); at sign-off's power 2.04% and 1.78% (run 008: 1.81% and 1.72%) | IR script and sign-off ir, run 009 |
| Line and branch coverage at least 90% | 99.43% of lines, 99.26% of branches | sign-off coverage, run 009 |
| Mutants caught (85% of 30, 70% of 20 in control) | 27 of 30 (90%) and 16 of 20 (80%), counting three and one runs that hung as caught; 30 of 30 and 18 of 20 with the bench's tests for the survivors (the same draw) | sign-off mutants, run 009; sign-off's mutants check alone on the later bench |
| Sixteen balanced chains in four groups | 16 chains of 1,471 and 1,472 flops (groups of 5,888, 5,888, 5,887 and 5,884), 4 lockup latches; flush and a random pattern pass through every chain of the final netlist | floorplan check and scan shift simulation, run 009 |
| Clock-domain crossings listed and built as listed | every item passes | sign-off crossings, run 009 |
| BIST passes on every macro | all 20 macros pass on the final netlist | BIST script, run 009 |
| No control output unknown after reset (four-state) | known from core cycle 7 on the final netlist and 5 on the RTL (limit 12), with no traffic; with traffic see the pending list | reset script, run 009 |
| Equivalence of the netlists with the RTL | RTL, ungated and gated synthesized netlists and the routed netlist with the group balance undone proved equal in functional and self-test modes (test_mode and scan_en held at 0); the balance itself, 68 units moved between shared gates, INCONCLUSIVE | routed build of ebb71e9 |

Open items with their figures, those of the project's scripts included, are
listed in signoff/pending. The design is flat (one
level, no hardened partition), so flat timing across a hierarchy does not
apply.

Known weaknesses, found by the checks or by reasoning and not yet mended:

- Two mutants survive, an idle reload of bank 3's output register and the
  loader's header flag inverted twice on its way, and the verification
  section of the specification argues that both change no output. The five
  other survivors of run 009 have tests now: a pair's extra bank
  reservation (the pair sweep of test=search), the first failing BIST
  macro's index bit 0 and a BIST write condition (stuck cells and access
  counts in the bench's macro models), group 2's capture pulses (a capture
  window in the middle of a self-test) and group 0's shift pulses (a reset
  in shift in test=idle). The group pulse checker of the RTL bench counts
  every group's pulses in shift and capture.
- Half-result slots are shared, four a lane, so when all are busy a replay
  fetches both blocks again.
- From an unknown start, the netlist's search and workload runs show an
  unknown m_axi_arvalid from cycle 455: the lanes' request_banks flops have
  no reset, and the synthesized logic passes their unknown value to
  u_xbar.lookup_valid. Sign-off's gate-level runs start from random values
  and pass; whether silicon can show it is not decided. The four-state reset
  script now runs traffic through the first index reads and fails on the
  synthesized netlist (m_axi_arvalid unknown from core cycle 529), while the
  RTL run passes, because four-state RTL keeps the unknown masks behind their
  valid bits. The pending list carries it.
- With a random start state the crossbar's assertion at cache_xbar.sv line
  424 fires at 1 ns; sign-off's runs start from all ones and do not reach it.
- The macros are enabled during shift by chain data (4,963 accesses in the
  scan shift simulation), which is in the shift power figure.
- The project's IR script takes the M8 and M9 resistance of the extraction
  rules, while sign-off's IR check reads 0.4 ohm a square, so the script's
  figures at sign-off's power sit below sign-off's.
- The capture count checker flags any cfg_clk edge in the cycle before the
  controller loads the count. After a shift none can come, but a capture
  entered straight from functional mode a cycle later than the bench's
  would be flagged with no data change, since the shared gates are open
  until test_mode rises; the bench's entries are not flagged.
- After a chain shift the netlist's capture pulse count is the pattern's,
  so the idle run checks it there only as one run of at most four cfg_phase
  changes; the exact count is checked on the RTL and, on the netlist, on
  captures entered from functional mode.
- The ECO stage's own timing reads the extraction of the router, whose
  worst setup lay 2 to 7 ps below sign-off's in runs 008 and 009 and the
  trials, so the stage's last figure is no sign-off figure.
- The clock tree of one placement and one set of scripts came out
  otherwise in runs 009 and 010 (register means of 580.5 and 540.0 ps at
  the slow corner), so a rebuild need not give run 009's layout; the cause
  is not found.
- The ECO session for shift hold leaves the inputs on the core clock's
  budgets (s_axis_, m_axi_, m_axis_) out of its repair, since a buffer for
  shift hold there costs functional setup; their shift hold is left to
  sign-off.
- The equivalence proof holds test_mode and scan_en at 0, so it covers the
  functional and self-test modes only. Shift is left to the scan shift
  simulation and capture to sign-off's checks of that mode.
- The last step of that proof, the routed netlist with the group balance
  undone against the routed netlist, is not decided. Register by register
  the moved units see another shared gate's latch, which powers up free,
  and after the reset the search finds no relation within its budget.
  The balance moves only clock pins between the shared gates, and the
  script that undoes it stops on any other clock change.
- On the netlist with one gate changed the proof ends without an answer
  that names the flop behind the gate, not with a proved difference.

## RTL freeze

The RTL is frozen at commit 9e57947: LANES = 2, 80,771 cells and 23,574
registers in synthesis (run 007), 20 macros. At 60% utilization of cells and
macros the die is 325.836 x 232.740 um (75,835 um2) and the core 321.516 x
228.420 um (73,441 um2), a 1.4:1 rectangle. After the freeze an RTL change
needs a reason from a report, a review or a failing test; the idle power
report is such a reason. The RTL has not changed since; the capture count
multicycle of the constraints (e87c64f) brought synthesis to 80,302 cells
and the same 23,574 registers from run 009 on.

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
carries it, with its failing case (one gate changed in the routed netlist). A trial of ebc2635 on a clean checkout passed in about 50
minutes (run 010).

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
| tb/ | self-checking top-level testbench, AXI4 memory model, scan shift and reset benches |
| model/ | reference model and the generator of tests/cases/ |
| tests/cases/ | generated test inputs, and the bad inputs of the project's checks |
| constraints/ | base constraints and one file per mode (func, shift, capture, mbist) |
| flow/ | layout settings and hook scripts |
| tools/ | tool-specific scripts and make include |
| scripts/ | floorplan, scan and routed checks, IR feed-point generator, netlist simulations, target reports |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | runs table and run records |
