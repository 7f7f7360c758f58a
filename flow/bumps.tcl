# Bump grid of the block, shared by the power grid and the sign-off sources
# Each rail has its bumps 50 um apart, and VDD and VSS alternate every 25 um
# along rows 50 um apart, so that both rails have a row of bumps near the
# north and south edges. Each bump feeds the M9 strap under its 16 um pad.
# The grid is centred on the die, so that the bumps at the edges lie as far
# in from the die edge on both sides. The block must be placed on the chip's
# bump grid at the same offset.

set bump_pitch 50.0
set bump_pad 16.0

# VDD bump nearest the die origin; VSS sits half a pitch on in x
proc bump_origin {die_width die_height} {
    global bump_pitch bump_pad
    set origin {}
    foreach size [list $die_width $die_height] step [list [expr {$bump_pitch / 2}] $bump_pitch] {
        set steps [expr {int(floor(($size - $bump_pad) / $step))}]
        lappend origin [expr {round(1000 * ($size - $steps * $step) / 2) / 1000.0}]
    }
    return $origin
}

# Bump centres of one net inside a die of the given size
proc bump_sites {net die_width die_height} {
    global bump_pitch bump_pad
    lassign [bump_origin $die_width $die_height] x0 y0
    if {$net eq "VSS"} {
        set x0 [expr {$x0 + $bump_pitch / 2}]
    }
    set half [expr {$bump_pad / 2}]
    set sites {}
    for {set x $x0} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            lappend sites [list $x $y]
        }
    }
    return $sites
}
