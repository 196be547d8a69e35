name,figure,value
aosta_pbuf,bench_cycles,6191
aosta_pbuf,bench_empty_queue_latency_cycles,11
aosta_pbuf,bench_hot_pair_random_pct,100
aosta_pbuf,bench_port_throughput_pct,99.58
aosta_pbuf,bench_window_end_ns,4496.8
aosta_pbuf,bench_window_start_ns,688.8
aosta_pbuf,cell_area_um2,9988.06
aosta_pbuf,core_area_um2,56241.8
aosta_pbuf,die_area_um2,57292.1
aosta_pbuf,excepted_endpoints,11294
aosta_pbuf,exceptions,24
aosta_pbuf,hold_slack_ns,0.01007
aosta_pbuf,max_delays_ns,0.952
aosta_pbuf,period_ns,0.952
aosta_pbuf,power_mw,132.137
aosta_pbuf,setup_slack_ns,0.027857
aosta_pbuf,synth_cells,53060
aosta_pbuf,timed_endpoints,58438
aosta_pbuf,wire_length_um,756881
