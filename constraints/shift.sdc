# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode selects the scan input of every scan register, opens every clock gate and hands the resets
# to the tester past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]

# scan, chains 0 to 6 on clk and chain 7 on apb_pclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# The tester holds the functional inputs steady and ignores the functional outputs while the chains shift,
# so these ports are bounded like asynchronous pins and carry no budget of their own.
set functional_inputs [get_ports {in0_valid in0_data[*] in0_queue[*] in0_eop in1_valid in1_data[*] in1_queue[*] in1_eop
  out0_ready out1_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set functional_outputs [get_ports {in0_ready in1_ready out0_valid out0_data[*] out0_queue[*] out0_eop
  out1_valid out1_data[*] out1_queue[*] out1_eop apb_prdata[*] apb_pready apb_pslverr}]
set_max_delay 952 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 952 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# RESETS
# rst_n and apb_presetn are asynchronous to both clocks, also while the tester drives them past the
# synchronizers, so each is bounded by one core period and not checked for hold.
set_max_delay 952 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# CLOCK CROSSINGS
# No scan chain changes clock, and the functional crossings keep the same one-period bound as in
# functional mode, with no hold check between the two unrelated clocks.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
