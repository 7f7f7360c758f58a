# Utilization and outline of a layout against the floorplan targets

source [file join [file dirname [info script]] report_common.tcl]

set block [read_layout]
set stage $::env(UTILIZATION_STAGE)
set target_utilization $::env(UTILIZATION_TARGET)
set target_aspect $::env(UTILIZATION_ASPECT)

# Die and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]
set core_width [microns $block [$core dx]]
set core_height [microns $block [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
    report_refuse "the layout has no core rows"
}

# Cells and macros
set cell_area 0.0
set cell_count 0
set tap_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {![is_physical_only $master]} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$die_width / $die_height}]

report_line ""
report_line [format "%-22s %10s %10s %12s" "" "width um" "height um" "area um2"]
report_line [format "%-22s %10.3f %10.3f %12.1f" die $die_width $die_height [expr {$die_width * $die_height}]]
report_line [format "%-22s %10.3f %10.3f %12.1f" core $core_width $core_height $core_area]
report_line [format "%-22s %10s %10s %12.1f" "standard cells ($cell_count)" "" "" $cell_area]
report_line [format "%-22s %10s %10s %12.1f" "macros ($macro_count)" "" "" $macro_area]
report_line [format "%-22s %10s %10s %12.1f" "taps, not counted" "" "" $tap_area]
report_line ""
report_line [format "utilization %.2f%% (standard cells and macros over the core; fill, decap and taps left out)" $utilization]
report_line [format "outline %.4f to 1 (die width over height)" $aspect]

# The requirements give no tolerance, so we allow only what the site and
# row grid forces: the outline must round to 1.40 and the utilization to a
# whole 60%. Only the floorplan is held to the starting utilization, because
# the clock tree and the repairs add cells later.
set aspect_ok [expr {abs($aspect - $target_aspect) < 0.005}]
set utilization_ok [expr {abs($utilization - $target_utilization) < 0.5}]
report_line "limits: starting utilization $target_utilization% (within 0.5 at the floorplan), outline $target_aspect to 1 (within 0.005)"
if {$stage eq "floorplan"} {
    report_verdict [expr {$aspect_ok && $utilization_ok}] \
        [format "floorplan utilization %.2f%%, outline %.4f to 1" $utilization $aspect]
} else {
    report_verdict $aspect_ok [format "outline %.4f to 1; utilization %.2f%% at the %s stage, not judged" $aspect $utilization $stage]
}
