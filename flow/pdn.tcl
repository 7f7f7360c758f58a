# Power grid: M1 and M2 rails, M5 and M6 straps, M5 over the macros, M7 to M9 mesh under the bumps

source [file join [file dirname [info script]] bumps.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]

# Standard cell grid
# The M1 and M2 rails are thin, so the M5 straps that feed them stand 5.4 um
# apart; at 10.8 um the rows beside the macros, fed from one side only,
# dropped 3.5% at strong clock buffers.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# Upper mesh
# M8 and M9 carry only power, so they form a dense mesh at 10 um, which
# divides the bump pitch. Every bump pad then lands on an M9 strap of its
# own net, and no point of the block lies more than 5 um from a strap of
# each rail. M7 shares its tracks with signals and joins the mesh to the M6
# straps at their pitch, so that a tag macro in its pin channel has an M7
# strap of each rail within 5.4 um.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
lassign [bump_origin $die_width $die_height] bump_x bump_y
set mesh_pitch 10.0
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set mesh_offset_x [expr {fmod($bump_x - $core_x0, $mesh_pitch)}]
set mesh_offset_y [expr {fmod($bump_y - $core_y0, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -spacing [expr {5.4 - 0.544}] -offset 5.4
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -spacing $mesh_spacing -offset $mesh_offset_x

# Cut pitches keep the V6 and V8 arrays within the kit's spacing rules
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The fakeram supply pins are M4 rails across the whole macro, so M5 straps at
# the standard pitch cross them and join the M6 straps above.
define_pdn_grid -name macro -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
