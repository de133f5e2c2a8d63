name,figure,value
buddleia_ecc,bench_merge_latency_cycles,10
buddleia_ecc,bench_read_latency_cycles,6
buddleia_ecc,bench_read_mbps,68012
buddleia_ecc,bench_write_mbps,68012
buddleia_ecc,cell_area_um2,10328.3
buddleia_ecc,cell_power_mw,20.6063
buddleia_ecc,core_area_um2,33537.6
buddleia_ecc,die_area_um2,35152.8
buddleia_ecc,excepted_endpoints,3540
buddleia_ecc,exceptions,16
buddleia_ecc,hold_slack_ns,0.004162
buddleia_ecc,max_delays_ns,0.941
buddleia_ecc,memory_power_mw,42.9419
buddleia_ecc,period_ns,0.941
buddleia_ecc,power_mw,63.5482
buddleia_ecc,setup_slack_ns,0.044862
buddleia_ecc,synth_cells,47241
buddleia_ecc,timed_endpoints,71110
buddleia_ecc,wire_length_um,740849
buddleia_ecc-1100,bench_log_race_lines,262
buddleia_ecc-1100,bench_merge_latency_cycles,10
buddleia_ecc-1100,bench_read_latency_cycles,6
buddleia_ecc-1100,bench_read_mbps,68012
buddleia_ecc-1100,bench_write_mbps,68012
buddleia_ecc-1100,cell_area_um2,10412
buddleia_ecc-1100,cell_power_mw,20.7036
buddleia_ecc-1100,core_area_um2,33537.6
buddleia_ecc-1100,die_area_um2,35152.8
buddleia_ecc-1100,excepted_endpoints,3544
buddleia_ecc-1100,exceptions,16
buddleia_ecc-1100,hold_slack_ns,0.004324
buddleia_ecc-1100,max_delays_ns,0.941
buddleia_ecc-1100,memory_power_mw,42.9469
buddleia_ecc-1100,period_ns,0.941
buddleia_ecc-1100,power_mw,63.6505
buddleia_ecc-1100,setup_slack_ns,0.061364
buddleia_ecc-1100,synth_cells,47616
buddleia_ecc-1100,timed_endpoints,71118
buddleia_ecc-1100,wire_length_um,753033
buddleia_ecc-log_overflow,bench_log_race_lines,262
buddleia_ecc-log_overflow,bench_merge_latency_cycles,10
buddleia_ecc-log_overflow,bench_read_latency_cycles,6
buddleia_ecc-log_overflow,bench_read_mbps,68012
buddleia_ecc-log_overflow,bench_write_mbps,68012
buddleia_ecc-log_overflow,cell_area_um2,10329.7
buddleia_ecc-log_overflow,cell_power_mw,20.6084
buddleia_ecc-log_overflow,core_area_um2,33537.6
buddleia_ecc-log_overflow,die_area_um2,35152.8
buddleia_ecc-log_overflow,excepted_endpoints,3544
buddleia_ecc-log_overflow,exceptions,16
buddleia_ecc-log_overflow,hold_slack_ns,0.004162
buddleia_ecc-log_overflow,max_delays_ns,0.941
buddleia_ecc-log_overflow,memory_power_mw,42.942
buddleia_ecc-log_overflow,period_ns,0.941
buddleia_ecc-log_overflow,power_mw,63.5504
buddleia_ecc-log_overflow,setup_slack_ns,0.044806
buddleia_ecc-log_overflow,synth_cells,47322
buddleia_ecc-log_overflow,timed_endpoints,71118
buddleia_ecc-log_overflow,wire_length_um,741700
buddleia_ecc-spare,bench_log_race_lines,262
buddleia_ecc-spare,bench_merge_latency_cycles,10
buddleia_ecc-spare,bench_read_latency_cycles,6
buddleia_ecc-spare,bench_read_mbps,68012
buddleia_ecc-spare,bench_write_mbps,68012
buddleia_ecc-spare,cell_area_um2,10561.7
buddleia_ecc-spare,cell_power_mw,20.654
buddleia_ecc-spare,core_area_um2,33537.6
buddleia_ecc-spare,die_area_um2,35152.8
buddleia_ecc-spare,excepted_endpoints,3544
buddleia_ecc-spare,exceptions,16
buddleia_ecc-spare,hold_slack_ns,0.004418
buddleia_ecc-spare,max_delays_ns,0.941
buddleia_ecc-spare,memory_power_mw,42.9484
buddleia_ecc-spare,period_ns,0.941
buddleia_ecc-spare,power_mw,63.6025
buddleia_ecc-spare,setup_slack_ns,0.087649
buddleia_ecc-spare,synth_cells,49299
buddleia_ecc-spare,timed_endpoints,71362
buddleia_ecc-spare,wire_length_um,736973
buddleia_ecc_1100,bench_log_race_lines,264
buddleia_ecc_1100,bench_merge_latency_cycles,10
buddleia_ecc_1100,bench_read_latency_cycles,6
buddleia_ecc_1100,bench_read_mbps,70407
buddleia_ecc_1100,bench_write_mbps,70407
buddleia_ecc_1100,cell_area_um2,10412
buddleia_ecc_1100,cell_power_mw,21.3301
buddleia_ecc_1100,core_area_um2,33537.6
buddleia_ecc_1100,die_area_um2,35152.8
buddleia_ecc_1100,excepted_endpoints,3544
buddleia_ecc_1100,exceptions,16
buddleia_ecc_1100,hold_slack_ns,0.004324
buddleia_ecc_1100,max_delays_ns,0.909
buddleia_ecc_1100,memory_power_mw,44.4805
buddleia_ecc_1100,period_ns,0.909
buddleia_ecc_1100,power_mw,65.8105
buddleia_ecc_1100,setup_slack_ns,0.029365
buddleia_ecc_1100,synth_cells,47616
buddleia_ecc_1100,timed_endpoints,71118
buddleia_ecc_1100,wire_length_um,753033
buddleia_ecc_1100-cdc,bench_log_race_lines,264
buddleia_ecc_1100-cdc,bench_merge_latency_cycles,10
buddleia_ecc_1100-cdc,bench_read_latency_cycles,6
buddleia_ecc_1100-cdc,bench_read_mbps,70407
buddleia_ecc_1100-cdc,bench_write_mbps,70407
buddleia_ecc_1100-cdc,cell_area_um2,10579.7
buddleia_ecc_1100-cdc,cell_power_mw,21.3134
buddleia_ecc_1100-cdc,core_area_um2,33537.6
buddleia_ecc_1100-cdc,die_area_um2,35152.8
buddleia_ecc_1100-cdc,excepted_endpoints,3556
buddleia_ecc_1100-cdc,exceptions,16
buddleia_ecc_1100-cdc,hold_slack_ns,0.003571
buddleia_ecc_1100-cdc,max_delays_ns,0.909
buddleia_ecc_1100-cdc,memory_power_mw,44.4768
buddleia_ecc_1100-cdc,period_ns,0.909
buddleia_ecc_1100-cdc,power_mw,65.7902
buddleia_ecc_1100-cdc,setup_slack_ns,0.029208
buddleia_ecc_1100-cdc,synth_cells,49319
buddleia_ecc_1100-cdc,timed_endpoints,71374
buddleia_ecc_1100-cdc,wire_length_um,730844
buddleia_ecc_1100-spare,bench_log_race_lines,264
buddleia_ecc_1100-spare,bench_merge_latency_cycles,10
buddleia_ecc_1100-spare,bench_read_latency_cycles,6
buddleia_ecc_1100-spare,bench_read_mbps,70407
buddleia_ecc_1100-spare,bench_write_mbps,70407
buddleia_ecc_1100-spare,cell_area_um2,10561.7
buddleia_ecc_1100-spare,cell_power_mw,21.2801
buddleia_ecc_1100-spare,core_area_um2,33537.6
buddleia_ecc_1100-spare,die_area_um2,35152.8
buddleia_ecc_1100-spare,excepted_endpoints,3544
buddleia_ecc_1100-spare,exceptions,16
buddleia_ecc_1100-spare,hold_slack_ns,0.004418
buddleia_ecc_1100-spare,max_delays_ns,0.909
buddleia_ecc_1100-spare,memory_power_mw,44.4822
buddleia_ecc_1100-spare,period_ns,0.909
buddleia_ecc_1100-spare,power_mw,65.7623
buddleia_ecc_1100-spare,setup_slack_ns,0.055649
buddleia_ecc_1100-spare,synth_cells,49299
buddleia_ecc_1100-spare,timed_endpoints,71362
buddleia_ecc_1100-spare,wire_length_um,736973
