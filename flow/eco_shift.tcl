# Shift hold on the routed design, in a session of its own with the shift constraints alone

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_mode $::env(ECO_SHIFT_SDC)

# Ports on the core clock's budgets keep their functional setup slack, which
# a hold buffer for shift would spend, so this session leaves their paths
# out of the repair
set kept_ports [get_ports -quiet $::env(ECO_SHIFT_KEEP_PORTS)]
if {[llength $kept_ports]} {
    set_false_path -hold -from $kept_ports
}
define_process_corner -ext_model_index 0 X

set report [open $::env(REPORTS_DIR)/eco_shift.txt w]
if {[catch {estimate_parasitics -global_routing} message]} {
    puts $report "no global routing to estimate from ($message), estimated from placement"
    estimate_parasitics -placement
}
extract_or_estimate $report
report_figures $report before

# The fillers come out for the repair and go back after it
set margin $::env(ECO_HOLD_MARGIN)
remove_fillers
set count [hold_pass $report $margin [list $::env(ECO_SHIFT_SDC)] $::env(REPORTS_DIR)/eco_shift_route_drc.rpt]
filler_placement $::env(FILL_CELLS)
check_placement
puts $report "shift hold rerouted_nets $count"
report_figures $report after
close $report
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
