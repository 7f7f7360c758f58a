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
# routed anew, with any further nets that are given
proc reroute_touched {snapshot drc_report {nets {}}} {
    set touched {}
    foreach net $nets {
        dict set touched [$net getName] $net
    }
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

# Clock pins of the flops behind a gate, through buffers and inverters
proc gate_flops {gate} {
    set flops {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend flops $inst
            }
        }
    }
    return $flops
}

# Setup slack out of a flop and hold slack into it, in ps
proc flop_slacks {inst} {
    set out 1e9
    set in 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set name [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack ne ""} {
                set out [expr {min($out, $slack)}]
            }
        } elseif {$name eq "D"} {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack ne ""} {
                set in [expr {min($in, $slack)}]
            }
        }
    }
    list $out $in
}

# Late enables of synthesized gates
# The tree hangs a synthesized gate early where it pads the branch below
# it, so the gate's enable loses that much of the cycle, and repair cannot
# shorten it further. Where an enable still misses the margin and the flops
# behind the gate have the time to spare on their own paths out (setup) and
# in (hold), a buffer ahead of the gate's clock pin delays the gate and its
# flops together. Returns the number of buffers.
proc delay_late_gates {report setup_margin hold_margin} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ECO_GATE_DELAY_BUFFER)]
    set delay $::env(ECO_GATE_DELAY_PS)
    set chosen {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[string match u_clocks.* [string map {\\ {}} [$inst getName]]]} continue
        set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
        if {$slack eq "INF" || $slack >= $setup_margin} continue
        set out 1e9
        set in 1e9
        foreach flop [gate_flops $inst] {
            lassign [flop_slacks $flop] flop_out flop_in
            set out [expr {min($out, $flop_out)}]
            set in [expr {min($in, $flop_in)}]
        }
        set fits [expr {$out - $delay >= $setup_margin && $in - $delay >= $hold_margin}]
        puts $report [format "late gate %s enable %.1f ps, flops out %.1f ps, in %.1f ps (hold): %s" \
            [$inst getName] $slack $out $in [expr {$fits ? "delayed" : "left"}]]
        if {$fits} {
            lappend chosen $inst
        }
    }
    if {![llength $chosen]} {
        empty_report $::env(REPORTS_DIR)/eco_gate_route_drc.rpt
        return 0
    }
    set snapshot [layout_snapshot]
    global_route -start_incremental
    set index 0
    foreach inst $chosen {
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $master "gate_delay_buffer_$index"]
        set delayed [odb::dbNet_create $block "gate_delay_$index"]
        $delayed setSigType CLOCK
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $clock_pin disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $delayed
        $clock_pin connect $delayed
        incr index
    }
    legalize_changed $snapshot
    reroute_touched $snapshot $::env(REPORTS_DIR)/eco_gate_route_drc.rpt
    extract_or_estimate $report
    return $index
}
