source [file join [file dirname [info script]] setup.tcl]

load_stage_modes route

set block [ord::get_db_block]
set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment

# Fill comes out first, so that hold buffers find room next to their pins.
remove_fillers
set before [snapshot_instances]

extract_wires final_start
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_endpoint_slacks $build_dir/reports/final_start_slacks.txt 150

global_route -start_incremental

# DESIGN RULES ON EXTRACTED WIRES
# Both modes hold scan_en, so its buffer tree is repaired with the enable free, with a
# margin for the wires that the reroute changes.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
repair_design -slew_margin $final_slew_margin
foreach {mode value} {shift 1 func 0} {
  set_mode $mode
  set_case_analysis $value [get_ports $scan_enable_port]
}

# HOLD ON EXTRACTED WIRES
# Hold is repaired again on the extracted wires, in both modes at both corners. Shift
# mode brings the scan inputs, which functional mode leaves without a hold check.
repair_timing -hold -hold_margin $final_hold_margin {*}$hold_repair_options

# Hold buffers on the ingress inputs, whose window is narrow at SS, can take the last
# picoseconds of setup, so setup is repaired once more on the same wires, with a margin
# for the reroute, and then hold again where that took it.
repair_timing -setup -setup_margin $final_setup_margin
repair_timing -hold -hold_margin $final_hold_margin {*}$hold_repair_options

# Repair can leave a port on logic again.
puts "final: port buffers added: [buffer_bare_ports final_port]"

# Slacks as the repair saw them, against the same endpoints on the rerouted wires below;
# the difference sets the margins.
write_endpoint_slacks $build_dir/reports/final_repaired_slacks.txt 150
place_changed $before
global_route -end_incremental

# REROUTE WHAT CHANGED
set changed [changed_instances $before]
set rerouted [unroute_around $changed $final_neighbourhood]
puts "final: [llength $changed] instances changed or added, $rerouted nets rerouted"
route_until_clean $build_dir/reports/final_drc.rpt

# ANTENNAS
# The kit states no antenna rules, so this check is expected to find nothing.
set antenna_count [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
if {$antenna_count > 0} {
  error "$antenna_count antenna violations after routing"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/final_check.rpt

extract_wires final_end
write_endpoint_slacks $build_dir/reports/final_rerouted_slacks.txt 150

save_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/final.v
