name,figure,value
kodiak_rdoq,bench_block_cycles,256
kodiak_rdoq,bench_lanes,4
kodiak_rdoq,bench_latency_cycles,274
kodiak_rdoq,block_cycles_over_target,0
kodiak_rdoq,cell_area_um2,10296.8
kodiak_rdoq,core_area_um2,26829.4
kodiak_rdoq,die_area_um2,27556.6
kodiak_rdoq,excepted_endpoints,0
kodiak_rdoq,exceptions,2
kodiak_rdoq,hold_slack_ns,0.012405
kodiak_rdoq,latency_cycles_over_target,-6
kodiak_rdoq,period_ns,1.176
kodiak_rdoq,power_mw,56.6981
kodiak_rdoq,setup_slack_ns,0.029683
kodiak_rdoq,synth_cells,64187
kodiak_rdoq,timed_endpoints,42022
kodiak_rdoq,wire_length_um,513885
