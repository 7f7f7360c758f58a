# Clock root: the root switch and the gates just below it, placed and fixed
# at the middle of the crossbar channel before global placement, as the
# clocking plan of the specification gives them. The placer then puts the
# gates' enable logic beside them, and the tree builder starts at the gates.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_root_find {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc clock_root_one {pattern} {
    set found [clock_root_find $pattern]
    if {[llength $found] != 1} {
        utl::error FLW 950 "clock root: [llength $found] instances match $pattern, not one"
    }
    return [lindex $found 0]
}

# The crossbar channel lies between the two rows of data macros; its middle
# in y, and the middle of the core in x, are the clock root.
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set lower_top ""
set upper_bottom ""
set datas [clock_root_find {g_bank*.u_data.u_ram}]
if {[llength $datas] != 8} {
    utl::error FLW 951 "clock root: [llength $datas] data macros, not 8"
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $datas {
    set box [$inst getBBox]
    if {[$box yMax] <= $middle_y + 20 * $dbu && ([$box yMin] + [$box yMax]) / 2 < $middle_y} {
        if {$lower_top eq "" || [$box yMax] > $lower_top} { set lower_top [$box yMax] }
    } else {
        if {$upper_bottom eq "" || [$box yMin] < $upper_bottom} { set upper_bottom [$box yMin] }
    }
}
if {$lower_top eq "" || $upper_bottom eq "" || $upper_bottom <= $lower_top} {
    utl::error FLW 952 "clock root: no crossbar channel between the data macro rows"
}
set root_y [expr {($lower_top + $upper_bottom) / 2}]

# CLOCK_ROOT_PLACE south puts the root in the middle of the strip between
# the core's south edge and the lower row of data macros instead, beside
# the clk pin, clear of the crossbar channel.
if {[info exists ::env(CLOCK_ROOT_PLACE)] && $::env(CLOCK_ROOT_PLACE) eq "south"} {
    set lower_bottom ""
    foreach inst $datas {
        set box [$inst getBBox]
        if {$lower_bottom eq "" || [$box yMin] < $lower_bottom} { set lower_bottom [$box yMin] }
    }
    set root_y [expr {([$core yMin] + $lower_bottom) / 2}]
}

# Rows near the root, to set each cell on a row with the row's orientation
proc clock_root_row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    utl::error FLW 953 "clock root: no row at y $y"
}

# Puts a cell with its lower left corner at x on the row that holds y, snapped
# to the row's sites, and fixes it.
proc clock_root_put {inst x y} {
    set row [clock_root_row_at $y]
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return [list $x [$box yMin] [expr {$x + [[$inst getMaster] getWidth]}]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Root switch: the two root gates side by side on the row below the root,
# the OR that joins them on the root row.
set or_cell [clock_root_one u_clocks.u_root_mux.u_or]
set clk_gate [clock_root_one u_clocks.u_root_mux.u_clk_gate.u_icg]
set test_gate [clock_root_one u_clocks.u_root_mux.u_test_gate.u_icg]
set or_width [[$or_cell getMaster] getWidth]
clock_root_put $or_cell [expr {$root_x - $or_width / 2}] $root_y
set gate_width [[$clk_gate getMaster] getWidth]
set gap [expr {[[[lindex [$block getRows] 0] getSite] getWidth] * 2}]
clock_root_put $clk_gate [expr {$root_x - $gate_width - $gap / 2}] [expr {$root_y - $row_height}]
clock_root_put $test_gate [expr {$root_x + $gap / 2}] [expr {$root_y - $row_height}]

# The gates below the root on the two rows above it, in the order of their
# clocks' sinks from west to east, so that each gate's output leaves the
# cluster towards its own sinks: row one holds the lane gates, row two the
# shared gates, the control gate and the divider's gate.
set gate_rows {
    {{u_clocks.g_lane\[2\].u_gate.u_icg} {u_clocks.g_lane\[0\].u_gate.u_icg}
     {u_clocks.g_lane\[1\].u_gate.u_icg} {u_clocks.g_lane\[3\].u_gate.u_icg}}
    {{u_clocks.g_shared\[0\].u_gate.u_icg} {u_clocks.g_shared\[2\].u_gate.u_icg}
     {u_clocks.g_control\[3\].u_gate.u_icg} {u_clocks.u_divider.u_gate.u_icg}
     {u_clocks.g_shared\[3\].u_gate.u_icg} {u_clocks.g_shared\[1\].u_gate.u_icg}}
}
set placed 3
set row_index 1
foreach names $gate_rows {
    set count [llength $names]
    set pitch [expr {$gate_width + $gap}]
    set x [expr {$root_x - ($count * $pitch - $gap) / 2}]
    foreach name $names {
        set inst [clock_root_one $name]
        clock_root_put $inst $x [expr {$root_y + $row_index * $row_height}]
        set x [expr {$x + $pitch}]
        incr placed
    }
    incr row_index
}
set ::clock_root_location [list $root_x $root_y]
utl::info FLW 954 [format "Clock root at (%.2f, %.2f) um: %d cells of the root switch and its gates fixed" \
    [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}] $placed]
