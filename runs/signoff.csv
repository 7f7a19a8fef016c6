name,figure,value
svw,bench_latency_cycles,12
svw,bench_steps_per_cycle,4
svw,cell_area_um2,11890.4
svw,core_area_um2,39032.4
svw,die_area_um2,39890.9
svw,excepted_endpoints,5710
svw,exceptions,8
svw,hold_slack_ns,0.000859
svw,max_delays_ns,10.8888
svw,period_ns,0.8888
svw,power_mw,112.884
svw,setup_slack_ns,0.003935
svw,synth_cells,73003
svw,timed_endpoints,53609
svw,wire_length_um,591017
svw_ready,bench_latency_cycles,12
svw_ready,bench_steps_per_cycle,4
svw_ready,cell_area_um2,11890.6
svw_ready,core_area_um2,39032.4
svw_ready,die_area_um2,39890.9
svw_ready,excepted_endpoints,5728
svw_ready,exceptions,8
svw_ready,hold_slack_ns,0.000209
svw_ready,max_delays_ns,10.8888
svw_ready,period_ns,0.8888
svw_ready,power_mw,112.885
svw_ready,setup_slack_ns,0.003939
svw_ready,synth_cells,73303
svw_ready,timed_endpoints,53609
svw_ready,wire_length_um,591025
svw_strip,bench_latency_cycles,12
svw_strip,bench_steps_per_cycle,4
svw_strip,cell_area_um2,11946.7
svw_strip,core_area_um2,34756.4
svw_strip,die_area_um2,35569.4
svw_strip,excepted_endpoints,5710
svw_strip,exceptions,8
svw_strip,hold_slack_ns,0.002695
svw_strip,max_delays_ns,10.8888
svw_strip,period_ns,0.8888
svw_strip,power_mw,112.128
svw_strip,setup_slack_ns,0.000385
svw_strip,synth_cells,73003
svw_strip,timed_endpoints,53609
svw_strip,wire_length_um,593253
svw_strip_ready,bench_latency_cycles,12
svw_strip_ready,bench_steps_per_cycle,4
svw_strip_ready,cell_area_um2,11946.8
svw_strip_ready,core_area_um2,34756.4
svw_strip_ready,die_area_um2,35569.4
svw_strip_ready,excepted_endpoints,5728
svw_strip_ready,exceptions,8
svw_strip_ready,hold_slack_ns,0.002695
svw_strip_ready,max_delays_ns,10.8888
svw_strip_ready,period_ns,0.8888
svw_strip_ready,power_mw,112.129
svw_strip_ready,setup_slack_ns,0.000385
svw_strip_ready,synth_cells,73303
svw_strip_ready,timed_endpoints,53609
svw_strip_ready,wire_length_um,593255
svw_strip_sync,bench_latency_cycles,12
svw_strip_sync,bench_steps_per_cycle,4
svw_strip_sync,cell_area_um2,11947.1
svw_strip_sync,core_area_um2,34756.4
svw_strip_sync,die_area_um2,35569.4
svw_strip_sync,excepted_endpoints,6
svw_strip_sync,exceptions,5
svw_strip_sync,hold_slack_ns,0.002694
svw_strip_sync,max_delays_ns,0.8888
svw_strip_sync,period_ns,0.8888
svw_strip_sync,power_mw,112.129
svw_strip_sync,setup_slack_ns,0.000385
svw_strip_sync,synth_cells,73303
svw_strip_sync,timed_endpoints,66153
svw_strip_sync,wire_length_um,593301
svw_sync,bench_latency_cycles,12
svw_sync,bench_steps_per_cycle,4
svw_sync,cell_area_um2,11890.8
svw_sync,core_area_um2,39032.4
svw_sync,die_area_um2,39890.9
svw_sync,excepted_endpoints,6
svw_sync,exceptions,5
svw_sync,hold_slack_ns,0.000209
svw_sync,max_delays_ns,0.8888
svw_sync,period_ns,0.8888
svw_sync,power_mw,112.885
svw_sync,setup_slack_ns,0.003939
svw_sync,synth_cells,73303
svw_sync,timed_endpoints,66153
svw_sync,wire_length_um,591045
