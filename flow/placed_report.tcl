# Placed timing at the slow corner after repair, and the placed DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

estimate_parasitics -placement

# Ten worst setup paths at the slow corner, in full
set report $::env(REPORTS_DIR)/placed_paths.txt
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 > $report

# Every setup endpoint at the slow corner, for the worst and total slack
set endpoints $::env(REPORTS_DIR)/placed_endpoints.txt
report_checks -corner slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 1 > $endpoints
set worst 1e30
set total 0.0
set violators 0
set file [open $endpoints]
while {[gets $file line] >= 0} {
    if {[regexp {\s([-\d.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr violators
        }
    }
}
close $file

set summary [open $report a]
puts $summary "wns_slow_ps [format %.1f [expr {min(0.0, $worst)}]]"
puts $summary "tns_slow_ps [format %.1f $total]"
puts $summary "worst_slack_slow_ps [format %.1f $worst]"
puts $summary "violating_endpoints $violators"
close $summary
report_design_area

write_def $::env(RESULTS_DIR)/3_place.def
