name,figure,value
pasid,bench_hit_throughput_pct,99.951
pasid,bench_setfill_fetches_per_handle_max,5
pasid,bench_setfill_outcome_cycles_max,1591
pasid,bench_setfill_request_fetches_max,2
pasid,cell_area_um2,10844
pasid,core_area_um2,33222.8
pasid,die_area_um2,34848.3
pasid,excepted_endpoints,42535
pasid,exceptions,26
pasid,hold_slack_ns,0.007914
pasid,max_delays_ns,0.8889
pasid,period_ns,0.8889
pasid,power_mw,139.764
pasid,setup_slack_ns,0.011858
pasid,synth_cells,55139
pasid,timed_endpoints,45301
pasid,wire_length_um,570555
