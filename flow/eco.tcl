# ECO on the routed design: time it on extracted wires, mend hold, then setup and slew in each mode, route again

source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

set report [open $::env(REPORTS_DIR)/eco.txt w]

# New and changed nets are estimated from global routing during repair
if {[catch {estimate_parasitics -global_routing} message]} {
    puts $report "no global routing to estimate from ($message), estimated from placement"
    estimate_parasitics -placement
}
extract_or_estimate $report
set before [report_figures $report before]

# Root flop inverters
# The root switch's falling-edge flops hang on a buffer at the clock port,
# outside the tree, through the inverter that synthesis gave them. An INVx1
# there gave them a 77 ps clock edge at the typical corner in run 011,
# against sign-off's 60 ps, so it is sized up.
set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster $::env(ROOT_CLOCK_INVERTER)]
set resized {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set root_flop 0
    foreach pattern $::env(ROOT_CLOCK_FLOPS) {
        if {[string match $pattern $name]} {
            set root_flop 1
        }
    }
    if {!$root_flop} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match INV* [[$driver getMaster] getName]] && [$driver getMaster] ne $inverter} {
            dict set resized [$driver getName] $driver
        }
    }
}
if {[dict size $resized]} {
    set snapshot [layout_snapshot]
    global_route -start_incremental
    dict for {name driver} $resized {
        $driver swapMaster $inverter
        puts $report "root flop inverter $name sized to $::env(ROOT_CLOCK_INVERTER)"
    }
    legalize_changed $snapshot
    reroute_touched $snapshot $::env(REPORTS_DIR)/eco_root_route_drc.rpt
    extract_or_estimate $report
} else {
    empty_report $::env(REPORTS_DIR)/eco_root_route_drc.rpt
}
set before [report_figures $report root_inverters]

# Round 1: hold, with the flow's constraints
# Hold misses, and paths within the repair margin, get buffers at their
# loads, since sign-off times each mode alone and finds a few ps less at the
# fast corner.
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_misses [expr {min([dict get $before hold_slow], [dict get $before hold_fast]) < $hold_margin}]
set rerouted 0
if {$hold_misses} {
    report_worst_paths $report min 20
    set snapshot [layout_snapshot]
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    legalize_changed $snapshot
    incr rerouted [reroute_touched $snapshot $::env(REPORTS_DIR)/eco_route_drc.rpt]
    extract_or_estimate $report
    report_figures $report hold_round
} else {
    puts $report "nothing to mend for hold"
    empty_report $::env(REPORTS_DIR)/eco_route_drc.rpt
}

# Round 2: setup and slew in each sign-off mode that the core clock times
# The flow's constraints leave the mode pins free, so they show setup paths
# that no mode has. Each mode holds them, so the last setup and slew misses
# are mended against the modes one after another, the functional mode last,
# and routed once a pass. Shift runs on the slow test clock and needs none.
# A pass that leaves a miss after routing is followed by another.
proc setup_pass {report pass margin} {
    set snapshot [layout_snapshot]
    set repaired 0
    foreach sdc $::env(ECO_SETUP_SDCS) {
        set mode [mode_name $sdc]
        read_mode $sdc
        set figures [report_figures $report pass${pass}_$mode]
        if {[dict get $figures setup_slow] >= $margin && [sta::max_slew_violation_count] == 0} {
            puts $report "pass $pass: nothing to mend for setup and slew in $mode"
            continue
        }
        report_worst_paths $report max 30
        if {!$repaired} {
            global_route -start_incremental
            set repaired 1
        }
        repair_design
        repair_timing -setup -setup_margin $margin
        report_figures $report pass${pass}_${mode}_repaired
    }
    if {!$repaired} {
        return 0
    }
    legalize_changed $snapshot
    set drc_report $::env(REPORTS_DIR)/eco_setup_route_drc.rpt
    set rerouted [reroute_touched $snapshot $drc_report]
    extract_or_estimate $report
    return $rerouted
}

# Whether every mode meets setup and slew on the extracted routing
proc modes_met {report label} {
    set met 1
    foreach sdc $::env(ECO_SETUP_SDCS) {
        read_mode $sdc
        set figures [report_figures $report ${label}_[mode_name $sdc]]
        if {[dict get $figures setup_slow] < 0 || [sta::max_slew_violation_count] > 0} {
            set met 0
        }
    }
    return $met
}

set ::clock_tree_built 1
empty_report $::env(REPORTS_DIR)/eco_setup_route_drc.rpt
for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES)} {incr pass} {
    set count [setup_pass $report $pass $::env(ECO_SETUP_MARGIN)]
    puts $report "pass $pass rerouted_nets $count"
    incr rerouted $count
    if {$count == 0 || [modes_met $report after_pass$pass]} {
        break
    }
}

# Late enables of synthesized gates, in the functional mode, which the setup
# passes read last
set count [delay_late_gates $report $::env(ECO_SETUP_MARGIN) $hold_margin]
puts $report "late gate buffers $count"
if {$count} {
    modes_met $report after_late_gates
}

# Clock skew at the leaves, then setup once more where the balance left a
# miss, with the functional constraints read last
set count [balance_clock_sinks $report]
puts $report "skew rerouted_nets $count"
incr rerouted $count
if {$count && ![modes_met $report after_skew]} {
    set count [setup_pass $report skew $::env(ECO_SETUP_MARGIN)]
    puts $report "pass skew rerouted_nets $count"
    incr rerouted $count
}

# Round 3: hold in each sign-off mode on the core clock
# The modes time some paths apart, so each mode's misses get buffers at
# their loads, routed once. Shift follows in a session of its own, since
# a mode's constraints are read over the last ones, and shift's clocks and
# case analysis are not undone by the others'.
set count [hold_pass $report $hold_margin $::env(ECO_SETUP_SDCS) $::env(REPORTS_DIR)/eco_mode_hold_route_drc.rpt]
puts $report "mode hold rerouted_nets $count"
incr rerouted $count

# Figures after routing, in each mode on the core clock, the functional one
# last, which the routed check reads as the stage's result
modes_met $report after
report_figures $report after

puts $report "rerouted_nets $rerouted"
close $report
