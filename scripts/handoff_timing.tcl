# Timing views of the final netlist at one corner and in one mode: the
# Liberty model, the port timing report or the mode's constraints as read

set task $::env(HANDOFF_TASK)
set out $::env(HANDOFF_OUT)

foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# Every driver with a load has parasitics
# The extraction writes no net without a load (an adder's unused output, a
# clock buffer left without flops), so their drivers may be unannotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    puts "FAIL no annotation summary from the parasitics of $::env(HANDOFF_SPEF)"
    exit 1
}
set loaded {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)\s*$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                       || [llength [get_ports -quiet -of_objects $net]] > 0)} {
        lappend loaded $name
    }
}
puts "parasitics: $count drivers unannotated, none with a load; $partial annotated in part"
if {$partial > 0 || [llength $loaded] > 0} {
    puts $annotation
    puts "FAIL drivers with loads and no parasitics: [lrange $loaded 0 9]; $partial annotated in part"
    exit 1
}

# Port budgets count from the tree's mean arrival
set clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Clocks of each port's registers: those that capture an input, and those
# that launch an output, over every path group of the port
proc port_clocks {port} {
    set names [lmap clock [all_clocks] {get_name $clock}]
    if {[get_property $port direction] eq "input"} {
        with_output_to_variable text {report_checks -from $port -path_delay max -group_path_count 1 -format end}
        set found [regexp -all -inline -line {^max_delay/setup group (\S+)$} $text]
    } else {
        with_output_to_variable text {report_checks -to $port -path_delay max -group_path_count 1 -format full}
        set found [regexp -all -inline {Startpoint: \S+\s*\([^)]*clocked by (\S+)\)} $text]
    }
    set clocks {}
    foreach {match clock} $found {
        if {$clock in $names && $clock ni $clocks} {
            lappend clocks $clock
        }
    }
    return [join [lsort $clocks] ,]
}

if {$task eq "model"} {
    write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_DESIGN) $out
    set listing [open $::env(HANDOFF_PORT_CLOCKS) w]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set clocks [port_clocks $port]
        if {$clocks ne ""} {
            puts $listing "[get_full_name $port] [get_property $port direction] $clocks"
        }
    }
    close $listing
} elseif {$task eq "ports"} {
    # Worst setup and hold path of every port, for the model's check
    set report [open $out w]
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            with_output_to_variable text {report_checks $side $port -path_delay $delay -format full -digits 3}
            puts $report "PORT [get_full_name $port] [get_property $port direction] $delay"
            puts $report $text
        }
    }
    close $report
} elseif {$task eq "sdc"} {
    write_sdc -map_hpins -digits 3 $out
} else {
    puts "FAIL unknown task $task"
    exit 1
}
