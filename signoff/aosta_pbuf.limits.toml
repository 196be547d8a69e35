kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.952           # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["in*"]
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["out*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# POWER
[power]
macro_mw.fakeram7_256x256 = 9.0
macro_mw.fakeregfile_128x64 = 2.0

# ROUTING
[routing]
top_layer = "M7"

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_port_throughput_pct"
min = 99.0

[[goal]]
figure = "bench_empty_queue_latency_cycles"
max = 13

# OUTLINE
# Fixed at RTL freeze: 292.68 x 195.75 um from the frozen netlist at 47% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 57290.0
max = 57295.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
