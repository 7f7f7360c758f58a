# Procedures of the ECO stages on the routed design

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

proc read_mode {sdc} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc mode_name {sdc} {
    return [file rootname [file tail $sdc]]
}

# Mends hold in each mode of a list, routed once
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
