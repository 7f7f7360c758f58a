# Die and core from the netlist's area at 60% utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell and macro area, and the growth of the scan swap
# Every DFFHQN and DFFLQN flop is counted as swapped for its SDFH or SDFL twin,
# including the few that stay plain, so the estimate is slightly high. Taps,
# repair buffers and the clock tree come on top of the 60%.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        set scan_growth [expr {$scan_growth + [master_area $twin] - $area}]
        incr flops
    }
}

# Core at the target utilization, die at the target aspect
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_target [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# Solve (1.4 h - 2m)(h - 2m) = core area for the die height h
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Rows are 0.27 um and sites 0.054 um, and the margin keeps the core on both grids
set row 0.27
set site 0.054
set die_height [expr {round($die_height / $row) * $row}]
set die_width [expr {round($aspect * $die_height / $site) * $site}]

# From the RTL freeze on, the die keeps the outline of the frozen netlist,
# so a later change that adds cells raises the utilization a little.
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
    lassign $::env(FLOORPLAN_DIE) die_width die_height
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set util_core [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
    $cell_area $scan_growth $flops $macro_area]
puts [format "Floorplan: die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um, utilization %.2f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
    [expr {100 * $util_core}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "flops $flops"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $report "core_um [format {%.3f %.3f} $core_width $core_height]"
puts $report "utilization [format %.4f $util_core]"
close $report
