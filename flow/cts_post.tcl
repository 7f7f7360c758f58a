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

# Root flops back on the clock nets they came from
# Sign-off asks for a tree between a clock port and its registers, and the
# port's long wire alone gave them a 131 ps edge, so the flops of a port's
# net hang on a buffer of their own at their middle.
set root_groups {}
dict for {key net_name} $::root_clock_pins {
    dict lappend root_groups $net_name $key
}
set root_buffers 0
dict for {net_name keys} $root_groups {
    set net [$block findNet $net_name]
    set target $net
    if {[llength [$net getBTerms]]} {
        set sum_x 0
        set sum_y 0
        foreach key $keys {
            lassign $key inst_name pin_name
            lassign [pin_center [[$block findInst $inst_name] findITerm $pin_name]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block [$db findMaster $::env(ROOT_CLOCK_BUFFER)] "root_clock_buffer_$root_buffers"]
        $buffer setLocation [expr {$sum_x / [llength $keys]}] [expr {$sum_y / [llength $keys]}]
        $buffer setPlacementStatus PLACED
        set target [odb::dbNet_create $block "root_clock_$root_buffers"]
        $target setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $target
        incr root_buffers
    }
    foreach key $keys {
        lassign $key inst_name pin_name
        [[$block findInst $inst_name] findITerm $pin_name] connect $target
    }
}
utl::info FLW 939 "$root_buffers buffers between clock ports and root flops"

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

    # The tree's levels lie tens of ps apart, so an SRAM that is still
    # early gets buffers in series ahead of its own, while each brings it
    # nearer the aim.
    set added 0
    while {$added < $::env(SRAM_CLOCK_MAX_EXTRA) && $aim - $measured > $::env(SRAM_CLOCK_TOLERANCE)} {
        set extra [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_${index}_$added"]
        set extra_net [odb::dbNet_create $block "sram_clock_${index}_$added"]
        $extra_net setSigType CLOCK
        $extra setLocation $buffer_x $pin_y
        $extra setPlacementStatus PLACED
        [$buffer findITerm A] disconnect
        [$extra findITerm A] connect $chosen
        [$extra findITerm Y] connect $extra_net
        [$buffer findITerm A] connect $extra_net
        estimate_parasitics -placement
        set longer [clock_arrival "$inst_name/clk" $corner]
        if {abs($aim - $longer) >= abs($aim - $measured)} {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $chosen
            odb::dbInst_destroy $extra
            odb::dbNet_destroy $extra_net
            estimate_parasitics -placement
            break
        }
        set chosen $extra_net
        set measured $longer
        incr added
    }
    lappend hung [list $inst_name [$chosen getName] $measured]
    utl::info FLW 933 [format "SRAM %s on %s, clock at %.1f ps (%+.1f ps from the register mean)" \
        $inst_name [$chosen getName] $measured [expr {$measured - $register_mean}]]
}
# Late gate branches
# A synthesized gate hangs on a leaf of its group's tree, and the tree
# balances the flops behind it against the other registers by estimate
# only. A gate whose flops come more than GATE_LATE_LIMIT ps after the
# register mean moves to the net of the same tree, within reach, that brings
# them nearest the mean.
proc branch_arrival {gate corner} {
    set total 0.0
    set count 0
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
            set arrival [clock_arrival [iterm_name $iterm] $corner]
            if {$arrival eq ""} continue
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    expr {$count ? $total / $count : ""}
}

# Output net of the group gate above a tree net, through buffers and inverters
proc root_gate_net {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            if {[string match u_clocks.* [string map {\\ {}} [$inst getName]]]} {
                return $net
            }
            return ""
        }
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set next [$input getNet]
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Moves a clock pin to the net of the same tree, within reach, that brings
# the arrival that measure gives (a command taking the corner) nearest the
# register mean, trying the three nets that lie earlier by about the excess.
proc rehang {clock_pin measure corner register_mean reach} {
    set arrival [{*}$measure $corner]
    set old_net [$clock_pin getNet]
    set root_net [root_gate_net $old_net]
    if {$root_net eq ""} {
        return [list $old_net $old_net $arrival $arrival]
    }
    set old_driver [net_driver $old_net]
    set old_arrival [clock_arrival [iterm_name $old_driver] $corner]
    lassign [pin_center $clock_pin] pin_x pin_y

    # Nets that lie earlier by about the excess, nearest first
    set aim [expr {$old_arrival - ($arrival - $register_mean)}]
    set candidates {}
    foreach net [tree_nets $root_net] {
        if {$net eq $old_net} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [pin_center $driver] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} continue
        set net_arrival [clock_arrival [iterm_name $driver] $corner]
        if {$net_arrival eq "" || $net_arrival >= $old_arrival} continue
        lappend candidates [list [expr {abs($net_arrival - $aim)}] $net]
    }
    set best_net $old_net
    set best_arrival $arrival
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 2] {
        set net [lindex $candidate 1]
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set now [{*}$measure $corner]
        if {$now ne "" && abs($now - $register_mean) < abs($best_arrival - $register_mean)} {
            set best_net $net
            set best_arrival $now
        }
    }
    $clock_pin disconnect
    $clock_pin connect $best_net
    estimate_parasitics -placement
    return [list $old_net $best_net $arrival $best_arrival]
}

set late_limit $::env(GATE_LATE_LIMIT)
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks.* [string map {\\ {}} [$inst getName]]]} continue
    set arrival [branch_arrival $inst $corner]
    if {$arrival eq "" || $arrival - $register_mean <= $late_limit} continue
    lassign [rehang [$inst findITerm CLK] [list branch_arrival $inst] $corner $register_mean $reach] \
        old_net best_net arrival best_arrival
    if {$best_net ne $old_net} {
        incr moved_gates
        utl::info FLW 934 [format "Gate %s from %s to %s, flops from %+.1f to %+.1f ps of the register mean" \
            [$inst getName] [$old_net getName] [$best_net getName] \
            [expr {$arrival - $register_mean}] [expr {$best_arrival - $register_mean}]]
    }
}
utl::info FLW 935 "$moved_gates late gate branches moved up their tree"

# Late registers
# A few registers on their own, such as the reset synchronizers, come late
# on a branch of their own. Each one later than REGISTER_LATE_LIMIT ps after
# the register mean moves up its tree in the same way.
proc register_arrival {pin_name corner} {
    clock_arrival $pin_name $corner
}

set register_limit $::env(REGISTER_LATE_LIMIT)
set moved_registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[matches_any [string map {\\ {}} [$inst getName]] $::env(ROOT_CLOCK_FLOPS)]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin_name [iterm_name $clock_pin]
    set arrival [clock_arrival $pin_name $corner]
    if {$arrival eq "" || $arrival - $register_mean <= $register_limit} continue
    lassign [rehang $clock_pin [list register_arrival $pin_name] $corner $register_mean $reach] \
        old_net best_net arrival best_arrival
    if {$best_net ne $old_net} {
        incr moved_registers
        utl::info FLW 937 [format "Register %s from %s to %s, from %+.1f to %+.1f ps of the register mean" \
            [$inst getName] [$old_net getName] [$best_net getName] \
            [expr {$arrival - $register_mean}] [expr {$best_arrival - $register_mean}]]
    }
}
utl::info FLW 938 "$moved_registers late registers moved up their tree"

# Enable flops of the root gates
# The functional enables of the lane and shared gates are registered on the
# control clock and reach the gates near the root a cycle later, so their
# flops hang about ENABLE_CLOCK_EARLY ps before the register mean on their
# own tree.
set moved_enables 0
foreach inst [$block getInsts] {
    if {![matches_any [string map {\\ {}} [$inst getName]] $::env(ENABLE_CLOCK_FLOPS)]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set pin_name [iterm_name $clock_pin]
    lassign [rehang $clock_pin [list register_arrival $pin_name] $corner \
        [expr {$register_mean - $::env(ENABLE_CLOCK_EARLY)}] $reach] old_net best_net arrival best_arrival
    if {$best_net ne $old_net} {
        incr moved_enables
        utl::info FLW 940 [format "Enable flop %s from %s to %s, from %+.1f to %+.1f ps of the register mean" \
            [$inst getName] [$old_net getName] [$best_net getName] \
            [expr {$arrival - $register_mean}] [expr {$best_arrival - $register_mean}]]
    }
}
utl::info FLW 941 "$moved_enables enable flops of the root gates moved up their tree"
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
