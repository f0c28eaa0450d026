name,figure,value
rtt_tile,bench_cycles,5609
rtt_tile,bench_hit_visit_interval_cycles,18
rtt_tile,bench_peak_visits_per_kcycle,499
