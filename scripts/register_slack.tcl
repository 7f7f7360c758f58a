# Worst setup slack of the paths inside the block, port paths left out
#
# A figure, not a check: the ports have budgets of their own in the
# constraints, so the worst path from a register or SRAM to a register or
# SRAM bounds how much faster the block itself could run. Each mode is read
# in a session of its own, at one corner, on the given parasitics.

source [file join [file dirname [info script]] report_common.tcl]

set mode $::env(SLACK_MODE)
set libraries $::env(SLACK_LIBS)
if {![llength $libraries]} {
    report_refuse "SLACK_LIBS is empty"
}
foreach library $libraries {
    if {![file readable $library]} {
        report_refuse "library $library cannot be read"
    }
    read_liberty $library
}
set block [read_layout]
read_sdc [required_file SLACK_SDC]
read_spef [required_file SLACK_SPEF]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Start and end points inside the block: the clock pins and data pins of
# registers, and the pins of the SRAMs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
foreach name $macros {
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "input"} {
            lappend ends $pin
        }
    }
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        if {[get_property $pin is_clock]} {
            lappend starts $pin
        }
    }
}
if {![llength $starts] || ![llength $ends]} {
    report_refuse "no registers in the layout"
}

set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    report_refuse "mode $mode times no path between registers"
}
set worst [lindex $paths 0]
set slack [get_property $worst slack]
set start [get_full_name [get_property $worst startpoint]]
set end [get_full_name [get_property $worst endpoint]]
report_line [format "register_slack %s: %.1f ps from %s to %s (SPEF %s)" $mode \
    $slack $start $end $::env(SLACK_SPEF)]
