# Register clock arrivals of a saved stage, for judging a tree before routing
#
# A figure, not a check. The latency of a register clock pin is taken as the
# skew report takes it, midway between its early and late arrival at a
# clock edge, at one corner and in one mode, and the flops that drive
# the root gates' enables are left out as there. The wires are the
# placement's estimate (after the tree), the global route's (after global
# routing, from its guides) or an extraction's SPEF. Prints the spread and
# its percentiles, so that the tail of a few late branches shows apart from
# the bulk.

source [file join [file dirname [info script]] report_common.tcl]

set libraries $::env(ARRIVALS_LIBS)
if {![llength $libraries]} {
    report_refuse "ARRIVALS_LIBS is empty"
}
foreach library $libraries {
    if {![file readable $library]} {
        report_refuse "library $library cannot be read"
    }
    read_liberty $library
}
set block [read_layout]
read_sdc [required_file ARRIVALS_SDC]
source [required_file ARRIVALS_RC_TCL]
set parasitics $::env(ARRIVALS_PARASITICS)
switch -- $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        read_guides [required_file ARRIVALS_GUIDES]
        estimate_parasitics -global_routing
    }
    spef {
        read_spef [required_file ARRIVALS_SPEF]
    }
    default {
        report_refuse "ARRIVALS_PARASITICS is $parasitics, not placement, global_route or spef"
    }
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Sinks of both tree clocks at the edge that triggers them; a pin below the
# generated clock is reached by its master too, so it takes the last clock
# of the list that arrives there, as in the skew report
set tree_clocks {clk cfg_clk}
set edges {}
foreach clock_name $tree_clocks {
    set clock [get_clocks -quiet $clock_name]
    if {$clock eq ""} {
        report_refuse "the functional mode has no clock $clock_name"
    }
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            dict set edges [get_full_name $pin] $edge
        }
    }
}
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
set root_patterns $::env(ARRIVALS_ROOT_FLOPS)
set latencies {}
dict for {name edge} $edges {
    set pin [get_pins $name]
    set inst [$pin instance]
    if {[get_property $inst is_clock_gate]} continue
    if {[get_property $inst ref_name] in $macro_masters} continue
    set root_flop 0
    foreach pattern $root_patterns {
        if {[string match $pattern [get_full_name $inst]]} {
            set root_flop 1
        }
    }
    if {$root_flop} continue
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
        report_refuse "no arrival of clk or cfg_clk at $name"
    }
    if {![regexp {[rf] (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
        report_refuse "arrival at $name not understood: $line"
    }
    lassign [[get_clocks $found] waveform] rise_time fall_time
    set edge_time [sta::time_sta_ui [expr {$edge eq "rise" ? $rise_time : $fall_time}]]
    lappend latencies [expr {($early + $late) / 2.0 - $edge_time}]
}
set count [llength $latencies]
if {$count < 2} {
    report_refuse "fewer than two register clock pins on clk and cfg_clk"
}
set sorted [lsort -real $latencies]
proc share {sorted fraction} {
    lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}
set sum 0.0
foreach value $sorted {
    set sum [expr {$sum + $value}]
}
set low [lindex $sorted 0]
set high [lindex $sorted end]
report_line [format "clock_arrivals %s, %s wires: %d registers, %.1f to %.1f ps (%.1f), 0.5%% and 99.5%% at %.1f and %.1f ps, mean %.1f ps" \
    $::env(ARRIVALS_LABEL) $parasitics $count $low $high [expr {$high - $low}] \
    [share $sorted 0.005] [share $sorted 0.995] [expr {$sum / $count}]]
