# Static IR drop of each rail at a scaled power, fed from the bumps

source [file join [file dirname [info script]] report_common.tcl]

set condition $::env(IR_CONDITION)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set limit $::env(IR_LIMIT)
set macro_powers $::env(IR_MACRO_MW)
set peak_groups $::env(IR_PEAK)
if {$::env(IR_POWER) eq ""} {
    report_refuse "no power table or activity file is given for the $condition condition"
}
set power_source [required_file IR_POWER]
set work_dir [file dirname $report_path]/ir_$condition
file mkdir $work_dir

foreach library $::env(IR_LIBS) {
    if {![file readable $library]} {
        report_refuse "library $library cannot be read"
    }
    read_liberty $library
}
set block [read_layout]
report_line "condition $condition, $scale times the power of $power_source"

proc plain {name} {
    string map {\\ {}} $name
}

# Power of each instance in watts
set power {}
if {[regexp {\.(saif|vcd)(\.gz)?$} $power_source -> kind]} {

    # Activity from a simulation, priced by the timer on extracted wires
    read_sdc [required_file IR_SDC]
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file [required_file IR_RCX_RULES]
    # The timer sees the extraction once it is written and read back
    set spef_file [file tempfile spef_path extracted.spef]
    close $spef_file
    write_spef $spef_path
    read_spef $spef_path
    file delete $spef_path
    set scope $::env(IR_ACTIVITY_SCOPE)
    if {$kind eq "saif"} {
        read_saif -scope $scope $power_source
    } else {
        read_vcd -scope $scope $power_source
    }

    # Most pins must take their activity from the file, or the power is a guess
    set pins [get_pins -hierarchical *]
    set annotated 0
    foreach pin $pins {
        if {[lindex [get_property $pin activity] 2] in {vcd saif user}} {
            incr annotated
        }
    }
    report_line "activity of $annotated of [llength $pins] pins from $power_source under $scope"
    if {$annotated < [llength $pins] / 2} {
        report_refuse "$power_source gives fewer than half of the pins their activity"
    }
    foreach inst [get_cells *] {
        if {[get_property $inst liberty_cell] eq ""} continue
        dict set power [plain [get_full_name $inst]] [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    }
} else {

    # A table with a header row naming the instance and total_w columns
    set table [open $power_source]
    set header [split [gets $table] \t]
    set name_column [lsearch -exact $header instance]
    set power_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $power_column < 0} {
        report_refuse "$power_source has no instance and total_w columns"
    }
    set line_number 1
    while {[gets $table line] >= 0} {
        incr line_number
        set fields [split $line \t]
        set watts [lindex $fields $power_column]
        if {[llength $fields] != [llength $header] || ![string is double -strict $watts] || $watts < 0} {
            report_refuse "$power_source line $line_number not understood: [string range $line 0 80]"
        }
        dict set power [lindex $fields $name_column] $watts
    }
    close $table
}

# Scaled power of every instance
# Macros take their full-access figure when one is given. Peak groups scale
# the logic whose activity in the workload stays below the peak.
set total 0.0
set macro_total 0.0
set missing {}
set group_totals {}
set group_count {}
set instance_powers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master]} continue
    set name [plain [$inst getName]]
    if {[$master isBlock] && [dict exists $macro_powers [$master getName]]} {
        set watts [expr {[dict get $macro_powers [$master getName]] * 1e-3 * $scale}]
    } elseif {[dict exists $power $name]} {
        set factor $scale
        foreach {pattern peak} $peak_groups {
            if {[string match $pattern $name]} {
                set factor [expr {$scale * $peak}]
                dict incr group_count $pattern
                dict set group_totals $pattern [expr {($group_count ne "" && [dict get $group_count $pattern] > 1 ? [dict get $group_totals $pattern] : 0.0) + [dict get $power $name] * $factor}]
                break
            }
        }
        set watts [expr {[dict get $power $name] * $factor}]
    } else {
        lappend missing $name
        continue
    }
    set total [expr {$total + $watts}]
    if {[$master isBlock]} {
        set macro_total [expr {$macro_total + $watts}]
    }
    lappend instance_powers [$inst getName] $watts
}
if {[llength $missing]} {
    report_refuse "[llength $missing] instances have no power in $power_source, first [lrange $missing 0 4]"
}
foreach {name watts} $instance_powers {
    set_pdnsim_inst_power -inst $name -power $watts
}
report_line [format "power %.2f mW in all, %.2f mW of it in macros%s" [expr {$total * 1e3}] [expr {$macro_total * 1e3}] \
    [expr {[dict size $macro_powers] ? " at their full-access figures" : ""}]]
dict for {pattern watts} $group_totals {
    report_line [format "  %-12s %.2f mW after its peak factor %s" $pattern [expr {$watts * 1e3}] [dict get $peak_groups $pattern]]
}

# Wire resistance, the mesh layers included
foreach file $::env(IR_RC) {
    source $file
}

# Bumps as sources, the pad's size each
source [required_file IR_BUMPS]
set die [$block getDieArea]
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]
set passed 1
set summary {}
report_line ""
report_line [format "%-5s %6s %10s %8s  %s" rail bumps "worst mV" "drop %" "worst place (um) and instance"]
foreach net {VDD VSS} voltage [list $supply 0.0] {
    set sources $work_dir/$net.sources
    set file [open $sources w]
    set bumps [bump_sites $net $die_width $die_height]
    foreach site $bumps {
        puts $file [format "%.3f, %.3f, %.1f, %.3f" {*}$site $bump_pad $voltage]
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $voltage
    set voltages $work_dir/$net.voltage.csv
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

    # Worst instance pin of the rail
    set file [open $voltages]
    gets $file
    set worst ""
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst terminal layer x y value
        set drop [expr {$net eq "VDD" ? $supply - $value : $value}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop $x $y $inst]
        }
    }
    close $file
    if {$worst eq ""} {
        report_refuse "no voltages of $net in $voltages"
    }
    lassign $worst drop x y inst
    set percent [expr {100.0 * $drop / $supply}]
    report_line [format "%-5s %6d %10.2f %8.2f  (%.1f, %.1f) %s" $net [llength $bumps] [expr {$drop * 1e3}] $percent $x $y $inst]
    if {$percent > $limit} {
        set passed 0
    }
    lappend summary [format "%s %.2f%%" $net $percent]
}
report_line ""
report_line "limit: $limit% of $supply V on each rail"
report_verdict $passed "$condition at $scale times its power: [join $summary {, }]"
