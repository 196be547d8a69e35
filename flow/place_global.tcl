source [file join [file dirname [info script]] setup.tcl]

load_stage scan_swap

set_routing_layers -signal $route_min-$route_max -clock $clock_min-$route_max
set_global_routing_layer_adjustment $route_min-$route_max $route_adjustment

# The scan chains are not stitched yet, so their pins are open and the scan
# ports float; both are fixed at the next stage.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage place_global
