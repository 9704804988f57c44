name,figure,value
avellino_rfa,bench_lookup_latency_cycles,7
avellino_rfa,bench_lookup_rate,3.978
avellino_rfa,bench_workload_end_ns,3399.8
avellino_rfa,bench_workload_start_ns,1177.8
avellino_rfa,cell_area_um2,8514.65
avellino_rfa,core_area_um2,34456.6
avellino_rfa,die_area_um2,35263.2
avellino_rfa,excepted_endpoints,1224
avellino_rfa,exceptions,13
avellino_rfa,hold_slack_ns,0.007081
avellino_rfa,max_delays_ns,1.111
avellino_rfa,period_ns,1.111
avellino_rfa,power_mw,110.608
avellino_rfa,setup_slack_ns,0.019618
avellino_rfa,synth_cells,50394
avellino_rfa,timed_endpoints,43912
avellino_rfa,wire_length_um,568300
