# Macro placement: the central bank block and the lane memories at the west and east edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros by role and index, from master name and instance path
proc find_macros {master_name role} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp "(?:u_lane_|u_bank_|g_lane\\\[|g_bank\\\[)(\\d+)\\W.*$role\\W+u_ram\$" $name -> index]} {
            utl::error FLW 901 "macro $name of $master_name has no $role path"
        }
        dict set found $index $inst
    }
    return $found
}

set stacks [find_macros fakeram_256x128 u_stack]
set stores [find_macros fakeram_256x64 u_store]
set datas [find_macros fakeram7_256x256 u_data]
set tags [find_macros fakeram7_256x32 u_tag]

# Macro origins on a 0.432 um step in x and 0.048 um in y keep the M4 pins on
# their tracks and the macro edges in x on the site grid.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# Places the macro's lower left corner at x, y in the given orientation,
# rounded up from the west and south edges and down from the east and north
# ones so that the macro stays inside the core.
proc place_at {inst x y orient {round_x snap} {round_y snap}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [$round_x $x 0.432]
    set y [$round_y $y 0.048]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    set dx [expr {round($x * $dbu) - [$box xMin]}]
    set dy [expr {round($y * $dbu) - [$box yMin]}]
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr {$location_x + $dx}] [expr {$location_y + $dy}]
    $inst setPlacementStatus LOCKED
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [size_of [dict get $datas 0]] data_width data_height
lassign [size_of [dict get $tags 0]] tag_width tag_height
lassign [size_of [dict get $stacks 0]] stack_width stack_height
lassign [size_of [dict get $stores 0]] store_width store_height

# Bank block
# Two rows of two mirrored pairs. The data macros of a pair turn their pin
# edges to a channel that holds the pair's two tags and the bank logic. The
# rows are parted by the crossbar channel. The pairs stand back to back 2.16
# um apart, which the row halos fill, so no cell lands between them.
set pair_channel 33.048
set crossbar_channel 25.92
set back_gap 2.16
set bank_width [expr {4 * $data_width + 2 * $pair_channel + $back_gap}]
set bank_height [expr {2 * $data_height + $crossbar_channel}]
set bank_x0 [expr {($core_x0 + $core_x1 - $bank_width) / 2}]
set bank_y0 [expr {($core_y0 + $core_y1 - $bank_height) / 2}]

set column_a [snap $bank_x0 0.432]
set column_b [snap_up [expr {$column_a + $data_width + $pair_channel}] 0.432]
set column_c [snap_down [expr {$column_b + $data_width + $back_gap}] 0.432]
set column_d [snap_up [expr {$column_c + $data_width + $pair_channel}] 0.432]
set pair_columns [list [list $column_a $column_b] [list $column_c $column_d]]

# Every lane reads every bank alike and the miss unit fills them all, so the
# order does not change the crossbar. Banks 0 to 3 take the north row and 4 to
# 7 the south row, west to east, and the scan groups follow the netlist.
set rows [list [expr {$bank_y0 + $data_height + $crossbar_channel}] $bank_y0]
foreach row_index {0 1} {
    set y [lindex $rows $row_index]
    foreach pair_index {0 1} {
        set left [expr {4 * $row_index + 2 * $pair_index}]
        set right [expr {$left + 1}]
        lassign [lindex $pair_columns $pair_index] left_x right_x
        place_at [dict get $datas $left] $left_x $y MY
        place_at [dict get $datas $right] $right_x $y R0

        # Tags in the channel, each facing its own data macro across a pin gap.
        # Two tags are exactly as tall as a data macro, so stacked in one
        # column they would abut, and the router shorted pins near the corner
        # of one tag to the body of the other. Side by side they stand apart.
        set tag_gap 6.048
        place_at [dict get $tags $left] [expr {$left_x + $data_width + $tag_gap}] \
            [expr {$y + $data_height - $tag_height}] R0 snap_up
        place_at [dict get $tags $right] [expr {$right_x - $tag_gap - $tag_width}] $y MY snap_down
    }
}

# Lane memories
# Each stack lies against the west or east edge at a corner, and its read
# store against the north or south edge beside it, across a pin channel.
# Both turn their pins to the core. Stacked one above the other, two lanes'
# memories would need 252 um of a side about 230 um high, and the middle of
# the west edge must stay free for the stream ports, the loader and the
# result writer.
set stack_channel 17.28
foreach lane [lsort -integer [dict keys $stacks]] {
    set west [expr {$lane % 2 == 0}]
    set north [expr {$lane < 2}]
    if {$west} {
        set stack_x $core_x0
        set store_x [expr {$core_x0 + $stack_width + $stack_channel}]
        set orient MY
        set round_x snap_up
    } else {
        set stack_x [expr {$core_x1 - $stack_width}]
        set store_x [expr {$core_x1 - $stack_width - $stack_channel - $store_width}]
        set orient R0
        set round_x snap_down
    }
    if {$north} {
        set stack_y [expr {$core_y1 - $stack_height}]
        set store_y [expr {$core_y1 - $store_height}]
        set round_y snap_down
    } else {
        set stack_y $core_y0
        set store_y $core_y0
        set round_y snap_up
    }
    place_at [dict get $stacks $lane] $stack_x $stack_y $orient $round_x $round_y
    place_at [dict get $stores $lane] $store_x $store_y $orient $round_x $round_y
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %-32s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
}
