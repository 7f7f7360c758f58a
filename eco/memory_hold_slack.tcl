# Slack of one mode at one corner, for the memory hold ECO's before and after figures

set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set out [open $::env(SLACK_OUT) w]

proc refuse {reason} {
    puts $::out "FAIL $reason"
    close $::out
    exit 1
}

# Libraries of one corner
# Each corner gets its own session, because with several corners loaded a
# generated clock takes the slow corner's latency up to its gate.
foreach library $::env(SLACK_LIBS) {
    if {![file readable $library]} {
        refuse "library $library cannot be read"
    }
    read_liberty $library
}
read_db $::env(SLACK_LAYOUT)

# Parasitics from a file, or extracted here with the flow's rules
if {[file readable $::env(SLACK_SPEF)]} {
    read_spef $::env(SLACK_SPEF)
} elseif {[info exists ::env(SLACK_RCX_RULES)] && $::env(SLACK_RCX_RULES) ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(SLACK_RCX_RULES)
    write_spef $::env(SLACK_SPEF)
    read_spef $::env(SLACK_SPEF)
} else {
    refuse "no parasitics: $::env(SLACK_SPEF) cannot be read and no rules are given"
}

# Port budgets count from the tree's mean arrival, so the tree must be
# taken as built before the constraints are read
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Endpoint groups
set block [ord::get_db_block]
set macro_pins {}
set enable_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || [get_property $pin is_clock]} continue
        lappend macro_pins $pin
        if {[[$iterm getMTerm] getName] in {ce_in we_in}} {
            lappend enable_pins $pin
        }
    }
}
if {[llength $enable_pins] != 40} {
    refuse "[llength $enable_pins] macro enable pins found, 40 expected"
}
set flops {}
foreach cell [all_registers -edge_triggered] {
    if {![string match fakeram* [get_property $cell ref_name]]} {
        lappend flops $cell
    }
}
set flop_clocks [get_pins -of_objects $flops -filter "is_clock == 1"]
set flop_data [get_pins -of_objects $flops -filter "direction == input && is_clock == 0"]

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set slack INF
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "INF" || $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc figure {name value} {
    if {$value eq "INF"} {
        puts $::out "$::mode $::corner $name none"
    } else {
        puts $::out [format "%s %s %s %.1f" $::mode $::corner $name $value]
    }
}

foreach {kind label} {max setup min hold} {
    figure ${label}_all [worst $kind]
    figure ${label}_reg_to_reg [worst $kind -from $flop_clocks -to $flop_data]
    figure ${label}_macro_pins [worst $kind -to $macro_pins]
    figure ${label}_memory_enables [worst $kind -to $enable_pins]
}
puts $out "$mode $corner slew_violations [sta::max_slew_violation_count]"

# Worst paths into the enables, for the record
with_output_to_variable paths {
    report_checks -path_delay max -to $enable_pins -format end -group_path_count 5
    report_checks -path_delay min -to $enable_pins -format end -group_path_count 5
}
puts $out $paths
close $out
