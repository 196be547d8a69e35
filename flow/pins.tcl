source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width  [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# CLOCK
# The core clock enters at the middle of the south edge, where the tree is balanced from.
place_pin -pin_name $clock_port -layer [lindex $pin_layers_vertical 0] \
  -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# INGRESS AND EGRESS
# Ingress pins take the west edge above the slice row and egress pins the east edge
# below it, so that no port wire has to pass along a macro.
set row_top 0
set row_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_macro} {
    set row_top    [expr {max($row_top, double([[$inst getBBox] yMax]) / $dbu + $slice_halo)}]
    set row_bottom [expr {min($row_bottom, double([[$inst getBBox] yMin]) / $dbu - $slice_halo)}]
  }
}
set middle [expr {$die_height / 2}]
set ingress_bottom [expr {max($middle, $row_top)}]
set egress_top     [expr {min($middle, $row_bottom)}]
set_io_pin_constraint -pin_names [port_names in*] -region left:$ingress_bottom-$die_height
set_io_pin_constraint -pin_names [port_names out*] -region right:0-$egress_top

# APB, RESETS AND SCAN
# The APB pins take the south-west, away from the table macros in the south-east.
set south_west [expr {0.45 * $die_width}]
set_io_pin_constraint -pin_names [port_names apb_*] -region bottom:0-$south_west
set_io_pin_constraint -pin_names [port_names {rst_n scan_*}] -region bottom:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage pins
