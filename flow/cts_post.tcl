# After the clock tree: SRAM clocks on early branches, port budgets from the tree, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree stands.
set ::clock_tree_built 1
source $::env(FLOW_TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, for a rising clk
# edge that reaches the pin rising
proc clock_arrival {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Upright tree nets below a clock gate: through buffers and inverters only,
# never through another gate, whose enable is not the SRAM's.
proc tree_nets {root_net} {
    set found {}
    set queue [list [list $root_net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {!$inverted} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set next_inverted $inverted
            } elseif {[regexp {^INV} $master]} {
                set next_inverted [expr {!$inverted}]
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $next_inverted]
                }
            }
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SRAM clock pins
# Each SRAM is clocked about 50 ps before the mean register arrival, so
# that the 50 ps hold time of its inputs comes out of the clock offset and
# not out of hold buffers. A buffer beside the SRAM's clock pin is fed from
# the net of its own group's tree whose arrival, plus the buffer, comes
# nearest that aim. Nets behind other clock gates are never used.
set corner slow
set early_offset $::env(SRAM_CLOCK_EARLY)
set register_mean [mean_clock_arrival clk $corner]
set aim [expr {$register_mean - $early_offset}]
set sram_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]
utl::info FLW 932 [format "Register clock mean %.1f ps at the %s corner, SRAM aim %.1f ps" $register_mean $corner $aim]

set hung {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name gate_net_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    set gate_net [$block findNet $gate_net_name]
    lassign [pin_center $pin] pin_x pin_y

    # Buffer just outside the pin edge of the macro
    set box [$inst getBBox]
    set outward [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set buffer_x [expr {$pin_x + $outward * round(1.5 * $dbu)}]
    set index [llength $hung]
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "sram_clock_$index"]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $pin connect $branch

    # Candidate nets and their arrivals
    set candidates {}
    foreach net [tree_nets $gate_net] {
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [pin_center $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set arrival [clock_arrival [iterm_name $driver] $corner]
        if {$arrival eq ""} continue
        lappend candidates [list $net $arrival $distance]
    }
    set near {}
    foreach candidate $candidates {
        if {[lindex $candidate 2] <= $reach} {
            lappend near $candidate
        }
    }
    if {![llength $near]} {
        set near $candidates
    }

    # Two rounds: the first guesses the branch delay, the second uses the one measured
    set branch_delay 30.0
    set chosen ""
    for {set round 0} {$round < 3} {incr round} {
        set best ""
        foreach candidate $near {
            lassign $candidate net arrival distance
            set error [expr {abs($arrival + $branch_delay - $aim)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net $arrival]
            }
        }
        lassign $best error net arrival
        if {$net eq $chosen} break
        if {$chosen ne ""} {
            [$buffer findITerm A] disconnect
        }
        [$buffer findITerm A] connect $net
        set chosen $net
        estimate_parasitics -placement
        set measured [clock_arrival "$inst_name/clk" $corner]
        set branch_delay [expr {$measured - $arrival}]
    }
    set measured [clock_arrival "$inst_name/clk" $corner]
    lappend hung [list $inst_name [$chosen getName] $measured]
    utl::info FLW 933 [format "SRAM %s on %s, clock at %.1f ps (%+.1f ps from the register mean)" \
        $inst_name [$chosen getName] $measured [expr {$measured - $register_mean}]]
}
detailed_placement

# Timing repair
# Setup first, then hold at both corners. Buffers that the hold pass adds
# are told apart by name for the hold buffer share.
estimate_parasitics -placement
repair_timing_helper -setup
set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing_helper -hold
set hold_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures of the stage
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set hold_area 0.0
foreach inst $hold_buffers {
    set hold_area [expr {$hold_area + [master_area [$inst getMaster]]}]
}

set mean(slow) [mean_clock_arrival clk slow]
set mean(fast) [mean_clock_arrival clk fast]
set report [open $::env(REPORTS_DIR)/cts_summary.txt w]
foreach corner {slow fast} {
    puts $report [format "register_clock_mean_%s_ps %.1f" $corner $mean($corner)]
    foreach entry $hung {
        set inst_name [lindex $entry 0]
        set now [clock_arrival "$inst_name/clk" $corner]
        puts $report [format "sram_clock_%s %s %.1f %+.1f" $corner $inst_name $now [expr {$now - $mean($corner)}]]
    }
}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "setup_worst_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "setup_tns_%s_ps %.1f" $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $report [format "hold_worst_%s_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "hold_buffers [llength $hold_buffers]"
puts $report [format "hold_buffer_area_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
puts $report [format "slvt_cells_pct %.2f" [expr {100.0 * $slvt / $cells}]]
with_output_to_variable skew {report_clock_skew -setup}
puts $report $skew
close $report
