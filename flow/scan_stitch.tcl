# Scan stitching by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set groups $::env(SCAN_GROUPS)
set per_group [expr {$chains / $groups}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Root gate and the clock cells between it and a clock pin
# A flop belongs to group g when its clock comes from the lane or shared gate
# of group g.
# Synthesized clock gates are passed through, since the tree balances them
# with their root gate; any other cell on the way names a branch of its own.
proc clock_source {iterm {depth 0}} {
    set path {}
    for {} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]

        # Netlist names keep their brackets escaped
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $::env(SCAN_GATE_REGEXP) $name gate group]} {
            return [list $group [join [concat [list $gate] $path] /]]
        }
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
            continue
        }

        # A register output is no clock in shift, as the divider is bypassed there
        if {[regexp {^(DFF|SDF|DLL|DHL)} $master_name]} {
            return {}
        }

        # Through a clock mux, the input that leads to a gate
        lappend path $name
        set found {}
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            set found [clock_source $input [expr {$depth + 1}]]
            if {[llength $found]} break
        }
        if {![llength $found]} {
            return {}
        }
        lassign $found group branch
        return [list $group [join [concat [list $branch] $path] /]]
    }
    return {}
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# Group balance
# The shared gates of all groups have one enable outside shift, so a flop or
# a synthesized gate may hang on any group's shared gate. We move such units
# from the larger groups to the smaller ones until every group holds four
# chains that differ by one flop at most, nearest units first.
proc shared_gate_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $::env(SCAN_GATE_REGEXP) $name gate group]} continue
        if {![string match *shared* $gate]} continue
        dict set nets $group [[$inst findITerm GCLK] getNet]
    }
    return $nets
}

# Scan flops behind a clock pin's net, through synthesized gates
proc scan_flops_below {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr count
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr count [scan_flops_below [[$inst findITerm GCLK] getNet]]
        }
    }
    return $count
}

proc movable_units {net} {
    set units {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[string match u_clocks.* $name]} continue
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend units [list $iterm 1]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set size [scan_flops_below [[$inst findITerm GCLK] getNet]]
            if {$size > 0} {
                lappend units [list $iterm $size]
            }
        }
    }
    return $units
}

proc centroid {net} {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
    }
    if {$n == 0} {
        return {0 0}
    }
    list [expr {$sx / $n}] [expr {$sy / $n}]
}

proc group_sizes {} {
    set sizes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set source [clock_source [$inst findITerm CLK]]
        if {![llength $source]} continue
        dict incr sizes [lindex $source 0]
    }
    return $sizes
}

set shared_nets [shared_gate_nets]
if {[dict size $shared_nets] != $groups} {
    utl::error FLW 925 "found [dict size $shared_nets] shared gates for $groups groups"
}
set sizes [group_sizes]
set synthesized_sizes [lmap group [lsort -integer [dict keys $sizes]] {dict get $sizes $group}]
set total 0
dict for {group size} $sizes {
    incr total $size
}
set chain_length [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set target {}
for {set group 0} {$group < $groups} {incr group} {
    set group_extra [expr {min($per_group, max(0, $extra - $group * $per_group))}]
    dict set target $group [expr {$per_group * $chain_length + $group_extra}]
}
set units {}
dict for {group net} $shared_nets {
    dict set units $group [movable_units $net]
}
set moved_units 0
set moved_flops 0
while {1} {
    set receiver ""
    set donor ""
    dict for {group size} $sizes {
        set surplus [expr {$size - [dict get $target $group]}]
        if {$surplus < 0 && ($receiver eq "" || $surplus < [dict get $sizes $receiver] - [dict get $target $receiver])} {
            set receiver $group
        }
        if {$surplus > 0 && ($donor eq "" || $surplus > [dict get $sizes $donor] - [dict get $target $donor])} {
            set donor $group
        }
    }
    if {$receiver eq "" || $donor eq ""} break
    set need [expr {min([dict get $target $receiver] - [dict get $sizes $receiver], [dict get $sizes $donor] - [dict get $target $donor])}]

    # Nearest unit to the receiving group that fits the need
    lassign [centroid [dict get $shared_nets $receiver]] cx cy
    set best -1
    set best_distance 0
    set index 0
    foreach unit [dict get $units $donor] {
        lassign $unit iterm size
        if {$size <= $need} {
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 926 "no unit of at most $need flops to move from group $donor to group $receiver"
    }
    set unit [lindex [dict get $units $donor] $best]
    dict set units $donor [lreplace [dict get $units $donor] $best $best]
    dict lappend units $receiver $unit
    lassign $unit iterm size
    $iterm disconnect
    $iterm connect [dict get $shared_nets $receiver]
    dict incr sizes $donor [expr {-$size}]
    dict incr sizes $receiver $size
    incr moved_units
    incr moved_flops $size
}
utl::info FLW 927 "Scan balance: $moved_flops flops in $moved_units units moved between shared gates, groups from $synthesized_sizes to [lmap group [lsort -integer [dict keys $sizes]] {dict get $sizes $group}]"

# Scan flops by group and branch
set members {}
set unassigned {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![llength $source]} {
        lappend unassigned [$inst getName]
        continue
    }
    lassign $source group branch
    dict lappend members $group,$branch $inst
}
if {[llength $unassigned]} {
    utl::error FLW 920 "[llength $unassigned] scan flops have no group, such as [lindex $unassigned 0]"
}

# Serpentine order in horizontal bands of 10 um
proc serpentine {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {10 * $dbu}]
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 921 "port $name not found"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Hands a scan output port from its tie cell to the chain's last flop
proc drive_port {name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL" && $old ne $net && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach tie $ties {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
}

file mkdir $::env(SCAN_REPORT)
set report [open $::env(SCAN_REPORT)/chains.txt w]
set lockups 0
for {set group 0} {$group < $groups} {incr group} {
    set branches [lsort [lsearch -all -inline -glob [dict keys $members] $group,*]]
    if {![llength $branches]} {
        utl::error FLW 922 "scan group $group has no flops"
    }

    # Lane branch ahead of the shared ones, each in serpentine order, cut
    # into chains that differ by one flop at most. A lockup latch on the
    # launching branch's clock follows the last flop of a branch where a
    # chain goes on in the next one.
    set order {}
    set branch_of {}
    foreach branch $branches {
        foreach inst [serpentine [dict get $members $branch]] {
            lappend order $inst
            dict set branch_of $inst $branch
        }
    }

    set total [llength $order]
    set start 0
    for {set part 0} {$part < $per_group} {incr part} {
        set chain [expr {$group * $per_group + $part}]
        set length [expr {$total / $per_group + ($part < $total % $per_group ? 1 : 0)}]
        set flops [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        set previous [port_net scan_in\[$chain\]]
        set previous_inst {}
        set chain_lockups 0
        foreach inst $flops {
            if {$previous_inst ne "" && [dict get $branch_of $previous_inst] ne [dict get $branch_of $inst]} {
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
                set latched [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
                [$latch findITerm Q] connect $latched
                lassign [location $previous_inst] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                set previous $latched
                incr chain_lockups
                puts $report "chain $chain lockup [$latch getName]"
            }
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            set previous_inst $inst
            puts $report "chain $chain flop [$inst getName]"
        }
        drive_port scan_out\[$chain\] $previous
        incr lockups $chain_lockups
        puts $report "chain $chain group $group length $length lockups $chain_lockups"
        utl::info FLW 923 "Scan chain $chain: group $group, $length flops, $chain_lockups lockup latches"
    }
}
close $report
utl::info FLW 924 "Scan stitch: $chains chains, $lockups lockup latches"
