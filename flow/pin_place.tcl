# Pin sides: streams west, index read master north, configuration, test and clocks south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    if {![llength $names]} {
        utl::error FLW 902 "no port matches $patterns"
    }
    return $names
}

# The stacks take the corners of the west and east edges, and the read stores
# sit against the north and south edges about 35 um in from the corners.
set stack_height [expr {double([[[ord::get_db] findMaster fakeram_256x128] getHeight]) / $dbu}]
set clearance 6.0
set west_y0 [expr {$core_y0 + $stack_height + $clearance}]
set west_y1 [expr {$core_y1 - $stack_height - $clearance}]
set middle_x [expr {($core_x0 + $core_x1) / 2}]
set edge_x0 [expr {$core_x0 + 60.0}]
set edge_x1 [expr {$core_x1 - 60.0}]

set_io_pin_constraint -region [format "left:%.2f-%.2f" $west_y0 $west_y1] \
    -pin_names [port_names {s_axis_* m_axis_*}]

set_io_pin_constraint -region [format "top:%.2f-%.2f" $edge_x0 $edge_x1] \
    -pin_names [port_names {m_axi_*}]

# Clocks at the middle of the south edge, below the clock root
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle_x - 4.0}] [expr {$middle_x + 4.0}]] \
    -pin_names [port_names {clk test_clk}]

set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $edge_x0 [expr {$middle_x - 6.0}]] \
    -pin_names [port_names {s_axil_* rst_n cfg_rst_n cfg_phase}]

set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle_x + 6.0}] $edge_x1] \
    -pin_names [port_names {test_mode scan_en scan_in* scan_out* mbist_*}]
