# Bump grid of the block, shared by the power grid and the sign-off sources
# VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j)
# in die coordinates, so each rail has its bumps 50 um apart and the two
# grids are offset by half a pitch. Each bump feeds the M9 strap under its
# 16 um pad.

set bump_pitch 50.0
set bump_offset(VDD) 25.0
set bump_offset(VSS) 50.0
set bump_pad 16.0

# Bump centres of one net inside a die of the given size
proc bump_sites {net die_width die_height} {
    global bump_pitch bump_offset bump_pad
    set sites {}
    set half [expr {$bump_pad / 2}]
    for {set x $bump_offset($net)} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $bump_offset($net)} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            lappend sites [list $x $y]
        }
    }
    return $sites
}
