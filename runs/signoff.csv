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
kodiak_rdoq,hold_slack_ns,0.016902
kodiak_rdoq,latency_cycles_over_target,-6
kodiak_rdoq,period_ns,1.176
kodiak_rdoq,power_mw,57.2053
kodiak_rdoq,setup_slack_ns,0.031781
kodiak_rdoq,synth_cells,64443
kodiak_rdoq,timed_endpoints,42252
kodiak_rdoq,wire_length_um,520597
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
kodiak_rdoq_1000,power_mw,62.686
kodiak_rdoq_1000,setup_slack_ns,0.033331
kodiak_rdoq_1000,synth_cells,68130
kodiak_rdoq_1000,timed_endpoints,42252
kodiak_rdoq_1000,wire_length_um,533602
