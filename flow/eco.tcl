# ECO on the routed design: time it on extracted wires, mend what fails, route again

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Extraction refuses a layout with shorts. The ECO then times on global
# route estimates and says so, and leaves the shorts to the router's report.
proc extract_or_estimate {report} {
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
        puts $report "extraction refused ($message), timed on global route estimates"
        estimate_parasitics -global_routing
    }
}

proc slack_figures {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        dict set figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set figures tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    return $figures
}

set report [open $::env(REPORTS_DIR)/eco.txt w]
extract_or_estimate $report
set before [slack_figures]
dict for {name value} $before {
    puts $report [format "before %s_ps %.1f" $name $value]
}

# Hold misses, and paths within the repair margin, get buffers at their
# loads, since sign-off times each mode alone and finds a few ps less at the
# fast corner. Setup misses are only listed, because a setup repair here
# would rebuild logic on routed nets.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_misses [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set setup_misses [expr {min([dict get $before setup_slow], [dict get $before setup_fast]) < 0}]
if {$setup_misses} {
    with_output_to_variable paths {report_checks -path_delay max -group_path_count 20 -format end}
    puts $report $paths
}
if {!$hold_misses} {
    puts $report "nothing to mend for hold"
    close $report
    return
}

with_output_to_variable paths {report_checks -path_delay min -group_path_count 20 -format end}
puts $report $paths
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Wires of nets whose pins changed are taken out and routed anew
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
extract_or_estimate $report

dict for {name value} [slack_figures] {
    puts $report [format "after %s_ps %.1f" $name $value]
}
puts $report "rerouted_nets $rerouted"
close $report
