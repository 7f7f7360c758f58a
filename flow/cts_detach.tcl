# Before the clock tree: clock wires on M5, SRAM and root flop clock pins taken off the tree

# The platform's clock wire estimate is that of the thin layers, while the
# tree's trunks run on M5.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, whose
# arrival is unrelated to the registers'. We take their clock pins off here
# and hang them on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        utl::error FLW 930 "macro [$inst getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
utl::info FLW 931 "Took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# Flops of the clock root
# The root switch's flops and the capture controller drive the enables of
# gates at the root, so they must see their clock about as early as those
# gates do. The tree builder would balance them with the registers, about
# 500 ps later, which leaves their paths into the gates that much short.
# We take their clock pins, or the inverter that gives them the falling
# edge, off the tree here and put them back on the same net after it.
proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set ::root_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![matches_any $name $::env(ROOT_CLOCK_FLOPS)]} continue
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
            set pin [[$iterm getInst] findITerm A]
            set net [$pin getNet]
        }
    }
    set key "[[$pin getInst] getName] [[$pin getMTerm] getName]"
    if {[dict exists $::root_clock_pins $key]} continue
    dict set ::root_clock_pins $key [$net getName]
    $pin disconnect
}
utl::info FLW 936 "Took [dict size $::root_clock_pins] clock pins of root flops off the tree"

# Synthesized gates beside their flops
# The placer leaves a synthesized gate near its enable logic, in run D a
# median 20 um and up to 127 um from the flops it clocks. The tree then
# reaches the flops from the gate and hangs the gate early to balance, so
# its enable loses that much of the cycle (clockgate$_435, 62 um off,
# missed by 7 ps). Each one further than GATE_MOVE_DISTANCE um from the
# middle of its flops moves there before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {$::env(GATE_MOVE_DISTANCE) * $dbu}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_clocks.* [string map {\\ {}} [$inst getName]]]} continue
    if {[$inst isFixed]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$inst getLocation] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) <= $limit} continue
    $inst setLocation $x $y
    incr moved
}
detailed_placement
utl::info FLW 942 "$moved synthesized gates moved beside their flops"

# With the designed tree, the trunk from the clk pin to the root switch and
# the root net stand before the tree and are kept out of it.
if {$::env(CLOCK_TREE) eq "designed"} {
    source $::env(FLOW_DIR)/clock_trunk.tcl
}
