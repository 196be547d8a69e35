source [file join [file dirname [info script]] setup.tcl]

load_stage cts {slow fast}

set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
estimate_parasitics -global_routing
reread_constraints
estimate_parasitics -global_routing

# REPAIR ON ROUTED WIRES
global_route -start_incremental
# scan_en is held by case analysis, and repair passes over a held net, so its buffer
# tree is repaired with the enable free.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
write_endpoint_slacks $build_dir/reports/route_repaired_slacks.txt 150
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/route_congestion_repair.rpt

# DETAILED ROUTE
route_until_clean $build_dir/reports/route_drc.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/reports/route_check.rpt

save_stage route
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/route.v
