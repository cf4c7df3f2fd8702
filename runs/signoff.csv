name,figure,value
pasid,bench_hit_throughput_pct,100
pasid,cell_area_um2,10494.2
pasid,core_area_um2,33222.8
pasid,die_area_um2,34848.3
pasid,excepted_endpoints,42145
pasid,exceptions,26
pasid,hold_slack_ns,0.007969
pasid,max_delays_ns,0.8889
pasid,period_ns,0.8889
pasid,power_mw,139.468
pasid,setup_slack_ns,0.019773
pasid,synth_cells,53562
pasid,timed_endpoints,44911
pasid,wire_length_um,568903
