# Share of the standard-cell area spent on hold buffers

source [file join [file dirname [info script]] report_common.tcl]

set block [read_layout]
set limit $::env(HOLD_AREA_LIMIT)
set patterns $::env(HOLD_PATTERNS)

# Hold buffers against all logic cells
set hold_count 0
set hold_area 0.0
set cell_count 0
set cell_area 0.0
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            incr hold_count
            set hold_area [expr {$hold_area + $area}]
            dict incr by_master [$master getName]
            break
        }
    }
}
if {$cell_area <= 0} {
    report_refuse "the layout has no standard cells"
}

report_line "hold buffers: instances named [join $patterns { or }], as the hold repair and the ECO name them"
report_line ""
report_line [format "%-28s %8s" cell count]
foreach {master number} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    report_line [format "%-28s %8d" $master $number]
}
report_line ""
report_line [format "hold buffers %d cells, %.1f um2" $hold_count $hold_area]
report_line [format "standard cells %d, %.1f um2 (fill, decap, taps and macros left out)" $cell_count $cell_area]
report_line ""

set share [expr {100.0 * $hold_area / $cell_area}]
report_line "limit: hold buffers under $limit% of cell area"
report_verdict [expr {$share < $limit}] [format "hold buffers %.2f%% of cell area" $share]
