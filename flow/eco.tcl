# ECO on the routed design: time it on extracted wires, mend hold, then setup and slew in each mode, route again

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Extraction refuses a layout with shorts. The ECO then times on global
# route estimates and says so, and leaves the shorts to the router's report.
# The timer sees an extraction only once it is written and read back as SPEF.
proc extract_or_estimate {report} {
    set spef $::env(RESULTS_DIR)/eco.spef
    if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
        puts $report "extraction refused ($message), timed on global route estimates"
        estimate_parasitics -global_routing
        return
    }
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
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

proc report_figures {report label} {
    set figures [slack_figures]
    dict for {name value} $figures {
        puts $report [format "%s %s_ps %.1f" $label $name $value]
    }
    puts $report "$label slew_violations [sta::max_slew_violation_count]"
    flush $report
    return $figures
}

proc report_worst_paths {report kind count} {
    with_output_to_variable paths {report_checks -path_delay $kind -group_path_count $count -format end}
    puts $report $paths
}

# Cells and places before a repair, to find what it changed
proc layout_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $snapshot
}

proc unchanged {snapshot inst} {
    set name [$inst getName]
    return [expr {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Legalizing with every unchanged cell locked, so that only new and resized
# cells move and the routing of the rest stays
proc legalize_changed {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $snapshot $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of nets whose pins changed, moved or were resized are taken out and
# routed anew
proc reroute_touched {snapshot drc_report} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[unchanged $snapshot $inst]} continue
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

proc empty_report {path} {
    set file [open $path w]
    close $file
}

set report [open $::env(REPORTS_DIR)/eco.txt w]

# New and changed nets are estimated from global routing during repair
if {[catch {estimate_parasitics -global_routing} message]} {
    puts $report "no global routing to estimate from ($message), estimated from placement"
    estimate_parasitics -placement
}
extract_or_estimate $report
set before [report_figures $report before]

# Round 1: hold, with the flow's constraints
# Hold misses, and paths within the repair margin, get buffers at their
# loads, since sign-off times each mode alone and finds a few ps less at the
# fast corner.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_misses [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set rerouted 0
if {$hold_misses} {
    report_worst_paths $report min 20
    set snapshot [layout_snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    legalize_changed $snapshot
    incr rerouted [reroute_touched $snapshot $::env(REPORTS_DIR)/eco_route_drc.rpt]
    extract_or_estimate $report
    report_figures $report hold_round
} else {
    puts $report "nothing to mend for hold"
    empty_report $::env(REPORTS_DIR)/eco_route_drc.rpt
}

# Round 2: setup and slew in each sign-off mode that the core clock times
# The flow's constraints leave the mode pins free, so they show setup paths
# that no mode has. Each mode holds them, so the last setup and slew misses
# are mended against the modes one after another, the functional mode last,
# and routed once a pass. Shift runs on the slow test clock and needs none.
# A pass that leaves a miss after routing is followed by another.
proc read_mode {sdc} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc mode_name {sdc} {
    return [file rootname [file tail $sdc]]
}

proc setup_pass {report pass margin} {
    set snapshot [layout_snapshot]
    set repaired 0
    foreach sdc $::env(ECO_SETUP_SDCS) {
        set mode [mode_name $sdc]
        read_mode $sdc
        set figures [report_figures $report pass${pass}_$mode]
        if {[dict get $figures setup_slow] >= $margin && [sta::max_slew_violation_count] == 0} {
            puts $report "pass $pass: nothing to mend for setup and slew in $mode"
            continue
        }
        report_worst_paths $report max 30
        if {!$repaired} {
            global_route -start_incremental
            set repaired 1
        }
        repair_design
        repair_timing -setup -setup_margin $margin
        report_figures $report pass${pass}_${mode}_repaired
    }
    if {!$repaired} {
        return 0
    }
    legalize_changed $snapshot
    set drc_report $::env(REPORTS_DIR)/eco_setup_route_drc.rpt
    set rerouted [reroute_touched $snapshot $drc_report]
    extract_or_estimate $report
    return $rerouted
}

# Whether every mode meets setup and slew on the extracted routing
proc modes_met {report label} {
    set met 1
    foreach sdc $::env(ECO_SETUP_SDCS) {
        read_mode $sdc
        set figures [report_figures $report ${label}_[mode_name $sdc]]
        if {[dict get $figures setup_slow] < 0 || [sta::max_slew_violation_count] > 0} {
            set met 0
        }
    }
    return $met
}

set ::clock_tree_built 1
empty_report $::env(REPORTS_DIR)/eco_setup_route_drc.rpt
for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES)} {incr pass} {
    set count [setup_pass $report $pass $::env(ECO_SETUP_MARGIN)]
    puts $report "pass $pass rerouted_nets $count"
    incr rerouted $count
    if {$count == 0 || [modes_met $report after_pass$pass]} {
        break
    }
}

# Round 3: hold in each sign-off mode
# The flow's constraints time the ports on the core clock, while in shift
# the tester drives them on test_clk, so a port path can miss hold in one
# mode alone. Each mode's misses get buffers at their loads, routed once.
# A mode's constraints are read over the last ones, so shift, whose clocks
# and case analysis the others do not undo, comes last and alone.
proc hold_pass {report margin sdcs drc_report} {
    set snapshot [layout_snapshot]
    set repaired 0
    foreach sdc $sdcs {
        set mode [mode_name $sdc]
        read_mode $sdc
        set figures [report_figures $report hold_$mode]
        if {min([dict get $figures hold_slow], [dict get $figures hold_fast]) >= $margin} {
            puts $report "nothing to mend for hold in $mode"
            continue
        }
        report_worst_paths $report min 20
        if {!$repaired} {
            global_route -start_incremental
            set repaired 1
        }
        repair_timing -hold -hold_margin $margin
        report_figures $report hold_${mode}_repaired
    }
    if {!$repaired} {
        empty_report $drc_report
        return 0
    }
    legalize_changed $snapshot
    set rerouted [reroute_touched $snapshot $drc_report]
    extract_or_estimate $report
    return $rerouted
}

set count [hold_pass $report $hold_margin $::env(ECO_SETUP_SDCS) $::env(REPORTS_DIR)/eco_mode_hold_route_drc.rpt]
puts $report "mode hold rerouted_nets $count"
incr rerouted $count

# Figures after routing, in each mode on the core clock, the functional one
# last, which the routed check reads as the stage's result
modes_met $report after
report_figures $report after

# Shift last, then its figures
set count [hold_pass $report $hold_margin [list $::env(ECO_SHIFT_SDC)] $::env(REPORTS_DIR)/eco_shift_hold_route_drc.rpt]
puts $report "shift hold rerouted_nets $count"
incr rerouted $count
report_figures $report after_shift
puts $report "rerouted_nets $rerouted"
close $report
