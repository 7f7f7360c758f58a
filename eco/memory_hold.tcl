# Memory hold in shift, as an ECO on release 1.1's routed layout

source [file join [file dirname [info script]] eco_edit.tcl]
eco_start memory_hold
set report $::report
set block $::block

# Memories and their enables
set macro_masters {fakeram7_256x256 fakeram7_256x32 fakeram_256x128 fakeram_256x64}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters} {
        lappend macros $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 20} {
    stop "[llength $macros] memories found, 20 expected"
}

# Shift sequencer and test mode
set active [$block findInst {u_clocks.u_sequencer.active$_DFF_P_}]
if {$active eq "NULL" || ![string match DFFHQN* [[$active getMaster] getName]]} {
    stop "no DFFHQN flop u_clocks.u_sequencer.active\$_DFF_P_"
}
set active_n [[$active findITerm QN] getNet]
set test_clock [[$active findITerm CLK] getNet]
if {![string match *test_clk* [$test_clock getName]] || [$test_clock getSigType] ne "CLOCK"} {
    stop "the sequencer's clock net [$test_clock getName] is no test_clk clock net"
}
set test_mode_port [$block findBTerm test_mode]
if {$test_mode_port eq "NULL"} {
    stop "no port test_mode"
}
lassign [$active getLocation] sequencer_x sequencer_y
puts $report "sequencer flop [$active getName] at [microns $sequencer_x] [microns $sequencer_y], !active on [$active_n getName], clock [$test_clock getName]"

# The test_mode tap is the net of its buffer tree, inverters excluded, with
# a load nearest to the sequencer
set test_mode {}
set nearest 1e12
set nets [list [$test_mode_port getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $sequencer_x) + abs($y - $sequencer_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set test_mode $net
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [output_net $inst]
        }
    }
}
puts $report "test_mode taken from net [$test_mode getName], a load [microns $nearest] um from the sequencer"

# Cells of the change
set flop_master [master DFFLQNx1_ASAP7_75t_R]
set nand_master [master NAND2x2_ASAP7_75t_R]
set inverter_master [master INVx1_ASAP7_75t_R]
set gate_master [master AND2x2_ASAP7_75t_R]
set root_master [master BUFx8_ASAP7_75t_R]
set branch_master [master BUFx6f_ASAP7_75t_R]
set leaf_master [master BUFx4_ASAP7_75t_R]

set snapshot [layout_snapshot]
set started_cells [llength [$block getInsts]]
remove_fillers
global_route -start_incremental

# Hold register and the hold's NAND beside the sequencer
# The flop stores active itself, as the register of the patched RTL's
# synthesis does, so that the proofs pair the two register for register.
# The kit's falling-edge flop has only QN, so an inverter on each side
# restores the polarities.
set active_inverter [add_cell $inverter_master eco_memory_hold_active $sequencer_x $sequencer_y]
set active_net [add_net eco_memory_hold_active_d]
[$active_inverter findITerm A] connect $active_n
[$active_inverter findITerm Y] connect $active_net

set flop [add_cell $flop_master {u_clocks.u_sequencer.hold$_DFF_N_} $sequencer_x $sequencer_y]
set hold_n [add_net eco_memory_hold_flop_n]
[$flop findITerm CLK] connect $test_clock
[$flop findITerm D] connect $active_net
[$flop findITerm QN] connect $hold_n

set hold_inverter [add_cell $inverter_master eco_memory_hold_flop $sequencer_x $sequencer_y]
set hold [add_net u_clocks.u_sequencer.hold]
[$hold_inverter findITerm A] connect $hold_n
[$hold_inverter findITerm Y] connect $hold

set nand [add_cell $nand_master eco_memory_hold_nand $sequencer_x $sequencer_y]
set memory_hold_n [add_net eco_memory_hold_n]
[$nand findITerm A] connect $test_mode
[$nand findITerm B] connect $hold
[$nand findITerm Y] connect $memory_hold_n

set root_net [add_net eco_memory_hold_n_root]

# Enable gates at the memory pins
# Each gate stands on the pin's side of its memory, in the row of the pin.
set gate_width [$gate_master getWidth]
set die [$block getDieArea]
set groups {}
foreach macro $macros {
    regexp {g_(bank|lane)\\?\[(\d+)\\?\]\.u_\w+\.u_(\w+)\.u_ram} [$macro getName] -> kind index part
    set outline [$macro getBBox]
    foreach pin {ce_in we_in} {
        set iterm [$macro findITerm $pin]
        set enable [$iterm getNet]
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box xMin] - [$outline xMin] < [$outline xMax] - [$pin_box xMax]} {
            set x [expr {[$outline xMin] - $gate_width}]
        } else {
            set x [$outline xMax]
        }
        set name eco_memory_hold_$kind${index}_${part}_[string range $pin 0 1]
        set gate [add_cell $gate_master $name $x $pin_y]
        set gated [add_net ${name}_in]
        $iterm disconnect
        $iterm connect $gated
        [$gate findITerm A] connect $enable
        [$gate findITerm Y] connect $gated
        puts $report "gate $name between [$enable getName] and [$macro getName]/$pin"

        # Leaf group: a quarter of the die's width, above or below its middle
        set column [expr {min(3, 4 * ($x - [$die xMin]) / [$die dx])}]
        set row [expr {$pin_y > ([$die yMin] + [$die yMax]) / 2 ? "top" : "bottom"}]
        dict lappend groups ${row}_$column [list $gate $x $pin_y]
    }
}

# Buffer tree of memory_hold_n
# A leaf buffer stands at the middle of each group's gates, the leaves of
# each half of the die hang on a buffer at their own middle, and the root
# stands between the two. A root beside the sequencer, driving the six
# leaves over about 560 um of wire, gave a 490 ps slew, and with the two
# branches 257 ps at the far one.
proc middle {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set halves {}
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    lassign [middle [lmap member $members {lrange $member 1 2}]] x y
    set half [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? "west" : "east"}]
    dict lappend halves $half [list $group $members $x $y]
}
set branches {}
foreach half [lsort [dict keys $halves]] {
    set leaves [dict get $halves $half]
    lassign [middle [lmap leaf $leaves {lrange $leaf 2 3}]] x y
    lappend branches [list $x $y]
    set branch [add_cell $branch_master eco_memory_hold_buffer_$half $x $y]
    set branch_net [add_net eco_memory_hold_n_$half]
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $branch_net
    foreach leaf $leaves {
        lassign $leaf group members x y
        set leaf_cell [add_cell $leaf_master eco_memory_hold_buffer_$group $x $y]
        set leaf_net [add_net eco_memory_hold_n_$group]
        [$leaf_cell findITerm A] connect $branch_net
        [$leaf_cell findITerm Y] connect $leaf_net
        foreach member $members {
            [[lindex $member 0] findITerm B] connect $leaf_net
        }
        puts $report "leaf buffer eco_memory_hold_buffer_$group on the $half branch drives [llength $members] gates"
    }
}
lassign [middle $branches] x y
set root [add_cell $root_master eco_memory_hold_buffer_root $x $y]
[$root findITerm A] connect $memory_hold_n
[$root findITerm Y] connect $root_net

eco_finish $snapshot $started_cells
