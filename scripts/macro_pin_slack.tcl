# Worst setup and hold slack at the macros' input pins, in one mode at one corner
#
# Each kind of pin is given over all macros, and the enables also macro by
# macro, since a change in front of ce_in and we_in moves those alone.

source [file join [file dirname [info script]] report_common.tcl]

set mode $::env(MACRO_SLACK_MODE)
set corner $::env(MACRO_SLACK_CORNER)
set margin $::env(MACRO_SLACK_MARGIN)

set libraries $::env(MACRO_SLACK_LIBS)
if {![llength $libraries]} {
    report_refuse "MACRO_SLACK_LIBS is empty"
}
foreach library $libraries {
    if {![file readable $library]} {
        report_refuse "library $library cannot be read"
    }
    read_liberty $library
}
set block [read_layout]
set spef [required_file MACRO_SLACK_SPEF]
read_spef $spef

# Constraints
# The port delays count from the clock arrival at the registers, so the
# tree is declared built before the constraints are read, and the SPEF is
# read again behind their port loads.
set ::clock_tree_built 1
if {[catch {read_sdc [required_file MACRO_SLACK_SDC]} message]} {
    report_refuse "the constraints stopped: $message"
}
set_propagated_clock [all_clocks]
read_spef $spef

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
if {![llength $macros]} {
    report_refuse "no macros in the layout"
}
set kinds {ce_in we_in addr_in wd_in}
foreach kind $kinds {
    set pins($kind) {}
}
foreach name $macros {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set kind [lindex [split [get_property $pin lib_pin_name] {[}] 0]
        if {$kind in $kinds} {
            lappend pins($kind) $pin
            lappend pins($name/$kind) $pin
        }
    }
}

# Worst path to the pins: {slack startpoint endpoint}, empty where none is timed
proc worst {pins delay} {
    set worst {}
    foreach path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property [get_property $path startpoint] full_name] \
                [get_property [get_property $path endpoint] full_name]]
        }
    }
    return $worst
}

proc path_text {entry} {
    expr {[llength $entry] ? "[lindex $entry 1] -> [lindex $entry 2]" : "none"}
}

proc slack_text {entry} {
    expr {[llength $entry] ? [format %.1f [lindex $entry 0]] : "-"}
}

report_line [format "macro_pin_slack %s %s: %d macros (SPEF %s)" $mode $corner [llength $macros] $spef]

# By kind
set judged {}
set untimed {}
report_line [format "  %-8s %6s %9s %9s  %s" kind pins setup hold "worst setup path; worst hold path"]
foreach kind $kinds {
    if {![llength $pins($kind)]} {
        report_refuse "the macros have no $kind pins"
    }
    set setup [worst $pins($kind) max]
    set hold [worst $pins($kind) min]
    foreach entry [list $setup $hold] {
        if {[llength $entry]} {
            lappend judged [lindex $entry 0]
        } else {
            lappend untimed $kind
        }
    }
    report_line [format "  %-8s %6d %9s %9s  %s; %s" $kind [llength $pins($kind)] \
        [slack_text $setup] [slack_text $hold] [path_text $setup] [path_text $hold]]
}

# Enables by macro
report_line [format "  %-40s %9s %9s %9s %9s" macro "ce setup" "ce hold" "we setup" "we hold"]
foreach name [lsort -dictionary $macros] {
    set row {}
    foreach kind {ce_in we_in} {
        if {![info exists pins($name/$kind)]} {
            report_refuse "$name has no $kind"
        }
        foreach delay {max min} {
            set entry [worst $pins($name/$kind) $delay]
            if {![llength $entry]} {
                lappend untimed $name/$kind
            }
            lappend row [slack_text $entry]
        }
    }
    report_line [format "  %-40s %9s %9s %9s %9s" [get_property [get_cells $name] full_name] {*}$row]
}

if {[llength $untimed]} {
    report_verdict 0 "$mode $corner leaves [lsort -unique $untimed] untimed"
}
set least [tcl::mathfunc::min {*}$judged]
report_verdict [expr {$least >= $margin}] [format "%s %s worst macro pin slack %.1f ps, margin %s ps" \
    $mode $corner $least $margin]
