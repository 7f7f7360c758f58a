# Clock skew of the functional tree over every register and macro clock pin

source [file join [file dirname [info script]] report_common.tcl]

set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT)
set tree_clocks $::env(SKEW_CLOCKS)
set macro_offset $::env(SKEW_MACRO_OFFSET)
set offender_count $::env(SKEW_OFFENDERS)

# Libraries of one corner
# Each corner gets its own session, because with several corners loaded a
# generated clock takes the slow corner's latency up to its gate.
set libraries $::env(SKEW_LIBS)
if {![llength $libraries]} {
    report_refuse "SKEW_LIBS is empty"
}
foreach library $libraries {
    if {![file readable $library]} {
        report_refuse "library $library cannot be read"
    }
    read_liberty $library
}

set block [read_layout]
read_sdc [required_file SKEW_SDC]

# Parasitics
set spef [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
if {$spef ne ""} {
    read_spef [required_file SKEW_SPEF]
    set source "read from $spef"
} else {
    set rules [required_file SKEW_RCX_RULES]
    extract_parasitics -ext_model_file $rules
    # The timer sees the extraction once it is written and read back
    set spef_file [file tempfile spef_path extracted.spef]
    close $spef_file
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
    set source "extracted with $rules"
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

report_line "mode $mode, $corner corner, parasitics $source"

# Latency at each sink
# A sink's latency is the midpoint of its early and late arrival at the
# edge that triggers it, so the derates of the constraints cancel. Macro
# clock pins are planned at an offset from the registers, which is taken
# off before the spread is judged.
set edges {}
foreach clock_name $tree_clocks {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        report_refuse "mode $mode has no clock $clock_name"
    }
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            dict set edges [get_full_name $pin] $edge
        }
    }
}

# A pin below a generated clock is reached by its master too, so each sink
# takes the last clock of the list that arrives there.
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
# The root switch's and the capture controller's flops sit on the raw clock
# and exchange data with no register of the tree, so they are listed apart.
# The flops that drive the root gates' enables are registers of the tree
# that the flow hangs early, so each one's offset is given, and the spread
# is judged with them and given without them too.
set root_patterns [expr {[info exists ::env(SKEW_ROOT_FLOPS)] ? $::env(SKEW_ROOT_FLOPS) : ""}]
set enable_patterns [expr {[info exists ::env(SKEW_ENABLE_FLOPS)] ? $::env(SKEW_ENABLE_FLOPS) : ""}]
set root_sinks {}
set enable_sinks {}
set sinks {}
dict for {name edge} $edges {
    set pin [get_pins $name]
    set inst [$pin instance]
    if {[get_property $inst is_clock_gate]} continue
    set root_flop 0
    foreach pattern $root_patterns {
        if {[string match $pattern [get_full_name $inst]]} {
            set root_flop 1
        }
    }
    set enable_flop 0
    foreach pattern $enable_patterns {
        if {[string match $pattern [get_full_name $inst]]} {
            set enable_flop 1
        }
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set marker [expr {$edge eq "rise" ? "^" : "v"}]
    set found ""
    foreach clock_name $tree_clocks {
        set at [string first "($clock_name $marker) " $text]
        if {$at >= 0} {
            set found $clock_name
            set line [lindex [split [string range $text $at end] "\n"] 0]
        }
    }
    if {$found eq ""} {
        report_refuse "no arrival of [join $tree_clocks { or }] at $name"
    }
    if {![regexp {[rf] (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
        report_refuse "arrival at $name not understood: $line"
    }
    lassign [[get_clocks $found] waveform] rise_time fall_time
    set edge_time [sta::time_sta_ui [expr {$edge eq "rise" ? $rise_time : $fall_time}]]
    set latency [expr {($early + $late) / 2.0 - $edge_time}]
    set is_macro [expr {[get_property $inst ref_name] in $macro_masters}]
    set judged [expr {$is_macro ? $latency - $macro_offset : $latency}]
    if {$root_flop} {
        lappend root_sinks [list $name $found $latency]
        continue
    }
    if {$enable_flop} {
        lappend enable_sinks [list $name $found 0 $latency $latency]
        continue
    }
    lappend sinks [list $name $found $is_macro $latency $judged]
}
if {[llength $sinks] < 2} {
    report_refuse "fewer than two sinks on [join $tree_clocks {, }]"
}

proc spread {records index} {
    set values [lmap record $records {lindex $record $index}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Spread by clock and kind of sink
report_line ""
report_line [format "%-10s %-10s %7s %10s %10s %10s" clock sinks count "early ps" "late ps" "spread ps"]
foreach clock_name $tree_clocks {
    foreach kind {registers macros} is_macro {0 1} {
        set group [lsearch -all -inline -index 2 [lsearch -all -inline -index 1 $sinks $clock_name] $is_macro]
        if {![llength $group]} continue
        lassign [spread $group 3] low high
        report_line [format "%-10s %-10s %7d %10.1f %10.1f %10.1f" $clock_name $kind [llength $group] $low $high [expr {$high - $low}]]
    }
}
set registers [lsearch -all -inline -index 2 $sinks 0]
set macros [lsearch -all -inline -index 2 $sinks 1]
lassign [spread $sinks 3] raw_low raw_high
lassign [spread $registers 3] register_low register_high
report_line ""
report_line [format "registers only, the enable flops apart: %.1f ps" [expr {$register_high - $register_low}]]
report_line [format "registers and macros as placed: %.1f ps" [expr {$raw_high - $raw_low}]]
foreach macro [lsort -real -index 3 $macros] {
    lassign $macro name clock_name is_macro latency
    report_line [format "  macro %-44s %8.1f ps, %+6.1f from the register midpoint" $name $latency \
        [expr {$latency - ($register_low + $register_high) / 2.0}]]
}

if {[llength $root_sinks]} {
    set latencies [lmap sink $root_sinks {lindex $sink 2}]
    report_line [format "flops on the raw clock, left out: %d, at %.1f to %.1f ps" [llength $root_sinks] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# Enable flops of the root gates, hung early
# Their offset is taken from the midpoint of the other registers.
set register_middle [expr {($register_low + $register_high) / 2.0}]
if {[llength $enable_patterns] && ![llength $enable_sinks]} {
    report_refuse "no sink matches the enable flops [join $enable_patterns {, }]"
}
foreach sink [lsort -real -index 3 $enable_sinks] {
    lassign $sink name clock_name is_macro latency
    report_line [format "  enable flop %-38s %8.1f ps, %+6.1f from the register midpoint" $name $latency \
        [expr {$latency - $register_middle}]]
}
if {[llength $enable_sinks]} {
    lassign [spread $sinks 4] apart_low apart_high
    report_line [format "skew without the enable flops: %.1f ps over %d sinks" [expr {$apart_high - $apart_low}] [llength $sinks]]
}

# Judged spread and its worst pair, the enable flops counted
set sinks [concat $sinks $enable_sinks]
set ordered [lsort -real -index 4 $sinks]
set earliest [lindex $ordered 0]
set latest [lindex $ordered end]
set skew [expr {[lindex $latest 4] - [lindex $earliest 4]}]
report_line ""
report_line "skew: latest minus earliest latency over every sink of the tree ([join $tree_clocks {, }]),"
report_line "whether or not the two exchange data, with macro clock pins counted at their planned offset of $macro_offset ps"
report_line [format "worst pair: %s at %.1f ps and %s at %.1f ps" [lindex $latest 0] [lindex $latest 4] [lindex $earliest 0] [lindex $earliest 4]]

# Sinks farthest from the middle of the spread
set middle [expr {([lindex $latest 4] + [lindex $earliest 4]) / 2.0}]
set offenders [lsort -real -decreasing -index 0 [lmap sink $sinks {list [expr {abs([lindex $sink 4] - $middle)}] {*}$sink}]]
report_line ""
report_line "top offenders, farthest from the middle ([format %.1f $middle] ps):"
foreach offender [lrange $offenders 0 [expr {$offender_count - 1}]] {
    lassign $offender distance name clock_name is_macro latency judged
    report_line [format "  %-52s %-8s %8.1f ps%s" $name $clock_name $judged [expr {$is_macro ? [format " (macro, %.1f ps as placed)" $latency] : ""}]]
}
report_line ""
report_verdict [expr {$skew <= $limit}] [format "%s %s: %.1f ps over %d sinks (limit %s ps)" $mode $corner $skew [llength $sinks] $limit]
