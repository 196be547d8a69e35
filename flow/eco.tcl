source [file join [file dirname [info script]] setup.tcl]

# UPDATED KIT
use_updated_kit
set banned_patterns [read_banned_cells]

# The ECO's routed database is read afresh, so that the port budgets count from the clock
# arrivals of the resized tree.
load_stage_modes eco_route
set_dont_use $banned_patterns

set block [ord::get_db_block]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment

# LAST VIOLATIONS ON THE ROUTED WIRES
# Sizing and swaps alone, as in the close stage, so that no cell moves far.
remove_fillers
set before [snapshot_instances]

extract_wires eco_start
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_endpoint_slacks $build_dir/reports/eco_start_slacks.txt 150

global_route -start_incremental
repair_timing -setup -setup_margin $close_setup_margin -sequence {size swap vt_swap}
repair_timing -hold -hold_margin $final_hold_margin {*}$hold_repair_options
write_endpoint_slacks $build_dir/reports/eco_repaired_slacks.txt 150
place_changed $before
global_route -end_incremental

# REROUTE WHAT CHANGED
set changed [changed_instances $before]
set rerouted [unroute_around $changed $final_neighbourhood]
puts "eco: [llength $changed] instances changed on the routed wires, $rerouted nets rerouted"
route_until_clean $build_dir/reports/eco_drc.rpt

set antenna_count [check_antennas -report_file $build_dir/reports/eco_antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after routing"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/eco_check.rpt

extract_wires eco_end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_endpoint_slacks $build_dir/reports/eco_rerouted_slacks.txt 150

# BANNED CELLS LEFT
set left 0
foreach inst [$block getInsts] {
  foreach pattern $banned_patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr left
      break
    }
  }
}
set report [open $build_dir/reports/eco.rpt w]
puts $report "banned instances left: $left"
puts $report "instances changed on the routed wires: [llength $changed]"
puts $report "nets rerouted: $rerouted"
close $report
if {$left > 0} {
  error "$left banned instances left after the ECO"
}

save_stage eco
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/eco.v
