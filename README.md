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

![Routed aln_engine: two rows of cache banks around the crossbar channel, lane memories in the north corners](doc/images/aln_engine_routed.png)

The picture shows the routed block of run 008 (RTL of 9e57947, flow of
ece9927), cells and fill in grey and macros in black: eight data macros in
two rows of mirrored pairs, their tags side by side in the pin channels, the
crossbar channel between the rows, and each lane's stack and read store in the
north corners. `make views_routed` draws it from the final DEF.

## Status

The design is not signed off. The RTL is frozen (see below), and the RTL,
testbench, constraints, the flow to a routed GDS and the project's own
target scripts are complete at full size. Run 008 (the layout that the
committed flow builds) has every sign-off check that the layout decides, in
all four modes at the slow, typical and fast corners with extracted
parasitics; its clock, constraint, exception and goal audits, started in a
run of their own, had not finished when these figures were committed, and
their results are not seen. Run 007 ran the whole configuration but those
audits, which a lack of memory cut short. CI's early sign-off passes the
constraint, SDC and exception checks on the placed layout. Misses stand in signoff/pending with their figures, and
runs/ keeps the runs table and a record of each run. Figures below name the
run that made them.

| Target (specification) | Measured | Run |
|---|---|---|
| Function: self-checking bench, twelve runs | all pass in both simulators on the RTL; on the netlists 23 of 24 gate-level items pass, the idle run's capture checks after a chain shift failing on the final netlist (2 cfg_phase changes for 1 pulse, 1 for 3, 2 for 4; not yet explained) | bench, gatesim, run 008 |
| One extension per lane per cycle on hits (at least 0.95) | 0.983 | bench workload run, run 008 |
| Exact 150-base read in 150 lane slots | 150 | bench workload run, run 008 |
| About 83,000 cells, LANES 2 to 4 | LANES = 2, 80,771 cells synthesized (134,979 at four lanes) | runs 001, 008 |
| 24 macros (at four lanes) | 20 at two lanes | run 002 |
| Rectangle 1.4:1 at 60% starting utilization | 325.836 x 232.740 um die, 60.05% at the floorplan, 1.4000 to 1 | utilization script, run 008 |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty, every mode | met in shift and at TT and FF; at SS func -79 ps (28 endpoints), capture -97 ps (29), mbist -116 ps (276); run 007: -27 ps at 27 endpoints in func, capture and mbist | sign-off slack, runs 007, 008 |
| Hold, 8 ps uncertainty, SS and FF, every mode | met in every mode and corner | sign-off slack, runs 007, 008 |
| Slew at most 0.2 ns | 41 pins over at SS in every mode, worst 0.329 ns (run 007: 2 pins at 0.209 ns) | sign-off electrical, runs 007, 008 |
| Port budgets (west 45/40%, north 35/35%, AXI4-Lite 50/50%) | held by the constraints, timed by sign-off in every mode | run 008 |
| Functional skew within 60 ps over every register and macro | 116.4 ps at SS and 73.9 ps at FF (run 007: 102.9 and 73.1 ps); registers alone 116.4 ps at SS, set by the core reset synchronizer's last stage and a lockup latch | skew script, runs 007, 008 |
| Idle power at most 15% of full load | 17.0% (8.30 against 48.8 mW of cells; the clock tree to the open shared gates is 4.79 mW of it) | idle power script, run 008 |
| SLVT at most 35% of cells | 0% | Vt script, run 008 |
| Hold buffers under 7% of cell area | 4.43% | hold buffer script, run 008 |
| Static IR within 3% at 1.25 x peak and shift power (2.4% at sign-off's power) | at 1.25 x peak VDD 1.69% and VSS 2.03%, at 1.25 x shift power 0.33% and 0.39% (project script); at sign-off's power 1.81% and 1.72% (run 007: 2.65% and 2.86%, run 005: 10.8% and 10.1%) | IR script and sign-off ir, run 008 |
| Line and branch coverage at least 90% | 99.43% of lines, 99.26% of branches | sign-off coverage, CI trial of ce98cc5 |
| Mutants caught (85% of 30, 70% of 20 in control) | 27 of 30 (90%) and 16 of 20 (80%) | sign-off mutants, CI trial of ce98cc5 |
| Sixteen balanced chains in four groups | 16 chains of 1,471 and 1,472 flops (groups of 5,888, 5,888, 5,887 and 5,884), 4 lockup latches; flush and a random pattern pass through every chain of the final netlist | floorplan check and scan shift simulation, run 008 |
| Clock-domain crossings listed and built as listed | every item passes | runs 007, 008 |
| BIST passes on every macro | all 20 macros pass on the final netlist | BIST script, run 008 |
| No control output unknown after reset (four-state) | known from core cycle 7 on the final netlist and 5 on the RTL (limit 12) | reset script, run 008 |
| Equivalence of the netlists with the RTL | RTL, ungated and gated synthesized netlists proved equal; gated against routed INCONCLUSIVE (the group balance moves gates between shared gates); sign-off's equiv and rtl checks pass | runs 007, 008 |

Open items with their figures, those of the project's scripts included, are
listed in signoff/pending. The design is flat (one
level, no hardened partition), so flat timing across a hierarchy does not
apply.

Known weaknesses, found by the checks or by reasoning and not yet mended:

- Five mutants survive that the ports cannot show: a pair's extra bank
  reservation for one cycle (timing only), the first failing BIST macro's
  index bit 0 and one BIST write condition (no macro fault can be injected
  from the ports), an idle reload of bank 3's output register, and the
  loader's header flag inverted twice on its way (equivalent). Two more
  come from the test-mode clocking (group 2's capture pulses, group 0's
  shift pulses), which the RTL bench sees only through cfg_phase in group 3;
  the scan shift simulation of the netlist checks the chains instead.
- Half-result slots are shared, four a lane, so when all are busy a replay
  fetches both blocks again.
- From an unknown start, the netlist's search and workload runs show an
  unknown m_axi_arvalid from cycle 455: the lanes' request_banks flops have
  no reset, and the synthesized logic passes their unknown value to
  u_xbar.lookup_valid. Sign-off's gate-level runs start from random values
  and pass; whether silicon can show it is not decided.
- With a random start state the crossbar's assertion at cache_xbar.sv line
  424 fires at 1 ns; sign-off's runs start from all ones and do not reach it.
- The macros are enabled during shift by chain data (4,963 accesses in the
  scan shift simulation), which is in the shift power figure.
- The project's IR script takes the M8 and M9 resistance of the extraction
  rules, while sign-off's IR check reads 0.4 ohm a square, so the script's
  figures at sign-off's power sit below sign-off's.

## RTL freeze

The RTL is frozen at commit 9e57947: LANES = 2, 80,771 cells and 23,574
registers in synthesis (run 007), 20 macros. At 60% utilization of cells and
macros the die is 325.836 x 232.740 um (75,835 um2) and the core 321.516 x
228.420 um (73,441 um2), a 1.4:1 rectangle. After the freeze an RTL change
needs a reason from a report, a review or a failing test; the idle power
report is such a reason.

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and
mutants), the flow at full size through placement with the floorplan and
scan check and its failing case, the early sign-off on the placed DEF, the
flow on through the clock tree, detailed routing and the ECO stage to GDS,
the routed picture, the check of the sign-off feed points against the
floorplan, the routed check (router violations, unrouted nets, slack against
the pending list) and its failing case, and the equivalence proof of the
routed netlist, which passes only with exit 0 or when the pending list
carries it. A trial of ce98cc5 on a clean checkout took about 55 minutes.

`make` alone builds the placed design from the committed files, `make final`
takes it to the final DEF, netlist and GDS in build/flow/final, and
`make signoff` builds the final layout, runs the whole sign-off on it and
then the project's netlist simulations (`make netsim`) and target reports
(`make reports`), whose reports land in build/flow/reports. `make fails`
runs every project check once on its bad input. Results go to build/, which
should be a link to a folder outside the checkout.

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
