source [file join [file dirname [info script]] setup.tcl]

load_stage_modes recover

set block [ord::get_db_block]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment

# LAST VIOLATIONS
# The reroutes of the final and recovery stages can leave a few endpoints a few picoseconds
# short (r17: one ingress valid register behind two hold buffers). They are closed here on the
# routed wires, setup by sizing and swaps alone so that no cell moves far, and hold is checked
# again on the result.
remove_fillers
set before [snapshot_instances]

extract_wires close_start
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -setup -setup_margin $close_setup_margin -sequence {size swap vt_swap}
repair_timing -hold -hold_margin $final_hold_margin {*}$hold_repair_options
write_endpoint_slacks $build_dir/reports/close_repaired_slacks.txt 150
place_changed $before
global_route -end_incremental

# REROUTE WHAT CHANGED
set changed [changed_instances $before]
set rerouted [unroute_around $changed $final_neighbourhood]
puts "close: [llength $changed] instances changed or added, $rerouted nets rerouted"
route_until_clean $build_dir/reports/close_drc.rpt

set antenna_count [check_antennas -report_file $build_dir/reports/close_antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after routing"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/close_check.rpt

extract_wires close_end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_endpoint_slacks $build_dir/reports/close_rerouted_slacks.txt 150

save_stage close
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/close.v
