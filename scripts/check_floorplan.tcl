# Floorplan and scan targets of the layout and the flow's settings

set passed 0
set failed 0
proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Settings of the flow
set settings {}
set config [open $::env(CHECK_CONFIG)]
set text [regsub -all {\\\n} [read $config] " "]
close $config
foreach line [split $text "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
proc setting {key} {
    global settings
    if {![dict exists $settings $key]} {
        return ""
    }
    dict get $settings $key
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc area_of {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc plain {name} {
    string map {\\ {}} $name
}

# The floorplan stage reads the DEF after the scan swap, the placed stage the placed DEF
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set stage $::env(CHECK_STAGE)

if {$stage eq "floorplan"} {
    verdict [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] routing_layers \
        "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], M1 inside the cells"
    verdict [expr {[setting FLOORPLAN_UTILIZATION] == 0.60 && [setting FLOORPLAN_ASPECT] == 1.4}] floorplan_settings \
        "utilization [setting FLOORPLAN_UTILIZATION], aspect [setting FLOORPLAN_ASPECT]"
    verdict [expr {[setting SCAN_CHAINS] == 16 && [setting SCAN_GROUPS] == 4}] scan_settings \
        "[setting SCAN_CHAINS] chains in [setting SCAN_GROUPS] groups"

    # Cells and macros over the core, taps left out
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        set used [expr {$used + [area_of $master]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    verdict [expr {abs($utilization - 60.0) <= 1.0}] utilization \
        [format "%.2f%% of the core, cells and macros (60 +- 1)" $utilization]
}

if {$stage eq "placed"} {

    # Outline
    set die_width [um [$die dx]]
    set die_height [um [$die dy]]
    set aspect [expr {$die_width / $die_height}]
    verdict [expr {abs($aspect - 1.4) <= 0.005}] aspect \
        [format "die %.3f x %.3f um, %.4f to 1" $die_width $die_height $aspect]

    # Macros by role and index
    set roles {fakeram7_256x256 u_data fakeram7_256x32 u_tag fakeram_256x128 u_stack fakeram_256x64 u_store}
    set macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $roles $master]} continue
        set role [dict get $roles $master]
        if {[regexp "(?:u_lane_|u_bank_|g_lane\\\[|g_bank\\\[)(\\d+)\\W.*$role\\W+u_ram\$" [plain [$inst getName]] -> index]} {
            dict set macros $role $index $inst
        }
    }
    set counts [lmap role {u_data u_tag u_stack u_store} {
        expr {[dict exists $macros $role] ? [dict size [dict get $macros $role]] : 0}
    }]
    verdict [expr {[lrange $counts 0 1] eq {8 8} && [lindex $counts 2] == [lindex $counts 3] && [lindex $counts 2] >= 2}] \
        macro_count "data, tag, stack, store: $counts"

    proc box {inst} {
        set b [$inst getBBox]
        list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
    }

    # Placement status, grid and overlaps
    set all_macros {}
    dict for {role by_index} $macros {
        dict for {index inst} $by_index {
            lappend all_macros $inst
        }
    }
    set off_grid {}
    foreach inst $all_macros {
        lassign [box $inst] x0 y0
        set x_steps [expr {$x0 / 0.054}]
        set y_steps [expr {$y0 / 0.048}]
        if {abs($x_steps - round($x_steps)) > 1e-6 || abs($y_steps - round($y_steps)) > 1e-6
            || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend off_grid [plain [$inst getName]]
        }
    }
    verdict [expr {![llength $off_grid]}] macro_grid \
        "every macro fixed, x on the 0.054 um site grid and y on the 0.048 um M4 tracks; off: $off_grid"

    set overlaps {}
    foreach a $all_macros {
        lassign [box $a] ax0 ay0 ax1 ay1
        foreach b $all_macros {
            if {$a eq $b} continue
            lassign [box $b] bx0 by0 bx1 by1
            if {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6} {
                lappend overlaps [plain [$a getName]]
            }
        }
        set c [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
        if {$ax0 < [lindex $c 0] - 1e-6 || $ay0 < [lindex $c 1] - 1e-6 || $ax1 > [lindex $c 2] + 1e-6 || $ay1 > [lindex $c 3] + 1e-6} {
            lappend overlaps "[plain [$a getName]] outside the core"
        }
    }
    verdict [expr {![llength $overlaps]}] macro_overlap "no overlap, all inside the core; bad: [lsort -unique $overlaps]"

    # Bank block: two rows of two mirrored pairs, pins into the channel
    set pair_faults {}
    set rows {}
    foreach pair {{0 1} {2 3} {4 5} {6 7}} {
        lassign $pair left right
        set left_inst [dict get $macros u_data $left]
        set right_inst [dict get $macros u_data $right]
        lassign [box $left_inst] lx0 ly0 lx1 ly1
        lassign [box $right_inst] rx0 ry0 rx1 ry1
        set channel [expr {$rx0 - $lx1}]
        if {[$left_inst getOrient] ne "MY" || [$right_inst getOrient] ne "R0"} {
            lappend pair_faults "banks $left and $right are [$left_inst getOrient] and [$right_inst getOrient], not MY and R0"
        }
        if {$channel < 30.0 || $channel > 36.0 || abs($ly0 - $ry0) > 1e-6} {
            lappend pair_faults [format "banks %d and %d: channel %.2f um, rows %.2f and %.2f" $left $right $channel $ly0 $ry0]
        }

        # Each tag in its pair's channel, facing its own data macro
        foreach bank $pair orient {R0 MY} {
            set tag [dict get $macros u_tag $bank]
            lassign [box $tag] tx0 ty0 tx1 ty1
            if {$tx0 < $lx1 + 2.0 || $tx1 > $rx0 - 2.0 || $ty0 < $ly0 - 1e-6 || $ty1 > $ly1 + 1e-6} {
                lappend pair_faults "tag $bank is outside the channel of its pair"
            }
            if {[$tag getOrient] ne $orient} {
                lappend pair_faults "tag $bank is [$tag getOrient], not $orient"
            }
        }
        dict lappend rows [expr {$left / 4}] $ly0 $ly1
    }
    set north [dict get $rows 0]
    set south [dict get $rows 1]
    if {[lindex $north 0] != [lindex $north 2] || [lindex $south 0] != [lindex $south 2]} {
        lappend pair_faults "the pairs of a row are not level"
    }
    set crossbar [expr {[lindex $north 0] - [lindex $south 1]}]
    verdict [expr {![llength $pair_faults]}] bank_pairs \
        "banks 0 to 3 north and 4 to 7 south in mirrored pairs with their tags in 30 to 36 um channels; [join $pair_faults {; }]"

    # Nothing of a macro may lie in the crossbar channel
    set in_channel {}
    foreach inst $all_macros {
        lassign [box $inst] x0 y0 x1 y1
        if {$y0 < [lindex $north 0] - 1e-6 && $y1 > [lindex $south 1] + 1e-6} {
            lappend in_channel [plain [$inst getName]]
        }
    }
    verdict [expr {$crossbar >= 20.0 && ![llength $in_channel]}] crossbar_channel \
        [format "%.2f um between the bank rows (20 at least), macros in it: %s" $crossbar $in_channel]

    # Lane memories against the edges, pins towards the core
    set lane_faults {}
    set core_x0 [um [$core xMin]]
    set core_x1 [um [$core xMax]]
    set core_y0 [um [$core yMin]]
    set core_y1 [um [$core yMax]]
    dict for {lane stack} [dict get $macros u_stack] {
        set store [dict get $macros u_store $lane]
        set west [expr {$lane % 2 == 0}]
        lassign [box $stack] sx0 sy0 sx1 sy1
        lassign [box $store] tx0 ty0 tx1 ty1
        set orient [expr {$west ? "MY" : "R0"}]
        if {[$stack getOrient] ne $orient || [$store getOrient] ne $orient} {
            lappend lane_faults "lane $lane macros are [$stack getOrient] and [$store getOrient], not $orient"
        }
        if {($west && abs($sx0 - $core_x0) > 0.5) || (!$west && abs($sx1 - $core_x1) > 0.5)} {
            lappend lane_faults "lane $lane stack is off the [expr {$west ? "west" : "east"}] edge"
        }
        if {abs($ty0 - $core_y0) > 0.5 && abs($ty1 - $core_y1) > 0.5} {
            lappend lane_faults "lane $lane store is off the north and south edges"
        }
        set strip [expr {$west ? $tx1 < [um [[[dict get $macros u_data 0] getBBox] xMin]] : $tx0 > [um [[[dict get $macros u_data 1] getBBox] xMax]]}]
        if {!$strip} {
            lappend lane_faults "lane $lane store is not in its edge strip"
        }
    }
    verdict [expr {![llength $lane_faults]}] lane_macros \
        "lanes 0 and 2 west, 1 and 3 east, stacks and stores on the edges facing the core; [join $lane_faults {; }]"

    # Keep-out: no standard cell within 1 um of a macro
    # Cells are binned by 10 um so that each macro looks only at its own area.
    set bins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [box $inst] x0 y0
        dict lappend bins [expr {int($x0 / 10)}],[expr {int($y0 / 10)}] $inst
    }
    set crowded {}
    foreach macro $all_macros {
        lassign [box $macro] mx0 my0 mx1 my1
        for {set bx [expr {int(($mx0 - 12) / 10)}]} {$bx <= int(($mx1 + 1) / 10)} {incr bx} {
            for {set by [expr {int(($my0 - 12) / 10)}]} {$by <= int(($my1 + 1) / 10)} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach inst [dict get $bins $bx,$by] {
                    lassign [box $inst] x0 y0 x1 y1
                    if {$x0 < $mx1 + 1.0 && $mx0 - 1.0 < $x1 && $y0 < $my1 + 1.0 && $my0 - 1.0 < $y1} {
                        lappend crowded [plain [$inst getName]]
                    }
                }
            }
        }
    }
    verdict [expr {![llength $crowded]}] keep_out "no cell within 1 um of a macro; first: [lrange $crowded 0 4]"

    # Pin sides and layers
    set sides {
        west  {s_axis_* m_axis_*}
        north {m_axi_*}
        south {s_axil_* clk test_clk rst_n cfg_rst_n cfg_phase test_mode scan_en scan_in* scan_out* mbist_*}
    }
    set pin_faults {}
    set pin_count 0
    foreach port [$block getBTerms] {
        set name [plain [$port getName]]
        if {[$port getSigType] in {POWER GROUND}} continue
        set side ""
        dict for {edge patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set side $edge
                }
            }
        }
        incr pin_count
        if {$side eq ""} {
            lappend pin_faults "$name has no side"
            continue
        }
        set pin [lindex [$port getBPins] 0]
        set shape [lindex [$pin getBoxes] 0]
        set layer [[$shape getTechLayer] getName]
        set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        switch $side {
            west  { set ok [expr {$x < 1.0 && $layer eq "M4"}] }
            north { set ok [expr {$y > $die_height - 1.0 && $layer eq "M5"}] }
            south { set ok [expr {$y < 1.0 && $layer eq "M5"}] }
        }
        if {!$ok} {
            lappend pin_faults [format "%s at (%.2f, %.2f) on %s, not %s" $name $x $y $layer $side]
        }
    }
    verdict [expr {![llength $pin_faults]}] pin_sides \
        "$pin_count pins: streams west on M4, AXI4 north and the rest south on M5; [join [lrange $pin_faults 0 4] {; }]"

    # Power straps up to M9
    set supply_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    dict set supply_layers [[$shape getTechLayer] getName] 1
                }
            }
        }
    }
    set supply_layers [lsort [dict keys $supply_layers]]
    verdict [expr {"M8" in $supply_layers && "M9" in $supply_layers}] supply_layers "supply straps on $supply_layers"

    # Scan chains, traced from scan_in through SI to scan_out
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }
    proc clock_group {iterm {depth 0}} {
        for {} {$depth < 32} {incr depth} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                return ""
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                return ""
            }
            set inst [$driver getInst]
            if {[regexp [setting SCAN_GATE_REGEXP] [plain [$inst getName]] -> group]} {
                return $group
            }
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set iterm [$inst findITerm CLK]
                continue
            }
            if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
                return ""
            }

            # Clock buffers and the divider's mux
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} continue
                set group [clock_group $input [expr {$depth + 1}]]
                if {$group ne ""} {
                    return $group
                }
            }
            return ""
        }
        return ""
    }

    # The next element of a chain behind a net, through the buffers and
    # inverters that placement and repair put on the way: a scan input, a
    # lockup latch or the chain's scan output port.
    proc next_element {net chain} {
        set queue [list $net]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach port [$net getBTerms] {
                if {[plain [$port getName]] eq "scan_out\[$chain\]"} {
                    return [list port $port]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match SDF* $master]} {
                    return [list flop $inst]
                }
                if {$pin eq "D" && [string match DLL* $master]} {
                    return [list lockup $inst]
                }
                if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend queue [$out getNet]
                        }
                    }
                }
            }
        }
        return {}
    }

    set chain_faults {}
    set lengths {}
    set on_chain {}
    set lockups 0
    for {set chain 0} {$chain < 16} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set groups {}
        set ended 0
        while {$net ne "NULL" && $length < 100000} {
            lassign [next_element $net $chain] kind inst
            if {$kind eq "flop"} {
                incr length
                dict set on_chain [$inst getName] 1
                dict set groups [clock_group [$inst findITerm CLK]] 1
                set net [[$inst findITerm QN] getNet]
            } elseif {$kind eq "lockup"} {
                incr lockups
                set net [[$inst findITerm Q] getNet]
            } else {
                set ended [expr {$kind eq "port"}]
                break
            }
        }
        set group_list [dict keys $groups]
        set expected [expr {$chain / 4}]
        if {!$ended || $group_list ne [list $expected]} {
            lappend chain_faults "chain $chain: $length flops, groups $group_list, [expr {$ended ? "ends" : "does not end"}] at scan_out"
        }
        dict lappend lengths $expected $length
    }

    set unchained 0
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        incr flops
        if {![dict exists $on_chain [$inst getName]]} {
            incr unchained
        }
    }
    verdict [expr {![llength $chain_faults] && $unchained == 0}] scan_chains \
        "16 chains from scan_in to scan_out, chain c in group c / 4, $flops scan flops, $unchained off the chains, $lockups lockup latches; [join [lrange $chain_faults 0 3] {; }]"

    set spread {}
    set all_lengths {}
    dict for {group group_lengths} $lengths {
        lappend spread "group $group: $group_lengths"
        lappend all_lengths {*}$group_lengths
    }
    set low [tcl::mathfunc::min {*}$all_lengths]
    set high [tcl::mathfunc::max {*}$all_lengths]
    verdict [expr {$high - $low <= 1}] scan_balance "all 16 chains within one flop ($low to $high); [join $spread {; }]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
