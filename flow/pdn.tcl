source [file join [file dirname [info script]] setup.tcl]

load_stage pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 whose M9 straps
# are the block's supply pins. A stack from M5 straight to M8 leaves M6 landing pads
# as tall as the M8 strap, and M6 may be at most 0.64 um wide across its direction,
# so M7 straps take the current from M6 up to M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -spacing $strap5_spacing -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer M6 -width $strap6_width -spacing $strap6_spacing -pitch $strap6_pitch -offset $strap6_offset
add_pdn_stripe -grid core -layer M7 -width $strap7_width -spacing $strap7_spacing -pitch $strap7_pitch -offset $strap7_offset

# Each M8 strap lies in the gap between two M6 pairs.
set mesh8_offset [expr {$strap6_offset + 2 * $strap6_width + $strap6_spacing + ($strap6_pitch - 2 * $strap6_width - $strap6_spacing - $mesh_width) / 2}]
set mesh8_spacing [expr {$strap6_pitch - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh8_spacing -pitch [expr {2 * $strap6_pitch}] -offset $mesh8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6v7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_v6v7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# MACRO GRID
# The macros' supply pins are horizontal M4 bars; the core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $slice_macro $table_macro] \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

check_power_grid -net VDD -floorplanning -error_file $build_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/reports/pdn_vss.rpt

save_stage pdn
