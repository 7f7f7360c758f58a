# Routed length of the clock nets against the length that their span asks for
#
# A figure, not a check. For each clock net with a span of more than
# LENGTHS_MIN_SPAN um, the span's estimate is its pins' half perimeter times
# the usual ratio of a rectilinear Steiner tree to the half perimeter for
# that many pins (1.0 up to three pins, 1.08 for four, rising to 1.45 for
# ten and by 0.045 a pin beyond). A net routed more than LENGTHS_RATIO times
# its estimate has been sent round; those are listed, the longest detours
# first.

source [file join [file dirname [info script]] report_common.tcl]

set block [read_layout]
set dbu [$block getDbUnitsPerMicron]
set ratio $::env(LENGTHS_RATIO)
set min_span $::env(LENGTHS_MIN_SPAN)
set steiner {1.0 1.0 1.0 1.0 1.08 1.15 1.22 1.28 1.34 1.40 1.45}

set nets 0
set routed_total 0.0
set estimate_total 0.0
set unrouted 0
set long {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set pins [llength $xs]
    if {$pins < 2} continue
    incr nets
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set factor [expr {$pins <= 10 ? [lindex $steiner $pins] : 1.45 + 0.045 * ($pins - 10)}]
    set estimate [expr {$span * $factor}]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set length [expr {double([$wire getLength]) / $dbu}]
    set routed_total [expr {$routed_total + $length}]
    set estimate_total [expr {$estimate_total + $estimate}]
    if {$span > $min_span && $length > $ratio * $estimate} {
        lappend long [list [$net getName] $pins $span $length [expr {$length - $estimate}]]
    }
}
if {!$nets} {
    report_refuse "the layout has no clock nets"
}
if {$unrouted} {
    report_refuse "$unrouted of $nets clock nets have no routed wire"
}
set over 0.0
foreach entry $long {
    set over [expr {$over + [lindex $entry 4]}]
}
report_line [format "clock_net_lengths: %d clock nets, %.0f um routed against %.0f um of span estimates; %d of them over %.2f times their estimate (span over %.0f um), %.0f um over in all" \
    $nets $routed_total $estimate_total [llength $long] $ratio $min_span $over]
report_line [format "%-34s %5s %9s %10s %9s" net pins "span um" "routed um" "over um"]
foreach entry [lsort -real -decreasing -index 4 $long] {
    lassign $entry name pins span length extra
    report_line [format "%-34s %5d %9.1f %10.1f %9.1f" $name $pins $span $length $extra]
}
