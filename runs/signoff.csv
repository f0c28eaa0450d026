name,figure,value
rtt_tile,bench_cycles,5629
rtt_tile,bench_hit_visit_interval_cycles,18
rtt_tile,bench_peak_visits_per_kcycle,500
rtt_tile,bench_retire_wait_cycles,61
rtt_tile,cell_area_um2,14524.4
rtt_tile,core_area_um2,40157.3
rtt_tile,die_area_um2,42305.8
rtt_tile,excepted_endpoints,30294
rtt_tile,exceptions,10
rtt_tile,hold_slack_ns,0.004996
rtt_tile,max_delays_ns,0.9375
rtt_tile,period_ns,0.9375
rtt_tile,power_mw,54.2293
rtt_tile,setup_slack_ns,0.005984
rtt_tile,synth_cells,89958
rtt_tile,timed_endpoints,67049
rtt_tile,wire_length_um,602460
