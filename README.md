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

The picture shows the routed block of run 005 (commit a74edfc with the flow
of fd39851), cells and fill in grey and macros in black: eight data macros in
two rows of mirrored pairs, their tags side by side in the pin channels, the
crossbar channel between the rows, and each lane's stack and read store in the
north corners. `make views_routed` draws it from the final DEF.

## Status

The design is not signed off. The RTL, testbench, constraints and the flow to
a routed GDS are complete at full size, and one whole sign-off run (run 005)
has been made. Its misses stand in signoff/pending with their figures, and
runs/ keeps the runs table and a record of each run. Figures below name the
run that made them.

| Target (specification) | Measured | Run |
|---|---|---|
| Function: self-checking bench, twelve runs | all pass in both simulators on the RTL; on the netlists 23 of 24 gate-simulation items pass, the idle run's shift check failing on the final netlist's chains (bench changed since) | bench and gatesim, run 005 |
| One extension per lane per cycle on hits (at least 0.95) | 0.983 | bench workload run, run 005 |
| Exact 150-base read in 150 lane slots | 150 | bench workload run, run 005 |
| About 83,000 cells, LANES 2 to 4 | LANES = 2, 80,548 cells synthesized (134,979 at four lanes) | runs 001, 002 |
| 24 macros (at four lanes) | 20 at two lanes | run 002 |
| Rectangle 1.4:1 at 60% starting utilization | 325.836 x 232.740 um die, 60.0% | run 002 |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty, every mode | func: 6 of 50,637 endpoints miss, worst -355 ps, all from the shift sequencer into the lane gates' enables; shift: 9 miss, worst -797 ps | run 005 |
| Hold, 8 ps uncertainty, SS and FF, every mode | met in every mode and corner | run 005 |
| Port budgets (west 45/40%, north 35/35%, AXI4-Lite 50/50%) | held by the constraints, checked by sign-off | run 005 |
| Functional skew within 60 ps | open | |
| Idle power at most 15% of full load | open | |
| SLVT at most 35% of cells | 0% | run 005 |
| Hold buffers under 7% of cell area | open (repair buffers are 16% of cell area; their hold share is not yet measured) | run 005 |
| Static IR within 3% at 1.25 x peak and shift power (2.4% at sign-off's power) | 10.8% on VDD, 10.1% on VSS at sign-off's power, worst at the lane stacks in the corners | run 005 |
| Line and branch coverage at least 90% | 98.7% lines, 97.8% branches | run 005 |
| Mutants caught (85% of 30, 70% of 20 in control) | 93% and 80% | bench run B01 |
| Sixteen balanced chains in four groups | 16 chains of 1,497 / 1,497 / 1,385 / 1,509 flops by group, balanced within each group only | run 005 |
| Clock-domain crossings listed and built as listed | open: the root clock switch makes the timer see every core flop on clk and test_clk, and the reset bypass reaches flops through rebuilt logic | run 005 |
| BIST passes on every macro | passes in RTL simulation; final netlist: open | bench |
| Equivalence of the synthesized netlist with the RTL | open: inconclusive with inferred clock gates; the final netlist equals the synthesized one (sign-off equiv) | run 005 |

Open items with their figures are listed in signoff/pending. The design is flat
(one level, no hardened partition), so flat timing across a hierarchy does not
apply.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off function checks (lock, design, bench and mutants), the
flow at full size through placement with the floorplan and scan check and its
failing case, the early sign-off on the placed DEF, and the equivalence check
of the synthesized netlist. `make` alone builds the placed design from the
committed files, `make final` takes it through the clock tree, routing and
the ECO stage to the final DEF, netlist and GDS in build/flow/final, and
`make signoff` runs the whole sign-off on them. Results go to build/, which
should be a link to a folder outside the checkout.

The project needs the installed sign-off command `signoff` (the only sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and Verilator. The synthesis, layout, simulation and
equivalence tools that the flow calls, their versions and which one runs each
step are described in tools/README.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `aln_engine` |
| tb/ | self-checking top-level testbench and AXI4 memory model |
| model/ | reference model and the generator of tests/cases/ |
| tests/cases/ | generated test inputs, and the floorplan check's bad case |
| constraints/ | base constraints and one file per mode (func, shift, capture, mbist) |
| flow/ | layout settings and hook scripts |
| tools/ | tool-specific scripts and make include |
| scripts/ | floorplan and scan check, IR feed-point generator |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, review table |
| runs/ | runs table and run records |
