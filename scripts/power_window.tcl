# Standard-cell power of one activity window at the typical corner

foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# The driving cells of the final constraints name the slow corner's library,
# which is not loaded here, so a copy without them is read.
set source [open $::env(POWER_SDC)]
set lines [split [read $source] "\n"]
close $source
set copy [file join $::env(POWER_WORK) typical.sdc]
set sink [open $copy w]
puts $sink [join [lsearch -all -inline -not -glob $lines {set_driving_cell *}] "\n"]
close $sink
read_sdc $copy
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power
