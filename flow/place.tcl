source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch

set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment
estimate_parasitics -placement

# DESIGN RULES
# Case analysis holds scan_en still, and repair leaves such nets alone; it is
# lifted here so the enable of some 12,000 scan flops gets its buffer tree.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]

# SETUP
repair_timing -setup -setup_margin $setup_margin

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose -report_file_name $build_dir/reports/place_check.rpt

save_stage place

# netlist for the equivalence check, without the tap cells
write_verilog -remove_cells [list $tap_cell] $build_dir/place.v
