name,figure,value
pasid,bench_hit_throughput_pct,99.951
pasid,bench_setfill_fetches_per_handle_max,6
pasid,bench_setfill_outcome_cycles_max,1349
pasid,bench_setfill_request_fetches_max,1
pasid,cell_area_um2,10753.1
pasid,core_area_um2,33222.8
pasid,die_area_um2,34848.3
pasid,excepted_endpoints,42925
pasid,exceptions,26
pasid,hold_slack_ns,0.003644
pasid,max_delays_ns,0.8889
pasid,period_ns,0.8889
pasid,power_mw,139.674
pasid,setup_slack_ns,0.009908
pasid,synth_cells,56096
pasid,timed_endpoints,45744
pasid,wire_length_um,538986
