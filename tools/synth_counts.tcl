# Cell counts by unit: the synthesis of synth.tcl with the top's units kept apart
set keep_units {rank_lane cache_bank cache_xbar miss_unit read_loader result_writer config_regs mbist_ctrl clock_control}
rename read_rtl read_rtl_flat
proc read_rtl {args} {
    global keep_units
    set_keep_hierarchy $keep_units
    read_rtl_flat {*}$args
}
rename synthesize synthesize_flat
proc synthesize {args} {
    synthesize_flat {*}[lsearch -all -inline -not -regexp $args {^-stages$|/stages$}]
    report_cell_usage > $::env(SYNTH_OUT)/cell_usage_by_unit.txt
    exit 0
}
source [file join [file dirname [info script]] synth.tcl]
