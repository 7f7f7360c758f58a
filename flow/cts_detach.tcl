# Before the clock tree: clock wires on M5, SRAM clock pins taken off the tree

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
