name,figure,value
kersantite_hme,bench_accesses_per_kcycle,1000
kersantite_hme,bench_page_lines,32
kersantite_hme,bench_peak_inflight,32
kersantite_hme,bench_starve_accesses_per_kcycle,985
kersantite_hme,cell_area_um2,14254.6
kersantite_hme,core_area_um2,31697.2
kersantite_hme,die_area_um2,33287.2
kersantite_hme,excepted_endpoints,436
kersantite_hme,exceptions,10
kersantite_hme,hold_slack_ns,0.005144
kersantite_hme,max_delays_ns,16.0833
kersantite_hme,period_ns,0.8333
kersantite_hme,power_mw,78.0647
kersantite_hme,setup_slack_ns,0.028434
kersantite_hme,synth_cells,88164
kersantite_hme,timed_endpoints,75366
kersantite_hme,wire_length_um,729005
kersantite_hme_store_only,bench_accesses_per_kcycle,1000
kersantite_hme_store_only,bench_page_lines,32
kersantite_hme_store_only,bench_peak_inflight,32
kersantite_hme_store_only,bench_starve_accesses_per_kcycle,985
kersantite_hme_store_only,cell_area_um2,14213.1
kersantite_hme_store_only,core_area_um2,31697.2
kersantite_hme_store_only,die_area_um2,33287.2
kersantite_hme_store_only,excepted_endpoints,436
kersantite_hme_store_only,exceptions,10
kersantite_hme_store_only,hold_slack_ns,0.006467
kersantite_hme_store_only,max_delays_ns,16.0833
kersantite_hme_store_only,period_ns,0.8333
kersantite_hme_store_only,power_mw,78.3775
kersantite_hme_store_only,setup_slack_ns,0.018961
kersantite_hme_store_only,synth_cells,87797
kersantite_hme_store_only,timed_endpoints,75386
kersantite_hme_store_only,wire_length_um,678500
