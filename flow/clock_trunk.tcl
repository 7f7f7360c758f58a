# Clock trunk from the clk pin to the root switch, built before the tree
#
# The root switch and the gates below it stand fixed at the clock root (see
# clock_root.tcl). A buffer in the row beside the clk pin drives one wire up
# to the root switch's clk gate, with the rule of the plan. The pin's net,
# the trunk and the root net from the switch to the gates are kept out of
# the tree builder, which builds only below the gates.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc clock_trunk_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 960 "clock trunk: [llength $found] instances match $pattern, not one"
    }
    return [lindex $found 0]
}

set clk_gate [clock_trunk_one u_clocks.u_root_mux.u_clk_gate.u_icg]
set or_cell [clock_trunk_one u_clocks.u_root_mux.u_or]
set clk_port [$block findBTerm clk]
if {$clk_port eq "NULL"} {
    utl::error FLW 961 "clock trunk: no clk port"
}
set port_net [$clk_port getNet]
set gate_clock_pin [$clk_gate findITerm CLK]
if {[$gate_clock_pin getNet] ne $port_net} {
    utl::error FLW 962 "clock trunk: the root switch's clk gate is not on the clk pin's net"
}

# The buffer sits on the first row inside the core, straight in from the pin.
set pin_box [$clk_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set nearest_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$nearest_row eq "" || $distance < $nearest_distance} {
        set nearest_row $row
        set nearest_distance $distance
    }
}
if {$nearest_row eq ""} {
    utl::error FLW 963 "clock trunk: no row beside the clk pin"
}
set master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
if {$master eq "NULL"} {
    utl::error FLW 964 "clock trunk: no cell $::env(CLOCK_TRUNK_BUFFER)"
}
set row_box [$nearest_row getBBox]
set site_width [[$nearest_row getSite] getWidth]
set x [expr {$pin_x - [$master getWidth] / 2}]
set x [expr {[$row_box xMin] + round(double($x - [$row_box xMin]) / $site_width) * $site_width}]
set buffer [odb::dbInst_create $block $master clock_trunk_pin]
$buffer setOrient [$nearest_row getOrient]
$buffer setLocation $x [$row_box yMin]
$buffer setPlacementStatus FIRM
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
$gate_clock_pin disconnect
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $trunk_net
$gate_clock_pin connect $trunk_net

# The OR drives the nine gates' clock pins beside it, and takes the size of
# the plan, which the repairs before the tree may have changed.
set or_master [$db findMaster $::env(CLOCK_ROOT_OR)]
if {$or_master eq "NULL"} {
    utl::error FLW 966 "clock trunk: no cell $::env(CLOCK_ROOT_OR)"
}
$or_cell swapMaster $or_master
set_dont_touch [get_cells -quiet [list [$or_cell getName] [$clk_gate getName]]]

# The root net: the OR's output, which reaches the gates' clock pins
set root_net [[$or_cell findITerm Y] getNet]
# Double width and spacing on the trunk and the root net, which the router
# lays on the clock layers, as on the tree's upper levels
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk_net getName]
assign_ndr -ndr clock_trunk -net [$root_net getName]
set_cts_config -skip_nets [list [$port_net getName] [$trunk_net getName] [$root_net getName]]
set_dont_touch [list [$trunk_net getName] [$root_net getName]]
set_dont_touch [get_cells [list clock_trunk_pin]]
lassign [$gate_clock_pin getAvgXY] found gate_x gate_y
utl::info FLW 965 [format "Clock trunk: %s at (%.2f, %.2f) um drives the root switch %.1f um away" \
    $::env(CLOCK_TRUNK_BUFFER) [expr {double($x) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] \
    [expr {double(abs($gate_x - $x) + abs($gate_y - [$row_box yMin])) / $dbu}]]
