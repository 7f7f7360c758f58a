# Threshold-voltage mix of the standard cells

source [file join [file dirname [info script]] report_common.tcl]

set block [read_layout]
set limit $::env(VT_SLVT_LIMIT)

# Cells by flavour
# The kit names the flavour in the last field of every cell (_R, _L, _SL).
set flavours {R L SL}
foreach flavour $flavours {
    set count($flavour) 0
    set area($flavour) 0.0
}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour] || $flavour ni $flavours} {
        lappend unknown [$master getName]
        continue
    }
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
if {[llength $unknown]} {
    report_refuse "cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
}
set total_count [expr {$count(R) + $count(L) + $count(SL)}]
set total_area [expr {$area(R) + $area(L) + $area(SL)}]
if {$total_count == 0} {
    report_refuse "the layout has no standard cells"
}

report_line ""
report_line [format "%-8s %8s %8s %12s %8s" flavour cells "%" "area um2" "%"]
foreach flavour $flavours name {RVT LVT SLVT} {
    report_line [format "%-8s %8d %8.2f %12.1f %8.2f" $name $count($flavour) [expr {100.0 * $count($flavour) / $total_count}] \
        $area($flavour) [expr {100.0 * $area($flavour) / $total_area}]]
}
report_line [format "%-8s %8d %8s %12.1f" total $total_count "" $total_area]
report_line "fill, decap, taps and macros are left out"
report_line ""

set share [expr {100.0 * $count(SL) / $total_count}]
report_line "limit: SLVT at most $limit% of cells"
report_verdict [expr {$share <= $limit}] [format "SLVT %.2f%% of %d cells" $share $total_count]
