name,figure,value
aosta_pbuf,bench_cycles,6201
aosta_pbuf,bench_empty_queue_latency_cycles,11
aosta_pbuf,bench_port_throughput_pct,99.5
aosta_pbuf,bench_window_end_ns,4496.8
aosta_pbuf,bench_window_start_ns,688.8
aosta_pbuf,cell_area_um2,9960.56
aosta_pbuf,core_area_um2,56241.8
aosta_pbuf,die_area_um2,57292.1
aosta_pbuf,excepted_endpoints,17570
aosta_pbuf,exceptions,24
aosta_pbuf,hold_slack_ns,0.00434
aosta_pbuf,max_delays_ns,0.952
aosta_pbuf,period_ns,0.952
aosta_pbuf,power_mw,132.111
aosta_pbuf,setup_slack_ns,0.02599
aosta_pbuf,synth_cells,50559
aosta_pbuf,timed_endpoints,58292
aosta_pbuf,wire_length_um,775526
