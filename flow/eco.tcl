# ECO on the routed design: time it on extracted wires, mend hold, then setup and slew, route again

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
# fast corner.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_misses [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set setup_misses [expr {min([dict get $before setup_slow], [dict get $before setup_fast]) < 0}]
if {$setup_misses} {
    with_output_to_variable paths {report_checks -path_delay max -group_path_count 20 -format end}
    puts $report $paths
}
# Cells and places before a repair, to find the nets it touched
proc layout_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

# Wires of nets whose pins changed, moved or were resized are taken out and
# routed anew
proc reroute_touched {snapshot drc_report} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -verbose 1
    return [dict size $touched]
}

# Round 1: hold, with the flow's constraints
set rerouted 0
if {$hold_misses} {
    with_output_to_variable paths {report_checks -path_delay min -group_path_count 20 -format end}
    puts $report $paths
    set snapshot [layout_snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    incr rerouted [reroute_touched $snapshot $::env(REPORTS_DIR)/eco_route_drc.rpt]
    extract_or_estimate $report
    dict for {name value} [slack_figures] {
        puts $report [format "hold_round %s_ps %.1f" $name $value]
    }
} else {
    puts $report "nothing to mend for hold"
    set drc [open $::env(REPORTS_DIR)/eco_route_drc.rpt w]
    close $drc
}

# Round 2: setup and slew, with the functional mode's constraints
# The flow's constraints leave the mode pins free, so they show setup paths
# that no mode has. Sign-off's functional mode holds them, and capture and
# self-test share its clock, so the last setup and slew misses are mended
# against that mode alone.
set ::clock_tree_built 1
read_sdc $::env(ECO_SETUP_SDC)
set_propagated_clock [all_clocks]
extract_or_estimate $report
set functional [slack_figures]
dict for {name value} $functional {
    puts $report [format "functional %s_ps %.1f" $name $value]
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set slew_misses [sta::max_slew_violation_count]
puts $report "functional_slew_violations $slew_misses"
if {[dict get $functional setup_slow] < $setup_margin || $slew_misses > 0} {
    with_output_to_variable paths {report_checks -path_delay max -group_path_count 30 -format end}
    puts $report $paths
    set snapshot [layout_snapshot]
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement
    incr rerouted [reroute_touched $snapshot $::env(REPORTS_DIR)/eco_setup_route_drc.rpt]
} else {
    puts $report "nothing to mend for setup and slew"
    set drc [open $::env(REPORTS_DIR)/eco_setup_route_drc.rpt w]
    close $drc
}
extract_or_estimate $report
dict for {name value} [slack_figures] {
    puts $report [format "after %s_ps %.1f" $name $value]
}
puts $report "functional_slew_violations_after [sta::max_slew_violation_count]"
puts $report "rerouted_nets $rerouted"
close $report
