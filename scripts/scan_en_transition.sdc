# Shift mode with scan_en launched on test_clk, for timing its transitions

set constraint_mode shift

# Mode pins
# test_mode and mbist_mode are held as in shift, while scan_en stays free.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_mode]

if {![info exists base_constraints]} {
  set base_constraints [file join [file dirname [info script]] .. constraints aln_engine.sdc]
}
source $base_constraints

# Capture window term of the gate selects
# The capture controller waits until the root switch has handed over to clk,
# so its window is low through shift and the shift exit. We hold that input
# of each select low, so that the select's second term, which the free
# scan_en now opens, does not time clk into the group gates.
set_case_analysis 0 [get_pins {u_clocks.g_select[*].u_select.u_test_select/B2}]

# scan_en on test_clk
# The tester changes scan_en between SCAN_EN_MIN and SCAN_EN_MAX after a
# rising test_clk edge. By default that edge is counted like the other shift
# ports, from the mean arrival at the test_clk registers. With
# SCAN_EN_REFERENCE set to port it is the edge at the test_clk pin, as a
# testbench that drives the block's pins sees it.
if {![info exists SCAN_EN_REFERENCE]} {
  set SCAN_EN_REFERENCE registers
}
if {$SCAN_EN_REFERENCE eq "port"} {
  set scan_en_edge [list -clock test_clk]
} elseif {$SCAN_EN_REFERENCE eq "registers"} {
  set scan_en_edge $test_arrival
} else {
  error "SCAN_EN_REFERENCE is $SCAN_EN_REFERENCE, not registers or port"
}
set_input_delay {*}$scan_en_edge -max $SCAN_EN_MAX [get_ports scan_en]
set_input_delay {*}$scan_en_edge -min $SCAN_EN_MIN [get_ports scan_en]
