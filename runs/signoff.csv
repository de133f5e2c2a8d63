name,figure,value
buddleia_ecc,bench_merge_latency_cycles,10
buddleia_ecc,bench_read_latency_cycles,6
buddleia_ecc,bench_read_mbps,68012
buddleia_ecc,bench_write_mbps,68012
buddleia_ecc,cell_area_um2,10673.3
buddleia_ecc,core_area_um2,33663.8
buddleia_ecc,die_area_um2,35281.4
buddleia_ecc,excepted_endpoints,6580
buddleia_ecc,exceptions,16
buddleia_ecc,hold_slack_ns,0.009192
buddleia_ecc,max_delays_ns,0.941
buddleia_ecc,period_ns,0.941
buddleia_ecc,power_mw,73.5663
buddleia_ecc,setup_slack_ns,0.057966
buddleia_ecc,synth_cells,48262
buddleia_ecc,timed_endpoints,70990
buddleia_ecc,wire_length_um,685951
