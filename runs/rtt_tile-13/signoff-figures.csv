name,figure,value
rtt_tile,bench_cycles,5609
rtt_tile,bench_hit_visit_interval_cycles,18
rtt_tile,bench_peak_visits_per_kcycle,499
rtt_tile,cell_area_um2,14502.9
rtt_tile,core_area_um2,40157.3
rtt_tile,die_area_um2,42305.8
rtt_tile,excepted_endpoints,4266
rtt_tile,exceptions,8
rtt_tile,hold_slack_ns,0.010902
rtt_tile,max_delays_ns,0.9375
rtt_tile,period_ns,0.9375
rtt_tile,power_mw,54.4291
rtt_tile,setup_slack_ns,0.004252
rtt_tile,synth_cells,89355
rtt_tile,timed_endpoints,53920
rtt_tile,wire_length_um,599917
