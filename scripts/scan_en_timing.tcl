# Setup and hold of scan_en's transitions in shift, at one corner
#
# scan_en is launched on test_clk within the tester's window and timed
# against the shift group clocks at every pin it reaches: the scan flops'
# SE pins, the group gates' enables, the macros' enables and whatever else
# takes it. Endpoints that take scan_en through a synchronizer or on clk
# are listed with their slack but not judged.

source [file join [file dirname [info script]] report_common.tcl]

set corner $::env(SCAN_EN_CORNER)
set margin $::env(SCAN_EN_MARGIN)
set asynchronous_patterns $::env(SCAN_EN_ASYNCHRONOUS)

set libraries $::env(SCAN_EN_LIBS)
if {![llength $libraries]} {
    report_refuse "SCAN_EN_LIBS is empty"
}
foreach library $libraries {
    if {![file readable $library]} {
        report_refuse "library $library cannot be read"
    }
    read_liberty $library
}
set block [read_layout]
set spef [required_file SCAN_EN_SPEF]
read_spef $spef

# Constraints
# The port delays count from the clock arrival at the registers, so the
# tree is declared built before the constraints are read, and the SPEF is
# read again behind their port loads.
set ::clock_tree_built 1
set SCAN_EN_MIN $::env(SCAN_EN_MIN)
set SCAN_EN_MAX $::env(SCAN_EN_MAX)
set SCAN_EN_REFERENCE $::env(SCAN_EN_REFERENCE)
if {![string is double -strict $SCAN_EN_MIN] || ![string is double -strict $SCAN_EN_MAX]
    || $SCAN_EN_MIN > $SCAN_EN_MAX} {
    report_refuse "the window $SCAN_EN_MIN to $SCAN_EN_MAX ps is no window"
}
set base_constraints [required_file SCAN_EN_BASE_SDC]
if {[catch {read_sdc [required_file SCAN_EN_SDC]} message]} {
    report_refuse "the constraints stopped: $message"
}
set_propagated_clock [all_clocks]
read_spef $spef

set scan_en [get_ports scan_en]
set group_clocks {shift_group_0 shift_group_1 shift_group_2 shift_group_3}
foreach clock $group_clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        report_refuse "the constraints make no clock $clock"
    }
}

proc full_name {object} {
    get_property $object full_name
}

proc clock_name {path} {
    set clock [get_property $path endpoint_clock]
    expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}
}

# Worst path from scan_en for each capture clock: {clock {slack endpoint}}
proc worst_by_clock {pins delay} {
    set worst {}
    if {![llength $pins]} {
        return $worst
    }
    foreach path [find_timing_paths -from $::scan_en -to $pins -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        set clock [clock_name $path]
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slack [full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

proc worst_of {by_clock} {
    set worst {}
    dict for {clock entry} $by_clock {
        if {![llength $worst] || [lindex $entry 0] < [lindex $worst 0]} {
            set worst [concat $entry [list $clock]]
        }
    }
    return $worst
}

proc slack_text {entry} {
    expr {[llength $entry] ? [format %.1f [lindex $entry 0]] : "-"}
}

# Judged slacks, each {slack endpoint check}
set judged_setup {}
set judged_hold {}
proc judge {setup hold label} {
    if {[llength $setup]} {
        lappend ::judged_setup [list [lindex $setup 0] [lindex $setup 1] $label]
    }
    if {[llength $hold]} {
        lappend ::judged_hold [list [lindex $hold 0] [lindex $hold 1] $label]
    }
}

# Endpoints of scan_en, by kind
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_cells [full_name [get_cells [$inst getName]]]
    }
}
set scan_pins {}
set group_gate_pins {}
set logic_gate_pins {}
set macro_pins {}
set other_pins {}
foreach pin [get_fanout -from $scan_en -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    set cell_name [full_name $cell]
    set pin_name [get_property $pin lib_pin_name]
    set is_gate [string match ICG* [get_property $cell ref_name]]
    if {$cell_name in $macro_cells} {
        lappend macro_pins $pin
    } elseif {[string match {u_clocks.g_*.u_gate.u_icg} $cell_name]} {
        lappend group_gate_pins $pin
    } elseif {$is_gate && $pin_name eq "SE"} {
        lappend logic_gate_pins $pin
    } elseif {$pin_name eq "SE"} {
        lappend scan_pins $pin
    } else {
        lappend other_pins $pin
    }
}

set reference "the test_clk pin"
if {$SCAN_EN_REFERENCE eq "registers"} {
    set reference_index [lsearch $scan_en_edge -reference_pin]
    if {$reference_index < 0} {
        report_refuse "the shift ports have no reference pin on test_clk"
    }
    set reference_pin [lindex $scan_en_edge $reference_index+1]
    set reference_arrival [expr {([get_property $reference_pin arrival_min_rise]
        + [get_property $reference_pin arrival_max_rise]) / 2}]
    set reference [format "test_clk at the registers (%s, %.1f ps)" [full_name $reference_pin] $reference_arrival]
}
report_line [format "scan_en_timing %s: scan_en changes %s to %s ps after %s, margin %s ps (SPEF %s)" \
    $corner $SCAN_EN_MIN $SCAN_EN_MAX $reference $margin $spef]

# Group clock arrival at the flops
report_line [format "  %-24s %6s %9s %9s %9s" "clock arrival (ps)" flops earliest latest mean]
foreach clock $group_clocks {
    set count 0
    set earliest {}
    set latest {}
    set sum 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[full_name [get_cells -of_objects $pin]] in $macro_cells} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        incr count
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    if {!$count} {
        report_refuse "$clock reaches no flop"
    }
    set offset [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    report_line [format "  %-24s %6d %9.1f %9.1f %9.1f" $clock $count \
        [expr {$earliest - $offset}] [expr {$latest - $offset}] [expr {$sum / $count - $offset}]]
}
set gate_clock_pins [get_pins {u_clocks.g_*.u_gate.u_icg/CLK}]
set earliest {}
set latest {}
foreach pin $gate_clock_pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
}
report_line [format "  %-24s %6d %9.1f %9.1f" "test_clk at group gates" [llength $gate_clock_pins] $earliest $latest]

report_line [format "  %-56s %9s %9s  %s" "check (slack in ps)" setup hold "worst hold endpoint"]

# (a) Scan flops' SE pins, per group
set scan_setup [worst_by_clock $scan_pins max]
set scan_hold [worst_by_clock $scan_pins min]
foreach clock $group_clocks {
    if {![dict exists $scan_setup $clock] || ![dict exists $scan_hold $clock]} {
        report_refuse "scan_en reaches no timed SE pin in $clock"
    }
    set setup [dict get $scan_setup $clock]
    set hold [dict get $scan_hold $clock]
    judge $setup $hold "SE $clock"
    report_line [format "  %-56s %9s %9s  %s" "SE pins, $clock" [slack_text $setup] [slack_text $hold] [lindex $hold 1]]
}
foreach clock [dict keys $scan_hold] {
    if {$clock ni $group_clocks} {
        report_refuse "scan_en reaches SE pins on $clock"
    }
}

# (b) Group clock gates' enables
set gate_names {}
foreach pin [get_pins {u_clocks.g_*.u_gate.u_icg/ENA}] {
    lappend gate_names [full_name $pin]
}
foreach name [lsort $gate_names] {
    set pin [get_pins $name]
    if {$pin ni $group_gate_pins} {
        report_refuse "scan_en does not reach $name"
    }
    set setup [worst_of [worst_by_clock $pin max]]
    set hold [worst_of [worst_by_clock $pin min]]
    if {![llength $setup] || ![llength $hold]} {
        report_refuse "no timed path from scan_en to $name"
    }
    judge $setup $hold "gate [string map {u_clocks. "" .u_gate.u_icg/ENA ""} $name]"
    report_line [format "  %-56s %9s %9s  %s" $name [slack_text $setup] [slack_text $hold] "on [lindex $hold 2]"]
}

# (c) Macro enables
set enable_pins {}
foreach name $macro_cells {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin lib_pin_name] in {ce_in we_in}} {
            lappend enable_pins $pin
        }
    }
}
set reached {}
foreach pin $enable_pins {
    if {$pin in $macro_pins} {
        lappend reached $pin
    }
}
if {[llength $reached]} {
    set setup [worst_of [worst_by_clock $reached max]]
    set hold [worst_of [worst_by_clock $reached min]]
    judge $setup $hold "macro enables"
    report_line [format "  %-56s %9s %9s  %s" "ce_in/we_in, [llength $reached] reached" \
        [slack_text $setup] [slack_text $hold] [lindex $hold 1]]
} else {
    report_line [format "  %-56s %9s %9s  %s" "ce_in/we_in" - - \
        "scan_en reaches none of the [llength $enable_pins] pins"]
}
set others {}
foreach pin $macro_pins {
    if {$pin ni $enable_pins} {
        lappend others [full_name $pin]
    }
}
if {[llength $others]} {
    report_refuse "scan_en reaches macro pins other than enables: [lrange $others 0 4]"
}
set any_setup [find_timing_paths -to $enable_pins -path_delay max -group_path_count 1]
set any_hold [find_timing_paths -to $enable_pins -path_delay min -group_path_count 1]
set worst_setup {}
foreach path $any_setup {
    set slack [get_property $path slack]
    if {$worst_setup eq "" || $slack < $worst_setup} { set worst_setup $slack }
}
set worst_hold {}
set hold_start ""
foreach path $any_hold {
    set slack [get_property $path slack]
    if {$worst_hold eq "" || $slack < $worst_hold} {
        set worst_hold $slack
        set hold_start [full_name [get_property $path startpoint]]
    }
}
report_line [format "  %-56s %9s %9s  %s" "ce_in/we_in from any start" \
    [expr {$worst_setup eq "" ? "-" : [format %.1f $worst_setup]}] \
    [expr {$worst_hold eq "" ? "-" : [format %.1f $worst_hold]}] "listed, from $hold_start"]

# (d) Logic clock gates' SE pins, per group
set logic_setup [worst_by_clock $logic_gate_pins max]
set logic_hold [worst_by_clock $logic_gate_pins min]
foreach clock [lsort [dict keys $logic_hold]] {
    set setup [expr {[dict exists $logic_setup $clock] ? [dict get $logic_setup $clock] : {}}]
    set hold [dict get $logic_hold $clock]
    judge $setup $hold "gate SE $clock"
    report_line [format "  %-56s %9s %9s  %s" "logic gates' SE, $clock" [slack_text $setup] [slack_text $hold] [lindex $hold 1]]
}

# (d) Every other endpoint
set judged_other_pins {}
set register_cells [lmap cell [all_registers -cells] { full_name $cell }]
foreach pin [lsort [lmap pin $other_pins { full_name $pin }]] {
    set setup [worst_of [worst_by_clock [get_pins $pin] max]]
    set hold [worst_of [worst_by_clock [get_pins $pin] min]]
    set cell [get_cells -of_objects [get_pins $pin]]
    set cell_name [full_name $cell]
    set listed 0
    foreach pattern $asynchronous_patterns {
        if {[string match $pattern $cell_name]} {
            set listed 1
        }
    }
    set clock "no clock"
    if {[llength $hold]} {
        set clock [lindex $hold 2]
    } elseif {[llength $setup]} {
        set clock [lindex $setup 2]
    }
    if {$listed} {
        set note "listed, $clock"
    } elseif {![llength $setup] && ![llength $hold] && $cell_name ni $register_cells
              && ![string match ICG* [get_property $cell ref_name]]} {
        set note "no check, the path ends at a held input"
    } else {
        if {![llength $setup] && ![llength $hold]} {
            report_refuse "no timed path from scan_en to $pin"
        }
        judge $setup $hold $pin
        lappend judged_other_pins [get_pins $pin]
        set note "on $clock"
    }
    report_line [format "  %-56s %9s %9s  %s" $pin [slack_text $setup] [slack_text $hold] $note]
}

# Worst judged paths
set worst_setup [lindex [lsort -real -index 0 $judged_setup] 0]
set worst_hold [lindex [lsort -real -index 0 $judged_hold] 0]
if {![llength $worst_setup] || ![llength $worst_hold]} {
    report_refuse "no judged path"
}
foreach {entry delay} [list $worst_setup max $worst_hold min] {
    with_output_to_variable text {
        report_checks -from $scan_en -to [get_pins [lindex $entry 1]] -path_delay $delay -format full_clock_expanded
    }
    foreach line [split [string trimright $text] "\n"] {
        report_line "    $line"
    }
}

# By transition
# A rise opens shift and a fall ends it. Only the sequencer takes an edge
# near the rise, since every gate stays shut for nine edges after it.
set judged_pins [concat $scan_pins $group_gate_pins $logic_gate_pins $reached $judged_other_pins]
foreach {direction label} {-rise_from "rise (shift entry)" -fall_from "fall (shift exit)"} {
    set row {}
    foreach delay {max min} {
        set least {}
        foreach path [find_timing_paths $direction $scan_en -to $judged_pins -path_delay $delay -group_path_count 1] {
            set slack [get_property $path slack]
            if {![llength $least] || $slack < [lindex $least 0]} {
                set least [list $slack [full_name [get_property $path endpoint]]]
            }
        }
        lappend row $least
    }
    report_line [format "  %-56s %9s %9s  %s" "scan_en $label" [slack_text [lindex $row 0]] \
        [slack_text [lindex $row 1]] [lindex $row 1 1]]
}

# Window at this corner
# Setup slack falls and hold slack rises one for one with the input delay,
# since the delay moves the edge without changing its slew.
set setup_slack [lindex $worst_setup 0]
set hold_slack [lindex $worst_hold 0]
set window_min [expr {$SCAN_EN_MIN + $margin - $hold_slack}]
set window_max [expr {$SCAN_EN_MAX + $setup_slack - $margin}]
report_line [format "  window with %s ps margin at %s: %.0f to %.0f ps" $margin $corner $window_min $window_max]

set passed [expr {$setup_slack >= $margin && $hold_slack >= $margin}]
report_verdict $passed [format "%s worst setup %.1f ps (%s), hold %.1f ps (%s), margin %s ps" $corner \
    $setup_slack [lindex $worst_setup 2] $hold_slack [lindex $worst_hold 2] $margin]
