# Views of the final layout for chip integration: abstract, netlists and parasitics

set out $::env(HANDOFF_DIR)
set layout $::env(HANDOFF_LAYOUT)
set design $::env(HANDOFF_DESIGN)

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
    read_def $layout
}
if {[ord::get_db_block] eq "NULL"} {
    puts "FAIL no design in $layout"
    exit 1
}

# Abstract before the power pins and bump ports are added
write_abstract_lef -bloat_occupied_layers $out/work/$design.abstract.lef

# Netlists with and without the cells that carry no logic
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/$design.v
write_verilog -include_pwr_gnd $out/$design.physical.v

# Parasitics
# The kit's extraction rules hold one model, so both corners get the same
# extraction and differ only in their Liberty.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $out/${design}_$corner.spef
}
