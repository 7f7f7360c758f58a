# Where an input port's budget starts at the slow corner: the mean clock
# arrival, the register that stands for it, and one path from the port

set out [open $::env(REFERENCE_OUT) w]

proc refuse {reason} {
    puts $::out "FAIL $reason"
    close $::out
    exit 1
}

proc figure {name value} {
    puts $::out [format "%-24s %s" $name $value]
}

foreach library $::env(REFERENCE_LIBS) {
    if {![file readable $library]} {
        refuse "library $library cannot be read"
    }
    read_liberty $library
}
foreach variable {REFERENCE_LAYOUT REFERENCE_SPEF REFERENCE_SDC} {
    if {![file readable $::env($variable)]} {
        refuse "$variable names $::env($variable), which cannot be read"
    }
}
read_db $::env(REFERENCE_LAYOUT)
read_spef $::env(REFERENCE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]

# The register nearest the mean, as the constraints choose it
set words [at_mean_arrival clk]
set index [lsearch $words -reference_pin]
if {$index < 0} {
    refuse "the constraints give clk no reference pin"
}
set reference [lindex $words [expr {$index + 1}]]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
figure mean_arrival_ps [format %.3f [mean_clock_arrival clk]]
figure reference [get_full_name $reference]
figure reference_late_ps [format %.3f $late]
figure reference_early_ps [format %.3f $early]
figure reference_mid_ps [format %.3f [expr {($late + $early) / 2}]]

# The path, read from the report
set port $::env(REFERENCE_PORT)
set endpoint $::env(REFERENCE_ENDPOINT)
with_output_to_variable text {
    report_checks -from [get_ports $port] -to [get_pins $endpoint] -path_delay max -format full_clock_expanded -digits 3
}
set launch ""
foreach line [split $text "\n"] {
    if {[regexp {^\s+\S+\s+\S+ [v^] (\S+)/CLK \(} $line -> register] && ![info exists start]} {
        set launch $register
    }
    if {[regexp {^\s+\S+\s+(\S+) [v^] input external delay} $line -> start]} {
        continue
    }
    if {![info exists arrival]} {
        regexp {^\s+(\S+)\s+data arrival time} $line -> arrival
    }
    if {![info exists required]} {
        regexp {^\s+(\S+)\s+data required time} $line -> required
    }
    regexp {^\s+(\S+)\s+slack \((MET|VIOLATED)\)} $line -> slack
}
foreach name {start arrival required slack} {
    if {![info exists $name]} {
        puts $::out $text
        refuse "no $name in the path from $port to $endpoint"
    }
}
if {"$launch/CLK" ne [get_full_name $reference]} {
    puts $::out $text
    refuse "the path starts its budget at $launch, not at the reference [get_full_name $reference]"
}
figure path "$port to $endpoint"
figure input_start_ps $start
figure data_path_ps [format %.3f [expr {$arrival - $start}]]
figure required_ps $required
figure slack_ps $slack
close $out
