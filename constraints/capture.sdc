# At-speed capture mode

set constraint_mode capture

# Capture mode pins
# The three mode pins are static in use, so each mode holds them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] aln_engine.sdc]
