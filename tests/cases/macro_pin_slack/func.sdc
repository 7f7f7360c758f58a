# Functional mode with a setup uncertainty longer than the core period

source [file join [file dirname [info script]] .. .. .. constraints func.sdc]

set_clock_uncertainty -setup 900 [get_clocks clk]
