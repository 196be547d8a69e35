name,figure,value
aosta_pbuf,bench_cycles,6191
aosta_pbuf,bench_empty_queue_latency_cycles,11
aosta_pbuf,bench_hot_pair_random_pct,100
aosta_pbuf,bench_port_throughput_pct,99.58
aosta_pbuf,bench_window_end_ns,4496.8
aosta_pbuf,bench_window_start_ns,688.8
aosta_pbuf,cell_area_um2,9923.06
aosta_pbuf,core_area_um2,56241.8
aosta_pbuf,die_area_um2,57292.1
aosta_pbuf,die_aspect,1.49517
aosta_pbuf,excepted_endpoints,11356
aosta_pbuf,exceptions,24
aosta_pbuf,hold_slack_ns,0.004913
aosta_pbuf,max_delays_ns,0.952
aosta_pbuf,period_ns,0.952
aosta_pbuf,power_mw,132.29
aosta_pbuf,setup_slack_ns,0.058486
aosta_pbuf,synth_cells,53460
aosta_pbuf,timed_endpoints,58715
aosta_pbuf,wire_length_um,788713
aosta_pbuf_eco,bench_cycles,6191
aosta_pbuf_eco,bench_empty_queue_latency_cycles,11
aosta_pbuf_eco,bench_hot_pair_random_pct,100
aosta_pbuf_eco,bench_port_throughput_pct,99.58
aosta_pbuf_eco,bench_window_end_ns,4496.8
aosta_pbuf_eco,bench_window_start_ns,688.8
aosta_pbuf_eco,cell_area_um2,10584
aosta_pbuf_eco,core_area_um2,56241.8
aosta_pbuf_eco,die_area_um2,57292.1
aosta_pbuf_eco,die_aspect,1.49517
aosta_pbuf_eco,excepted_endpoints,11356
aosta_pbuf_eco,exceptions,24
aosta_pbuf_eco,hold_slack_ns,0.004296
aosta_pbuf_eco,max_delays_ns,0.952
aosta_pbuf_eco,period_ns,0.952
aosta_pbuf_eco,power_mw,133.914
aosta_pbuf_eco,setup_slack_ns,0.033521
aosta_pbuf_eco,synth_cells,53460
aosta_pbuf_eco,timed_endpoints,58715
aosta_pbuf_eco,wire_length_um,801045
aosta_pbuf_metal,bench_cycles,6191
aosta_pbuf_metal,bench_empty_queue_latency_cycles,11
aosta_pbuf_metal,bench_hot_pair_random_pct,100
aosta_pbuf_metal,bench_port_throughput_pct,99.58
aosta_pbuf_metal,bench_window_end_ns,4496.8
aosta_pbuf_metal,bench_window_start_ns,688.8
aosta_pbuf_metal,cell_area_um2,10584
aosta_pbuf_metal,core_area_um2,56241.8
aosta_pbuf_metal,die_area_um2,57292.1
aosta_pbuf_metal,die_aspect,1.49517
aosta_pbuf_metal,excepted_endpoints,11368
aosta_pbuf_metal,exceptions,24
aosta_pbuf_metal,hold_slack_ns,0.004296
aosta_pbuf_metal,max_delays_ns,0.952
aosta_pbuf_metal,period_ns,0.952
aosta_pbuf_metal,power_mw,133.915
aosta_pbuf_metal,setup_slack_ns,0.026653
aosta_pbuf_metal,synth_cells,54190
aosta_pbuf_metal,timed_endpoints,58719
aosta_pbuf_metal,wire_length_um,801243
