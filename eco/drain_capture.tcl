# Drain on a falling enable, capture start on clk and the enable flops' clock, as an ECO on release 1.2's routed layout

source [file join [file dirname [info script]] eco_edit.tcl]
eco_start drain_capture
set report $::report
set block $::block

# The start is release 1.2's final DEF, which the make stage checks by its
# hash, so the synthesized cells and nets of the change are named here. Each
# is checked for its master and its connections before anything moves.
proc cell {name pattern} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        stop "no cell $name"
    }
    if {![string match $pattern [[$inst getMaster] getName]]} {
        stop "cell $name is a [[$inst getMaster] getName], not $pattern"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "pin [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc expect_net {inst pin name} {
    set net [pin_net $inst $pin]
    if {[$net getName] ne $name} {
        stop "pin [$inst getName]/$pin is on [$net getName], not $name"
    }
    return $net
}

proc driver_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    stop "net [$net getName] has no driver"
}

# The mode select cells are kept from repair, so they are freed for the
# move and kept again after it.
set moved_nets {}
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set ::moved_nets [$old getName] $old
    dict set ::moved_nets [$net getName] $net
    puts $::report "moved [$inst getName]/$pin from [$old getName] to [$net getName]"
}

proc center {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# Cells of the change
set and_master [master AND2x2_ASAP7_75t_R]
set ao_master [master AO33x2_ASAP7_75t_R]
set or_master [master OR2x2_ASAP7_75t_R]
set inverter_master [master INVx1_ASAP7_75t_R]
set falling_flop_master [master DFFLQNx1_ASAP7_75t_R]
set rising_flop_master [master DFFHQNx1_ASAP7_75t_R]
set ao_small_master [master AO21x1_ASAP7_75t_R]
set strong_inverter_master [master INVx2_ASAP7_75t_R]
set buffer_master [master BUFx4_ASAP7_75t_R]

set snapshot [layout_snapshot]
set started_cells [llength [$block getInsts]]
remove_fillers
global_route -start_incremental

# Engine control
# The state register toggles state[0] on _071175_, the OR of the moves
# out of STOPPED and DRAINING (_071109_) and of RUNNING to DRAINING or the
# sweep's end (_064146_). At the sweep's end with the enable clear, state
# goes to DRAINING, so state[0] holds there: the OR's second input becomes
# RUNNING with the enable clear, or the sweep's end with the enable set.
set state_low [cell {u_config.u_engine.state[0]$_SDFFE_PP0P_} SDFH*]
set state_high [cell {u_config.u_engine.state[1]$_SDFFE_PP0P_} SDFH*]
set enable_flop [cell {u_config.enable$_SDFFE_PP0P_} SDFH*]
set state_low_next [cell _128150_ AO33*]
expect_net $state_low_next Y [[pin_net $state_low D] getName]
set toggle [cell _128148_ OR2*]
expect_net $state_low_next B2 [[pin_net $toggle Y] getName]
set moves [cell _121280_ AO32*]
expect_net $toggle B [[pin_net $moves Y] getName]
set enable_positive [$block findNet net4223]
set enable_inverter [driver_cell $enable_positive]
if {![string match INV* [[$enable_inverter getMaster] getName]] \
        || [[pin_net $enable_inverter A] getName] ne [[pin_net $enable_flop QN] getName]} {
    stop "net4223 is not the enable register's value"
}

set sweep_end [add_cell $ao_master eco_drain_capture_sweep_end {*}[$moves getLocation]]
set sweep_end_net [add_net eco_drain_capture_sweep_end_y]
foreach pin {A1 A2 A3 B1 B2} {
    [$sweep_end findITerm $pin] connect [pin_net $moves $pin]
}
[$sweep_end findITerm B3] connect $enable_positive
[$sweep_end findITerm Y] connect $sweep_end_net
move_pin $toggle B $sweep_end_net

# End of the drain
# _108906_ gives the moves out of STOPPED (with the enable set) and out of
# DRAINING, and _128082_ joins it with idle. A copy with the loader's
# registered ready low in its DRAINING term takes its place there, so that
# DRAINING ends only in a cycle in which no header can be taken. The start
# from STOPPED, the shadow load and STATUS.busy keep their terms.
set ready_flop [cell {u_loader.take_ready$_SDFF_PP0_} SDFH*]
set ready_low [pin_net $ready_flop QN]
set moves_out [cell _108906_ AO32*]
set transition [cell _128082_ AND3*]
expect_net $transition B [[pin_net $moves_out Y] getName]
set state_low_n [pin_net $state_low QN]
if {[[pin_net $moves_out A1] getName] ne [$state_low_n getName] || [[pin_net $moves_out A3] getName] ne [$enable_positive getName]} {
    stop "_108906_ is not STOPPED with the enable set"
}

# The loader sits in the west strip, about 160 um from the engine control,
# so the ready takes two buffers on its way.
lassign [$ready_flop getLocation] ready_x ready_y
lassign [$transition getLocation] transition_x transition_y
set ready_net $ready_low
foreach step {0 1} {
    set x [expr {$ready_x + ($transition_x - $ready_x) * $step / 2}]
    set y [expr {$ready_y + ($transition_y - $ready_y) * $step / 2}]
    set buffer [add_cell $buffer_master eco_drain_capture_ready_$step $x $y]
    set buffered [add_net eco_drain_capture_ready_${step}_y]
    [$buffer findITerm A] connect $ready_net
    [$buffer findITerm Y] connect $buffered
    set ready_net $buffered
}

set drain_end [add_cell $ao_master eco_drain_capture_drain_end {*}[$moves_out getLocation]]
set drain_end_net [add_net eco_drain_capture_drain_end_y]
foreach pin {A1 A2 A3 B1 B2} {
    [$drain_end findITerm $pin] connect [pin_net $moves_out $pin]
}
[$drain_end findITerm B3] connect $ready_net
[$drain_end findITerm Y] connect $drain_end_net
move_pin $transition B $drain_end_net
puts $report "engine control: sweep end on [$sweep_end_net getName], drain end on [$drain_end_net getName]"

# Capture start
# Two flops beside the root switch bring test_mode onto clk, the first on
# the falling edge and the second on the next rising edge. The second takes
# the raw pin's place at the capture controller and, through an AO21 with
# the end of the window and the root switch's test_active, at the twelve
# select pins. The root switch's clk-side gate is held shut between the two
# stages and from the end of a window until the first stage falls.
set select_pins {}
foreach group {0 1 2 3} {
    foreach {name pin} {u_test_mode_n A u_shared_select A1 u_lane_select A1} {
        set inst [cell "u_clocks.g_select\[$group\].u_select.$name" *]
        lappend select_pins [list $inst $pin]
    }
}
lassign [center [lmap entry $select_pins {lindex $entry 0}]] select_x select_y

# The capture controller's flops are on the raw clock beside the root
# switch's clk-side gate, and the two stages join them there.
set clk_gate [cell u_clocks.u_root_mux.u_clk_gate.u_icg ICG*]
set clk_gate_enable [pin_net $clk_gate ENA]
set capture_low [cell {u_clocks.u_capture.state[0]$_DFFE_PP_} DFFHQN*]
set capture_high [cell {u_clocks.u_capture.state[1]$_DFFE_PP_} DFFHQN*]
set raw_clock [pin_net $capture_high CLK]
if {[[pin_net $capture_low CLK] getName] ne [$raw_clock getName]} {
    stop "the capture controller's state flops are on two clock nets"
}
lassign [$clk_gate getLocation] stage_x stage_y

# The test_mode tap is the net of its buffer tree with a load nearest the stages
set test_mode_port [$block findBTerm test_mode]
if {$test_mode_port eq "NULL"} {
    stop "no port test_mode"
}
set test_mode_nets {}
set test_mode ""
set nearest 1e12
set nets [list [$test_mode_port getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend test_mode_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gap [distance $inst $stage_x $stage_y]
        if {$gap < $nearest} {
            set nearest $gap
            set test_mode $net
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [output_net $inst]
        }
    }
}
foreach entry $select_pins {
    lassign $entry inst pin
    if {[[pin_net $inst $pin] getName] ni $test_mode_nets} {
        stop "[$inst getName]/$pin is not on test_mode"
    }
}
set return_to_wait [cell _108218_ OR3*]
set test_mode_low [pin_net $return_to_wait B]
set test_mode_inverter [driver_cell $test_mode_low]
if {![string match INV* [[$test_mode_inverter getMaster] getName]] \
        || [[pin_net $test_mode_inverter A] getName] ni $test_mode_nets} {
    stop "_108218_/B is not test_mode's inverse"
}
set test_active [pin_net [cell u_clocks.u_root_mux.u_test_gate.u_icg ICG*] ENA]
puts $report "stages on [$raw_clock getName] at [microns $stage_x] [microns $stage_y], selects around [microns $select_x] [microns $select_y], test_mode tap [$test_mode getName], test_active [$test_active getName], clk-side enable [$clk_gate_enable getName]"

# Each flop stores what the register of the patched RTL's synthesis
# stores, so that the proofs pair the two register for register. The
# kit's flops have only QN, so inverters restore the polarities.
set fall [add_cell $falling_flop_master {u_clocks.u_root_mux.test_mode_sync_fall$_DFF_N_} $stage_x $stage_y]
set fall_low [add_net eco_drain_capture_fall_n]
[$fall findITerm CLK] connect $raw_clock
[$fall findITerm D] connect $test_mode
[$fall findITerm QN] connect $fall_low

set fall_inverter [add_cell $inverter_master eco_drain_capture_fall $stage_x $stage_y]
set fall_high [add_net eco_drain_capture_fall_y]
[$fall_inverter findITerm A] connect $fall_low
[$fall_inverter findITerm Y] connect $fall_high

set rise [add_cell $rising_flop_master {u_clocks.u_root_mux.test_mode_sync_rise$_DFF_P_} $stage_x $stage_y]
set rise_low [add_net eco_drain_capture_rise_n]
[$rise findITerm CLK] connect $raw_clock
[$rise findITerm D] connect $fall_high
[$rise findITerm QN] connect $rise_low

set rise_inverter [add_cell $strong_inverter_master eco_drain_capture_rise $stage_x $stage_y]
set test_mode_root [add_net u_clocks.test_mode_root]
[$rise_inverter findITerm A] connect $rise_low
[$rise_inverter findITerm Y] connect $test_mode_root

# End of the window: state DONE (2) of the capture controller
set done_inverter [add_cell $inverter_master eco_drain_capture_state_low $stage_x $stage_y]
set capture_state_low [add_net eco_drain_capture_state_low_y]
[$done_inverter findITerm A] connect [pin_net $capture_low QN]
[$done_inverter findITerm Y] connect $capture_state_low
set not_done [add_cell $or_master eco_drain_capture_not_done $stage_x $stage_y]
set not_done_net [add_net eco_drain_capture_not_done_y]
[$not_done findITerm A] connect [pin_net $capture_high QN]
[$not_done findITerm B] connect $capture_state_low
[$not_done findITerm Y] connect $not_done_net

# Clk-side gate of the root switch
set keep [add_cell $ao_small_master eco_drain_capture_keep $stage_x $stage_y]
set keep_net [add_net eco_drain_capture_keep_y]
[$keep findITerm A1] connect $test_mode_root
[$keep findITerm A2] connect $not_done_net
[$keep findITerm B] connect $fall_low
[$keep findITerm Y] connect $keep_net
set clk_enable [add_cell $and_master eco_drain_capture_clk_enable $stage_x $stage_y]
set clk_enable_net [add_net eco_drain_capture_clk_enable_y]
[$clk_enable findITerm A] connect $clk_gate_enable
[$clk_enable findITerm B] connect $keep_net
[$clk_enable findITerm Y] connect $clk_enable_net
move_pin $clk_gate ENA $clk_enable_net

# Gate selects and the capture controller's return to WAIT
set select [add_cell $ao_small_master u_clocks.u_gate_test_mode $select_x $select_y]
set gate_test_mode [add_net u_clocks.gate_test_mode]
[$select findITerm A1] connect $test_mode_root
[$select findITerm A2] connect $not_done_net
[$select findITerm B] connect $test_active
[$select findITerm Y] connect $gate_test_mode
foreach entry $select_pins {
    move_pin {*}$entry $gate_test_mode
}
move_pin $return_to_wait B $rise_low

# Enable flops of the root gates
# They leave the early branch that the flow gave them for the leaf of their
# own tree nearest to them, so that they arrive with the registers and the
# functional skew counts them. Their enable paths to the root gates keep
# about 20 ps at the slow corner.
set enable_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_clocks.lane_func_enable*} [$inst getName]] || [string match {u_clocks.awake$*} [$inst getName]]} {
        lappend enable_flops $inst
    }
}
if {[llength $enable_flops] != 3} {
    stop "[llength $enable_flops] enable flops found, 3 expected"
}
lassign [center $enable_flops] enable_x enable_y
set enable_leaf ""
set nearest 1e12
set control_gate [cell {u_clocks.g_control[3].u_gate.u_icg} ICG*]
set nets [list [pin_net $control_gate GCLK]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [driver_cell $net]
    if {[string match clknet_leaf_* [$net getName]]} {
        set gap [distance $driver $enable_x $enable_y]
        if {$gap < $nearest} {
            set nearest $gap
            set enable_leaf $net
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [output_net $inst]
        }
    }
}
if {$enable_leaf eq ""} {
    stop "no leaf net below the control gate"
}
foreach inst $enable_flops {
    move_pin $inst CLK $enable_leaf
}
puts $report [format "enable flops on %s, its buffer %.1f um from them" [$enable_leaf getName] [microns $nearest]]

eco_finish $snapshot $started_cells [dict values $moved_nets] \
    [get_cells {u_clocks.u_root_mux.test_mode_sync_* u_clocks.u_capture.state* u_clocks.lane_func_enable* u_clocks.awake*}]
