name,figure,value
pasid,bench_hit_throughput_pct,99.951
pasid,bench_setfill_fetches_per_handle_max,6
pasid,bench_setfill_outcome_cycles_max,1349
pasid,bench_setfill_request_fetches_max,1
pasid,cell_area_um2,10901.2
pasid,core_area_um2,33222.8
pasid,die_area_um2,34848.3
pasid,excepted_endpoints,42925
pasid,exceptions,26
pasid,hold_slack_ns,0.004738
pasid,max_delays_ns,0.8889
pasid,period_ns,0.8889
pasid,power_mw,139.521
pasid,setup_slack_ns,0.016981
pasid,synth_cells,56083
pasid,timed_endpoints,45691
pasid,wire_length_um,577386
