# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Netlist names keep their brackets escaped, so patterns see them plain
proc matches_any {name patterns} {
    set name [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set port [$block findBTerm scan_en]
    if {$port eq "NULL"} {
        utl::error FLW 910 "scan_en port not found"
    }
    set scan_enable [$port getNet]
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} continue
    set name [$inst getName]
    if {[matches_any $name $::env(SCAN_EXCLUDE)]} {
        lappend kept $name
        continue
    }

    # Same name and nets on the twin, SI is left for the stitching step
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates made by synthesis must open in shift, so their SE joins
# scan_en. The gates of the clock structure keep SE as the RTL tied it.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[matches_any [$inst getName] $::env(SCAN_KEEP_GATES)]} continue
    set test_enable [$inst findITerm SE]
    set tie_net [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr opened

    # Drop the tie cell once nothing else reads it
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# Mode select cells
# Held mode pins cut the other modes' paths at these kit cells of the RTL,
# so the repair steps keep them as they are.
set kept_cells 0
foreach inst [$block getInsts] {
    if {[matches_any [$inst getName] $::env(MODE_SELECT_CELLS)]} {
        $inst setDoNotTouch 1
        incr kept_cells
    }
}

file mkdir $::env(SCAN_REPORT)
set report [open $::env(SCAN_REPORT)/swap.txt w]
puts $report "swapped $swapped"
puts $report "gates_opened $opened"
puts $report "kept [llength $kept]"
foreach name [lsort $kept] {
    puts $report "kept $name"
}
close $report
utl::info FLW 911 "Scan swap: $swapped flops swapped, [llength $kept] kept plain, $opened synthesized clock gates opened in shift, $kept_cells mode select cells kept"
