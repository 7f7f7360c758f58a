# Procedures of the layout ECOs on a routed release: start, edits and finish

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow eco_common.tcl]

# Start database, with the report of stage $name
proc eco_start {name} {
    set_thread_count 4
    read_db $::env(ECO_START_ODB)
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    set ::clock_tree_built 1
    set ::stage $name
    set ::report [open $::env(REPORTS_DIR)/eco_$name.txt w]
    set ::block [ord::get_db_block]
    set ::db [ord::get_db]
    set ::started [clock seconds]
    set ::added {}
}

proc stop {message} {
    puts $::report "FAIL $message"
    close $::report
    error $message
}

proc master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        stop "no cell $name in the libraries"
    }
    return $master
}

proc microns {value} {
    expr {double($value) / [$::block getDbUnitsPerMicron]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc place_at {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# A cell and a net of one name stop the netlist readers of sign-off
proc add_cell {master name x y} {
    if {[$::block findNet $name] ne "NULL"} {
        stop "cell $name would take the name of a net"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        stop "cell $name could not be made"
    }
    place_at $inst $x $y
    dict set ::added $name [list $x $y]
    return $inst
}

proc add_net {name} {
    if {[$::block findInst $name] ne "NULL"} {
        stop "net $name would take the name of a cell"
    }
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        stop "net $name could not be made"
    }
    return $net
}

# Legal places with every existing cell locked, the touched nets routed,
# shift hold on the new paths, fill, the final figures and the database.
# Nets whose pins moved between unchanged cells are given in $nets, since
# the reroute finds only the nets of new, moved and resized cells. Paths
# from the cells in $flow_from are reported in the flow's own mode, where
# the mode pins are free.
proc eco_finish {snapshot started_cells {nets {}} {flow_from {}}} {
    set block $::block
    set report $::report
    set stage $::stage

    legalize_changed $snapshot
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::added $name]} {
            lassign [dict get $::added $name] x y
            lassign [$inst getLocation] legal_x legal_y
            puts $report [format "placed %s %s at %.2f %.2f, %.2f um from its aim" $name [[$inst getMaster] getName] \
                [microns $legal_x] [microns $legal_y] [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]]
        } elseif {![unchanged $snapshot $inst]} {
            incr moved
            puts $report "changed $name"
        }
    }
    if {$moved} {
        stop "$moved existing cells moved or changed in legalization"
    }

    # Route the touched nets
    # An ECO route can stop on a pin without an access point (DRT-1231) on a
    # net it did not touch. Those nets' wires are taken out too, and the route
    # runs once more.
    set_thread_count 8
    set drc_report $::env(REPORTS_DIR)/eco_${stage}_route_drc.rpt
    if {[catch {set rerouted [reroute_touched $snapshot $drc_report $nets]} message]} {
        puts $report "detailed route stopped: $message"
        flush $report
        set blocked {}
        foreach name [regexp -all -inline {net [^ ,]+} $message] {
            set net [$block findNet [lindex $name 1]]
            if {$net ne "NULL"} {
                lappend blocked $net
            }
        }
        if {![llength $blocked]} {
            stop "detailed route stopped without a net to reroute"
        }
        global_route -start_incremental
        set rerouted [reroute_touched $snapshot $drc_report [concat $nets $blocked]]
    }
    set_thread_count 4
    puts $report "rerouted_nets $rerouted"

    # Shift hold on the new paths
    # The fillers are still out, so hold buffers find room.
    read_mode $::env(ECO_SDC_DIR)/shift.sdc
    extract_or_estimate $report
    report_figures $report edited_shift_mode
    set_thread_count 8
    set count [hold_pass $report $::env(ECO_HOLD_MARGIN) [list $::env(ECO_SDC_DIR)/shift.sdc] \
        $::env(REPORTS_DIR)/eco_${stage}_hold_route_drc.rpt]
    set_thread_count 4
    puts $report "shift hold rerouted_nets $count"

    # Fill and supplies
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement

    # Figures on the final routing
    extract_or_estimate $report
    report_figures $report after_shift_mode
    with_output_to_variable slews {report_check_types -max_slew -max_capacitance -violators}
    puts $report $slews
    report_worst_paths $report min 10
    foreach drc_report [glob $::env(REPORTS_DIR)/eco_${stage}*_drc.rpt] {
        set file [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
        puts $report "router_violations [file tail $drc_report] $violations"
    }
    puts $report "cells [llength [$block getInsts]] against $started_cells with fillers"

    # Flow constraints of the patched copy, as the final report reads them
    set_mode flow
    read_sdc $::env(ECO_SDC_DIR)/flow.sdc
    set_propagated_clock [all_clocks]
    if {[llength $flow_from]} {
        extract_or_estimate $report
        foreach kind {max min} {
            with_output_to_variable paths {report_checks -path_delay $kind -from $flow_from -format end -group_path_count 20}
            puts $report "flow mode, $kind paths from [join $flow_from {, }]"
            puts $report $paths
        }
    }
    puts $report "run_time_s [expr {[clock seconds] - $::started}]"
    close $report
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
