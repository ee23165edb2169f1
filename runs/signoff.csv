name,figure,value
kodiak_rdoq,bench_block_cycles,256
kodiak_rdoq,bench_lanes,4
kodiak_rdoq,bench_latency_cycles,274
kodiak_rdoq,block_cycles_over_target,0
kodiak_rdoq,cell_area_um2,10602.9
kodiak_rdoq,core_area_um2,26829.4
kodiak_rdoq,die_area_um2,27556.6
kodiak_rdoq,excepted_endpoints,0
kodiak_rdoq,exceptions,2
kodiak_rdoq,hold_slack_ns,0.017044
kodiak_rdoq,latency_cycles_over_target,-6
kodiak_rdoq,period_ns,1.176
kodiak_rdoq,power_mw,57.204
kodiak_rdoq,setup_slack_ns,0.031781
kodiak_rdoq,synth_cells,64187
kodiak_rdoq,timed_endpoints,42250
kodiak_rdoq,wire_length_um,519691
kodiak_rdoq_1000,bench_block_cycles,256
kodiak_rdoq_1000,bench_lanes,4
kodiak_rdoq_1000,bench_latency_cycles,274
kodiak_rdoq_1000,block_cycles_over_target,0
kodiak_rdoq_1000,cell_area_um2,10961.6
kodiak_rdoq_1000,core_area_um2,26829.4
kodiak_rdoq_1000,die_area_um2,27556.6
kodiak_rdoq_1000,excepted_endpoints,0
kodiak_rdoq_1000,exceptions,2
kodiak_rdoq_1000,hold_slack_ns,0.017218
kodiak_rdoq_1000,latency_cycles_over_target,-6
kodiak_rdoq_1000,period_ns,1
kodiak_rdoq_1000,power_mw,62.685
kodiak_rdoq_1000,setup_slack_ns,0.033718
kodiak_rdoq_1000,synth_cells,68035
kodiak_rdoq_1000,timed_endpoints,42250
kodiak_rdoq_1000,wire_length_um,532697
kodiak_rdoq_1000_errctl,bench_block_cycles,256
kodiak_rdoq_1000_errctl,bench_lanes,4
kodiak_rdoq_1000_errctl,bench_latency_cycles,274
kodiak_rdoq_1000_errctl,block_cycles_over_target,0
kodiak_rdoq_1000_errctl,cell_area_um2,10961.6
kodiak_rdoq_1000_errctl,core_area_um2,26829.4
kodiak_rdoq_1000_errctl,die_area_um2,27556.6
kodiak_rdoq_1000_errctl,excepted_endpoints,0
kodiak_rdoq_1000_errctl,exceptions,2
kodiak_rdoq_1000_errctl,hold_slack_ns,0.017218
kodiak_rdoq_1000_errctl,latency_cycles_over_target,-6
kodiak_rdoq_1000_errctl,period_ns,1
kodiak_rdoq_1000_errctl,power_mw,62.686
kodiak_rdoq_1000_errctl,setup_slack_ns,0.033331
kodiak_rdoq_1000_errctl,synth_cells,68130
kodiak_rdoq_1000_errctl,timed_endpoints,42252
kodiak_rdoq_1000_errctl,wire_length_um,533602
kodiak_rdoq_compact,bench_block_cycles,256
kodiak_rdoq_compact,bench_lanes,4
kodiak_rdoq_compact,bench_latency_cycles,274
kodiak_rdoq_compact,block_cycles_over_target,0
kodiak_rdoq_compact,cell_area_um2,10531.7
kodiak_rdoq_compact,core_area_um2,19951.3
kodiak_rdoq_compact,die_area_um2,21947
kodiak_rdoq_compact,excepted_endpoints,0
kodiak_rdoq_compact,exceptions,2
kodiak_rdoq_compact,hold_slack_ns,0.015987
kodiak_rdoq_compact,latency_cycles_over_target,-6
kodiak_rdoq_compact,period_ns,1.176
kodiak_rdoq_compact,power_mw,56.9087
kodiak_rdoq_compact,setup_slack_ns,0.031078
kodiak_rdoq_compact,synth_cells,64443
kodiak_rdoq_compact,timed_endpoints,42238
kodiak_rdoq_compact,wire_length_um,466574
kodiak_rdoq_errctl,bench_block_cycles,256
kodiak_rdoq_errctl,bench_lanes,4
kodiak_rdoq_errctl,bench_latency_cycles,274
kodiak_rdoq_errctl,block_cycles_over_target,0
kodiak_rdoq_errctl,cell_area_um2,10602.9
kodiak_rdoq_errctl,core_area_um2,26829.4
kodiak_rdoq_errctl,die_area_um2,27556.6
kodiak_rdoq_errctl,excepted_endpoints,0
kodiak_rdoq_errctl,exceptions,2
kodiak_rdoq_errctl,hold_slack_ns,0.016902
kodiak_rdoq_errctl,latency_cycles_over_target,-6
kodiak_rdoq_errctl,period_ns,1.176
kodiak_rdoq_errctl,power_mw,57.2053
kodiak_rdoq_errctl,setup_slack_ns,0.031781
kodiak_rdoq_errctl,synth_cells,64443
kodiak_rdoq_errctl,timed_endpoints,42252
kodiak_rdoq_errctl,wire_length_um,520597
kodiak_rdoq_x8,bench_block_cycles,128
kodiak_rdoq_x8,bench_lanes,8
kodiak_rdoq_x8,bench_latency_cycles,150
kodiak_rdoq_x8,block_cycles_over_target,0
kodiak_rdoq_x8,cell_area_um2,19831.1
kodiak_rdoq_x8,core_area_um2,42487.1
kodiak_rdoq_x8,die_area_um2,43401
kodiak_rdoq_x8,excepted_endpoints,0
kodiak_rdoq_x8,exceptions,2
kodiak_rdoq_x8,hold_slack_ns,0.01617
kodiak_rdoq_x8,latency_cycles_over_target,-2
kodiak_rdoq_x8,period_ns,1.176
kodiak_rdoq_x8,power_mw,81.5942
kodiak_rdoq_x8,setup_slack_ns,0.030176
kodiak_rdoq_x8,synth_cells,124962
kodiak_rdoq_x8,timed_endpoints,76870
kodiak_rdoq_x8,wire_length_um,1.03575e+06
kodiak_rdoq_table_reset,bench_block_cycles,256
kodiak_rdoq_table_reset,bench_lanes,4
kodiak_rdoq_table_reset,bench_latency_cycles,274
kodiak_rdoq_table_reset,block_cycles_over_target,0
kodiak_rdoq_table_reset,cell_area_um2,10602.9
kodiak_rdoq_table_reset,core_area_um2,26829.4
kodiak_rdoq_table_reset,die_area_um2,27556.6
kodiak_rdoq_table_reset,excepted_endpoints,0
kodiak_rdoq_table_reset,exceptions,2
kodiak_rdoq_table_reset,hold_slack_ns,0.016902
kodiak_rdoq_table_reset,latency_cycles_over_target,-6
kodiak_rdoq_table_reset,period_ns,1.176
kodiak_rdoq_table_reset,power_mw,57.2054
kodiak_rdoq_table_reset,setup_slack_ns,0.031781
kodiak_rdoq_table_reset,synth_cells,64179
kodiak_rdoq_table_reset,timed_endpoints,42252
kodiak_rdoq_table_reset,wire_length_um,520645
kodiak_rdoq_1000_table_reset,bench_block_cycles,256
kodiak_rdoq_1000_table_reset,bench_lanes,4
kodiak_rdoq_1000_table_reset,bench_latency_cycles,274
kodiak_rdoq_1000_table_reset,block_cycles_over_target,0
kodiak_rdoq_1000_table_reset,cell_area_um2,10961.6
kodiak_rdoq_1000_table_reset,core_area_um2,26829.4
kodiak_rdoq_1000_table_reset,die_area_um2,27556.6
kodiak_rdoq_1000_table_reset,excepted_endpoints,0
kodiak_rdoq_1000_table_reset,exceptions,2
kodiak_rdoq_1000_table_reset,hold_slack_ns,0.017218
kodiak_rdoq_1000_table_reset,latency_cycles_over_target,-6
kodiak_rdoq_1000_table_reset,period_ns,1
kodiak_rdoq_1000_table_reset,power_mw,62.6861
kodiak_rdoq_1000_table_reset,setup_slack_ns,0.033331
kodiak_rdoq_1000_table_reset,synth_cells,67755
kodiak_rdoq_1000_table_reset,timed_endpoints,42252
kodiak_rdoq_1000_table_reset,wire_length_um,533668
kodiak_rdoq_compact_table_reset,bench_block_cycles,256
kodiak_rdoq_compact_table_reset,bench_lanes,4
kodiak_rdoq_compact_table_reset,bench_latency_cycles,274
kodiak_rdoq_compact_table_reset,block_cycles_over_target,0
kodiak_rdoq_compact_table_reset,cell_area_um2,10531.7
kodiak_rdoq_compact_table_reset,core_area_um2,19951.3
kodiak_rdoq_compact_table_reset,die_area_um2,21947
kodiak_rdoq_compact_table_reset,excepted_endpoints,0
kodiak_rdoq_compact_table_reset,exceptions,2
kodiak_rdoq_compact_table_reset,hold_slack_ns,0.015987
kodiak_rdoq_compact_table_reset,latency_cycles_over_target,-6
kodiak_rdoq_compact_table_reset,period_ns,1.176
kodiak_rdoq_compact_table_reset,power_mw,56.9088
kodiak_rdoq_compact_table_reset,setup_slack_ns,0.031078
kodiak_rdoq_compact_table_reset,synth_cells,64179
kodiak_rdoq_compact_table_reset,timed_endpoints,42238
kodiak_rdoq_compact_table_reset,wire_length_um,466678
kodiak_rdoq_x8_table_reset,bench_block_cycles,128
kodiak_rdoq_x8_table_reset,bench_lanes,8
kodiak_rdoq_x8_table_reset,bench_latency_cycles,150
kodiak_rdoq_x8_table_reset,block_cycles_over_target,0
kodiak_rdoq_x8_table_reset,cell_area_um2,19831.1
kodiak_rdoq_x8_table_reset,core_area_um2,42487.1
kodiak_rdoq_x8_table_reset,die_area_um2,43401
kodiak_rdoq_x8_table_reset,excepted_endpoints,0
kodiak_rdoq_x8_table_reset,exceptions,2
kodiak_rdoq_x8_table_reset,hold_slack_ns,0.01617
kodiak_rdoq_x8_table_reset,latency_cycles_over_target,-2
kodiak_rdoq_x8_table_reset,period_ns,1.176
kodiak_rdoq_x8_table_reset,power_mw,81.5943
kodiak_rdoq_x8_table_reset,setup_slack_ns,0.030176
kodiak_rdoq_x8_table_reset,synth_cells,125143
kodiak_rdoq_x8_table_reset,timed_endpoints,76870
kodiak_rdoq_x8_table_reset,wire_length_um,1.03584e+06
