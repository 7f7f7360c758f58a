# Clock skew balance on the routed design, at the leaves of the functional tree

# The tree builder balances the gated branches by estimate, and the
# routed wires then spread the registers' clocks over about 90 ps at the
# slow corner (run 011). A leaf is a clock net that a buffer drives and
# only register or SRAM clock pins load. An early leaf gets buffers in
# series ahead of its driver, which loads no other net. Moving a late leaf
# up its tree loaded the nets above it and made the spread wider in a
# trial, so a late leaf gets larger buffers instead, and a late SRAM a tap
# of its own further up. Gates and the nets that feed them stay where they
# are, so no enable loses time.

proc skew_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc skew_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Midpoint of early and late arrival of a rising clk edge, in ps
proc skew_arrival {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]
        && ![regexp {\(cfg_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc skew_is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# Leaves of the tree: net name -> list of sink kind (register or macro)
# and clock pins. Nets with a gate, a flop kept apart or another load
# are left out.
proc skew_leaves {} {
    set block [ord::get_db_block]
    set kept [concat $::env(ROOT_CLOCK_FLOPS) $::env(ENABLE_CLOCK_FLOPS)]
    set leaves {}
    set skipped {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pin [$inst findITerm clk]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set pin [$inst findITerm CLK]
        } else {
            continue
        }
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set net [$pin getNet]
        set name [$net getName]
        if {[dict exists $skipped $name] || [dict exists $leaves $name]} continue
        set driver [skew_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            dict set skipped $name 1
            continue
        }
        set kind register
        set pins {}
        set insts {}
        set usable 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set load_master [$load getMaster]
            if {[$load_master isBlock]} {
                set kind macro
            } elseif {![$load_master isSequential] || [string match ICG* [$load_master getName]]
                      || [skew_matches [string map {\\ {}} [$load getName]] $kept]} {
                set usable 0
                break
            }
            lappend pins [skew_pin_name $iterm]
            lappend insts $load
        }
        if {!$usable || ($kind eq "macro" && [llength $pins] != 1)} {
            dict set skipped $name 1
            continue
        }
        dict set leaves $name [list $kind $pins $insts]
    }
    return $leaves
}

# Mean arrival of each leaf, and the register mean and spread
proc skew_measure {leaves corner} {
    set arrivals {}
    set total 0.0
    set count 0
    set low 1e9
    set high -1e9
    set macro_low 1e9
    set macro_high -1e9
    dict for {name entry} $leaves {
        lassign $entry kind pins insts
        set sum 0.0
        set found 0
        foreach pin $pins {
            set arrival [skew_arrival $pin $corner]
            if {$arrival eq ""} continue
            set sum [expr {$sum + $arrival}]
            incr found
            if {$kind eq "register"} {
                set total [expr {$total + $arrival}]
                incr count
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
            } else {
                set macro_low [expr {min($macro_low, $arrival)}]
                set macro_high [expr {max($macro_high, $arrival)}]
            }
        }
        if {$found} {
            dict set arrivals $name [expr {$sum / $found}]
        }
    }
    if {!$count} {
        utl::error FLW 950 "no register clock arrivals at the $corner corner"
    }
    list $arrivals [expr {$total / $count}] $low $high $macro_low $macro_high
}

# Spread of the registers and the judged spread with the SRAMs counted
# at their planned offset, as the skew report takes them
proc skew_summary {report label leaves corner offset} {
    lassign [skew_measure $leaves $corner] arrivals mean low high macro_low macro_high
    set judged_low [expr {min($low, $macro_low + $offset)}]
    set judged_high [expr {max($high, $macro_high + $offset)}]
    set judged [expr {$judged_high - $judged_low}]
    puts $report [format "%s skew_%s registers %.1f to %.1f ps (%.1f), macros %.1f to %.1f ps, judged %.1f ps" \
        $label $corner $low $high [expr {$high - $low}] $macro_low $macro_high $judged]
    flush $report
    return $judged
}

# Worst setup slack out of the leaf's flops (launch) and into their data
# pins (capture)
proc skew_leaf_slacks {insts} {
    set out 1e9
    set in 1e9
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getMTerm] getName]
            if {![$iterm isOutputSignal] && $name ne "D"} continue
            set pin [get_pins -quiet "[$inst getName]/$name"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack eq ""} continue
            if {[$iterm isOutputSignal]} {
                set out [expr {min($out, $slack)}]
            } else {
                set in [expr {min($in, $slack)}]
            }
        }
    }
    list $out $in
}

proc skew_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Buffers in series ahead of a leaf's driver
proc skew_pad {driver count index_name} {
    upvar #0 $index_name index
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ECO_SKEW_BUFFER)]
    set input [skew_input [$driver getInst]]
    set net [$input getNet]
    lassign [[$driver getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $master "skew_pad_buffer_$index"]
        set padded [odb::dbNet_create $block "skew_pad_$index"]
        $padded setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $padded
        set net $padded
        incr index
    }
    $input disconnect
    $input connect $net
}

# Buffers from a leaf's driver up to the gate or root above it
proc skew_branch_buffers {driver} {
    set found {}
    set inst [$driver getInst]
    while {[skew_is_buffer $inst]} {
        lappend found $inst
        set input [skew_input $inst]
        if {$input eq ""} break
        set upper [skew_driver [$input getNet]]
        if {$upper eq ""} break
        set inst [$upper getInst]
    }
    return $found
}

# Nets above a leaf's driver through buffers, nearest first, each with the
# arrival at its driver's output and the buffer of the branch that it
# feeds. Only buffers drive them, never a gate.
proc skew_upper_nets {driver corner levels} {
    set found {}
    set inst [$driver getInst]
    for {set level 0} {$level <= $levels} {incr level} {
        set input [skew_input $inst]
        if {$input eq ""} break
        set net [$input getNet]
        set upper [skew_driver $net]
        if {$upper eq ""} break
        if {$level > 0 && ![skew_is_buffer [$upper getInst]]} break
        set arrival [skew_arrival [skew_pin_name $upper] $corner]
        if {$arrival eq ""} break
        lappend found [list $net $arrival $inst]
        if {![skew_is_buffer [$upper getInst]]} break
        set inst [$upper getInst]
    }
    return $found
}

# Whether every leaf below a buffer is later than the limit, so that a
# larger buffer there moves no leaf that is in the window already
# A new buffer of the given master beside the buffer that an upper net
# feeds, driven from that net, and the given input pin moved onto its
# output. The upper net gains one input and no wire; the net that the pin
# left is listed for rerouting.
proc skew_tap {master upper_net fed input current_net} {
    set block [ord::get_db_block]
    lassign [$fed getLocation] x y
    set tap [odb::dbInst_create $block $master "skew_tap_buffer_$::skew_tap_index"]
    set tap_net [odb::dbNet_create $block "skew_tap_$::skew_tap_index"]
    incr ::skew_tap_index
    $tap_net setSigType CLOCK
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $upper_net
    [$tap findITerm Y] connect $tap_net
    $input disconnect
    $input connect $tap_net
    dict incr ::skew_lifted [$upper_net getName]
    lappend ::skew_moved_nets $current_net
}

proc skew_all_late {inst arrivals limit} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [$net getName]
        if {[dict exists $arrivals $name]} {
            if {[dict get $arrivals $name] <= $limit} {
                return 0
            }
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![skew_is_buffer $load]} {
                return 0
            }
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 1
}

# A buffer smaller than the one given takes its place; returns whether it did
proc skew_upsize {inst master} {
    set current [$inst getMaster]
    if {[$current getWidth] >= [$master getWidth]} {
        return 0
    }

    # Behind a gate, a larger input slowed the gate more than the buffer
    # gained in a trial
    set input [skew_input $inst]
    set upper [expr {$input eq "" ? "" : [skew_driver [$input getNet]]}]
    if {$upper eq "" || ![regexp {^(BUF|INV)} [[[$upper getInst] getMaster] getName]]} {
        return 0
    }
    $inst swapMaster $master
    return 1
}

# One round of edits at the slow corner, in a window fixed by the register
# mean before the first; returns the counts of padded and otherwise
# changed leaves. An SRAM's own clock buffer drives the macro's pin of
# about 25 fF, so it is sized up in the first round. A late register leaf
# gets the buffers of its branch sized up, as far as every leaf below
# each is late.
proc skew_round {report leaves index_name round} {
    set corner slow
    set offset $::env(ECO_SKEW_MACRO_EARLY)
    set tolerance $::env(ECO_SKEW_MACRO_TOLERANCE)
    set pad_delay $::env(ECO_SKEW_PAD_PS)
    set max_pads $::env(ECO_SKEW_MAX_PADS)
    set large [[ord::get_db] findMaster $::env(ECO_SKEW_LARGE_BUFFER)]
    lassign [skew_measure $leaves $corner] arrivals mean
    if {$round == 1} {
        set ::skew_mean $mean
    }
    set mean $::skew_mean
    set top [expr {$mean + $::env(ECO_SKEW_ABOVE)}]
    set bottom [expr {$top - $::env(ECO_SKEW_WINDOW)}]
    puts $report [format "skew round %d: register mean %.1f ps before the first, window %.1f to %.1f ps at the %s corner" \
        $round $mean $bottom $top $corner]
    set block [ord::get_db_block]
    set padded 0
    set sized 0
    dict for {name arrival} $arrivals {
        lassign [dict get $leaves $name] kind pins insts
        set net [$block findNet $name]
        set driver [skew_driver $net]
        if {$kind eq "macro"} {
            set low [expr {$mean - $offset - $tolerance}]
            set high [expr {$mean - $offset + $tolerance}]
            if {$round == 1 && [skew_upsize [$driver getInst] $large]} {
                incr sized
                puts $report [format "SRAM leaf %s at %.1f ps: driver sized to %s" $name $arrival [$large getName]]
                continue
            }
        } else {
            set low $bottom
            set high $top
        }
        if {$arrival < $low} {
            set count [expr {min($max_pads, int(ceil(($low - $arrival) / $pad_delay)))}]
            lassign [skew_leaf_slacks $insts] out in
            if {$kind eq "register" && $out - $count * $pad_delay < $::env(ECO_SKEW_SLACK_MARGIN)} {
                puts $report [format "early leaf %s at %.1f ps left: launch slack %.1f ps" $name $arrival $out]
                continue
            }
            skew_pad $driver $count $index_name
            incr padded
            puts $report [format "early leaf %s (%s) at %.1f ps: %d buffers" $name $kind $arrival $count]
        } elseif {$arrival > $high && $kind eq "macro" && $round == 2} {
            # A late SRAM branch takes its clock from a net further up its
            # tree, through a new buffer beside the branch's buffer that the
            # net feeds, so that the net gains one input and no wire. The
            # net chosen comes nearest the aim, with at most
            # ECO_SKEW_TAPS_PER_NET taps. A tap at the net's driver made
            # the wire to the SRAM longer in a trial.
            set tap_delay $::env(ECO_SKEW_TAP_PS)
            set aim [expr {($low + $high) / 2.0}]
            set best ""
            set uppers [skew_upper_nets $driver $corner 4]
            lassign [lindex $uppers 0] current_net current_arrival
            foreach upper [lrange $uppers 1 end] {
                lassign $upper upper_net upper_arrival fed
                if {[dict exists $::skew_lifted [$upper_net getName]]
                    && [dict get $::skew_lifted [$upper_net getName]] >= $::env(ECO_SKEW_TAPS_PER_NET)} continue
                set estimate [expr {$arrival - ($current_arrival - $upper_arrival) + $tap_delay}]
                if {$best eq "" || abs($estimate - $aim) < abs([lindex $best 1] - $aim)} {
                    set best [list $upper_net $estimate $fed]
                }
            }
            if {$best eq "" || abs([lindex $best 1] - $aim) >= abs($arrival - $aim)} {
                puts $report [format "late SRAM leaf %s at %.1f ps left: no net above comes nearer" $name $arrival]
                continue
            }
            lassign $best upper_net estimate fed
            skew_tap $large $upper_net $fed [skew_input [$driver getInst]] $current_net
            incr sized
            puts $report [format "late SRAM leaf %s at %.1f ps: clocked from %s through a new buffer, about %.1f ps" \
                $name $arrival [$upper_net getName] $estimate]
        } elseif {$arrival > $high} {
            set count 0
            foreach inst [skew_branch_buffers $driver] {
                if {![skew_all_late $inst $arrivals $high]} break
                incr count [skew_upsize $inst $large]
            }
            if {$count} {
                incr sized
                puts $report [format "late leaf %s (%s) at %.1f ps: %d buffers of its branch sized up" $name $kind $arrival $count]
            } else {
                puts $report [format "late leaf %s (%s) at %.1f ps left: no buffer of its branch to size up" $name $kind $arrival]
            }
        }
    }
    list $padded $sized
}

# Late gates
# Below a synthesized gate, the leaves of a branch that the builder drew
# across a crowded channel come late together, by up to 100 ps on the
# routed wires where its estimate saw none (run 013). No buffer of such a
# branch can be sized up, since leaves in the window share it. The gate's
# clock pin then takes its clock from a net further up its group's tree,
# through a new buffer beside the buffer of the branch that the net feeds,
# as a late SRAM does: the gate and all its flops come earlier together,
# and the net gains one input and no wire. A gate is lifted only where
# every leaf below it is late, where its enable and the paths into its
# flops keep the time that the lift takes, and by the net that brings its
# latest leaf nearest the register mean, never below the window. Returns
# the number of gates lifted.
proc skew_gate_above {driver} {
    set inst [$driver getInst]
    while {[skew_is_buffer $inst]} {
        set input [skew_input $inst]
        if {$input eq ""} {
            return ""
        }
        set upper [skew_driver [$input getNet]]
        if {$upper eq ""} {
            return ""
        }
        set inst [$upper getInst]
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return ""
    }
    if {[string match u_clocks.* [string map {\\ {}} [$inst getName]]]} {
        return ""
    }
    return $inst
}

proc skew_lift_gates {report leaves} {
    set corner slow
    set block [ord::get_db_block]
    set large [[ord::get_db] findMaster $::env(ECO_SKEW_LARGE_BUFFER)]
    set tap_delay $::env(ECO_SKEW_TAP_PS)
    lassign [skew_measure $leaves $corner] arrivals mean
    set high [expr {$mean + $::env(ECO_SKEW_ABOVE)}]
    set low [expr {$high - $::env(ECO_SKEW_WINDOW)}]

    # Gates above late register leaves, with the latest leaf below each
    set gates {}
    dict for {name arrival} $arrivals {
        if {$arrival <= $high} continue
        lassign [dict get $leaves $name] kind pins insts
        if {$kind ne "register"} continue
        set gate [skew_gate_above [skew_driver [$block findNet $name]]]
        if {$gate eq ""} continue
        set key [$gate getName]
        if {![dict exists $gates $key] || [lindex [dict get $gates $key] 1] < $arrival} {
            dict set gates $key [list $gate $arrival]
        }
    }
    set lifted 0
    dict for {key entry} $gates {
        lassign $entry gate latest
        if {![skew_all_late $gate $arrivals $high]} {
            puts $report [format "late gate %s at %.1f ps left: leaves below it lie in the window" $key $latest]
            continue
        }
        # Nets above the gate's clock pin through buffers, nearest first
        set clock_pin [$gate findITerm CLK]
        set current_net [$clock_pin getNet]
        set current_driver [skew_driver $current_net]
        if {$current_driver eq "" || ![skew_is_buffer [$current_driver getInst]]} {
            puts $report "late gate $key left: no buffer drives its clock pin"
            continue
        }
        set current_arrival [skew_arrival [skew_pin_name $current_driver] $corner]
        set uppers [skew_upper_nets $current_driver $corner 4]
        set best ""
        foreach upper $uppers {
            lassign $upper upper_net upper_arrival fed
            if {[dict exists $::skew_lifted [$upper_net getName]]
                && [dict get $::skew_lifted [$upper_net getName]] >= $::env(ECO_SKEW_TAPS_PER_NET)} continue
            set estimate [expr {$latest - ($current_arrival - $upper_arrival) + $tap_delay}]
            if {$estimate < $low} continue
            if {$best eq "" || abs($estimate - $mean) < abs([lindex $best 1] - $mean)} {
                set best [list $upper_net $estimate $fed]
            }
        }
        if {$best eq "" || [lindex $best 1] >= $latest} {
            puts $report [format "late gate %s at %.1f ps left: no net above brings it nearer the mean" $key $latest]
            continue
        }
        lassign $best upper_net estimate fed
        set lift [expr {$latest - $estimate}]
        set enable_slack [get_property [get_pins "[$gate getName]/ENA"] slack_max]
        set flops [gate_flops $gate]
        set in 1e9
        foreach flop $flops {
            lassign [flop_slacks $flop] flop_out flop_in
            set in [expr {min($in, $flop_in)}]
        }
        if {$enable_slack eq "INF"} {
            set enable_slack 1e9
        }
        if {min($enable_slack, $in) - $lift < $::env(ECO_SETUP_MARGIN)} {
            puts $report [format "late gate %s at %.1f ps left: a lift of %.1f ps would leave its enable %.1f ps and its flops' inputs %.1f ps" \
                $key $latest $lift [expr {$enable_slack - $lift}] [expr {$in - $lift}]]
            continue
        }
        skew_tap $large $upper_net $fed $clock_pin $current_net
        incr lifted
        puts $report [format "late gate %s at %.1f ps: clocked from %s through a new buffer, about %.1f ps" \
            $key $latest [$upper_net getName] $estimate]
    }
    return $lifted
}

# Rounds of edits, each legalized, routed and extracted, until none is
# left or a round widens the spread
proc balance_clock_sinks {report} {
    empty_report $::env(REPORTS_DIR)/eco_skew_route_drc.rpt
    set ::skew_pad_index 0
    set ::skew_tap_index 0
    set ::skew_lifted {}
    set block [ord::get_db_block]
    set leaves [skew_leaves]
    puts $report "skew leaves [dict size $leaves]"
    set judged [skew_summary $report skew_before $leaves slow $::env(SRAM_CLOCK_EARLY)]
    skew_summary $report skew_before $leaves fast $::env(SRAM_CLOCK_EARLY)
    set total 0

    # Late gates first, since they move whole branches (designed tree only)
    if {$::env(ECO_SKEW_LIFT_GATES)} {
        set snapshot [layout_snapshot]
        set ::skew_moved_nets {}
        global_route -start_incremental
        set lifted [skew_lift_gates $report $leaves]
        puts $report "skew gates lifted $lifted"
        if {$lifted} {
            legalize_changed $snapshot
            incr total [reroute_touched $snapshot $::env(REPORTS_DIR)/eco_skew_route_drc.rpt $::skew_moved_nets]
            extract_or_estimate $report
            set leaves [skew_leaves]
            set judged [skew_summary $report skew_lifted $leaves slow $::env(SRAM_CLOCK_EARLY)]
            skew_summary $report skew_lifted $leaves fast $::env(SRAM_CLOCK_EARLY)
        } else {
            global_route -end_incremental
        }
    }
    for {set round 1} {$round <= $::env(ECO_SKEW_ROUNDS)} {incr round} {
        set snapshot [layout_snapshot]
        set ::skew_moved_nets {}
        global_route -start_incremental
        lassign [skew_round $report $leaves ::skew_pad_index $round] padded sized
        puts $report "skew round $round: $padded leaves padded, $sized sized up"
        if {!($padded + $sized)} {
            global_route -end_incremental
            break
        }
        legalize_changed $snapshot
        incr total [reroute_touched $snapshot $::env(REPORTS_DIR)/eco_skew_route_drc.rpt $::skew_moved_nets]
        extract_or_estimate $report
        set leaves [skew_leaves]
        set now [skew_summary $report skew_round$round $leaves slow $::env(SRAM_CLOCK_EARLY)]
        skew_summary $report skew_round$round $leaves fast $::env(SRAM_CLOCK_EARLY)

        # A round that widened the spread ends the balance
        if {$now >= $judged} {
            puts $report "skew round $round widened the spread, no further round"
            break
        }
        set judged $now
    }
    return $total
}
