# CLOCKS
create_clock -name clk -period 952 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The memory macros have a typical view only, so their own arcs carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# MODE
# Functional mode holds every scan multiplexer and clock gate test pin on its functional side and keeps the
# reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]

# ingress
set ingress_inputs [get_ports {in0_valid in0_data[*] in0_queue[*] in0_eop in1_valid in1_data[*] in1_queue[*] in1_eop}]
set ingress_outputs [get_ports {in0_ready in1_ready}]
set_input_delay {*}$core_edge -max 620 $ingress_inputs
set_input_delay {*}$core_edge -min 0 $ingress_inputs
set_output_delay {*}$core_edge -max 620 $ingress_outputs
set_output_delay {*}$core_edge -min 0 $ingress_outputs

# egress
set egress_inputs [get_ports {out0_ready out1_ready}]
set egress_outputs [get_ports {out0_valid out0_data[*] out0_queue[*] out0_eop out1_valid out1_data[*] out1_queue[*] out1_eop}]
set_input_delay {*}$core_edge -max 430 $egress_inputs
set_input_delay {*}$core_edge -min 0 $egress_inputs
set_output_delay {*}$core_edge -max 430 $egress_outputs
set_output_delay {*}$core_edge -min 0 $egress_outputs

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN PORTS
# The scan ports reach registers only after the layout swaps in scan registers and stitches the chains.
# Shift mode times the chains, and here the scan multiplexers hold their functional inputs.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
  # scan data is bounded like an asynchronous pin
  set_max_delay 952 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # scan outputs only show the last register of each chain
  set_max_delay 952 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# RESETS
# rst_n and apb_presetn are asynchronous to both clocks and reach only the first flop of their reset
# synchronizer, which retimes both edges. They must arrive there within one core period, and hold is not
# checked because a late sample only moves the reset by one edge.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# CLOCK CROSSINGS
# clk and apb_pclk are asynchronous. The register handshake passes two-flop synchronizers, with address and
# data held stable while the request is high, so each crossing only needs to arrive within one core period.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
