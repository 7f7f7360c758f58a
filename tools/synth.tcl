# Synthesis of aln_engine with gatesyn, run from tools.mk
set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set rtl      $::env(SYNTH_RTL)
set sdc      $::env(SYNTH_SDC)
set lanes    $::env(SYNTH_LANES)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# Standard cells at the slow corner, macros last
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEFS)

# Cells kept out of the netlist
# DFFHQx4 and the latches have no scan twin, and the scan flops and lockup
# latches are put in by the layout scripts. Only ICGx1 may be inferred.
set_dont_use $::env(SYNTH_DONT_USE)

# Names in the netlist follow the RTL hierarchy
set_flatten_separator $::env(SYNTH_SEPARATOR)

# Registers stay one to one with the RTL
# The register check of sign-off pairs flops by name, and a flop never holds
# its complement, so the equivalence proof can pair them too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates inferred on wide enables
if {$::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)
}

read_rtl -top $top -parameter LANES=$lanes {*}$rtl
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_hints $out/hints
write_netlist $out/$top.v
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 10 > $out/estimate.txt
report_checks -path_count 10 > $out/checks.txt
