name,figure,value
kersantite_hme,bench_accesses_per_kcycle,1000
kersantite_hme,bench_page_lines,32
kersantite_hme,bench_peak_inflight,32
kersantite_hme,bench_starve_accesses_per_kcycle,985
kersantite_hme,cell_area_um2,14158.1
kersantite_hme,core_area_um2,31697.2
kersantite_hme,die_area_um2,33287.2
kersantite_hme,excepted_endpoints,436
kersantite_hme,exceptions,10
kersantite_hme,hold_slack_ns,0.008829
kersantite_hme,max_delays_ns,16.1388
kersantite_hme,period_ns,0.8888
kersantite_hme,power_mw,101.634
kersantite_hme,setup_slack_ns,0.021616
kersantite_hme,synth_cells,86777
kersantite_hme,timed_endpoints,75518
kersantite_hme,wire_length_um,698176
kersantite_hme_eco,bench_accesses_per_kcycle,1000
kersantite_hme_eco,bench_page_lines,32
kersantite_hme_eco,bench_peak_inflight,32
kersantite_hme_eco,bench_starve_accesses_per_kcycle,985
kersantite_hme_eco,cell_area_um2,14159.9
kersantite_hme_eco,core_area_um2,31697.2
kersantite_hme_eco,die_area_um2,33287.2
kersantite_hme_eco,excepted_endpoints,436
kersantite_hme_eco,exceptions,10
kersantite_hme_eco,hold_slack_ns,0.008829
kersantite_hme_eco,max_delays_ns,16.1388
kersantite_hme_eco,period_ns,0.8888
kersantite_hme_eco,power_mw,101.637
kersantite_hme_eco,setup_slack_ns,0.021616
kersantite_hme_eco,synth_cells,86986
kersantite_hme_eco,timed_endpoints,75522
kersantite_hme_eco,wire_length_um,698702
