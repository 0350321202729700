name,figure,value
mrt,bench_cycles_per_cell,4
mrt,bench_egress_cycles_per_flit,1
mrt,bench_latency_cycles,22
mrt,cell_area_um2,2571.27
mrt,core_area_um2,99179.2
mrt,die_area_um2,99274.3
mrt,excepted_endpoints,344
mrt,exceptions,10
mrt,hold_slack_ns,0.013945
mrt,max_delays_ns,0.943
mrt,period_ns,0.943
mrt,power_mw,219.358
mrt,setup_slack_ns,0.023938
mrt,synth_cells,10319
mrt,timed_endpoints,19351
mrt,wire_length_um,202448
mrt-b0,bench_cycles_per_cell,4
mrt-b0,bench_egress_cycles_per_flit,1
mrt-b0,bench_latency_cycles,22
mrt-b0,cell_area_um2,2571.27
mrt-b0,core_area_um2,99179.2
mrt-b0,die_area_um2,99274.3
mrt-b0,excepted_endpoints,344
mrt-b0,exceptions,10
mrt-b0,hold_slack_ns,0.008945
mrt-b0,max_delays_ns,0.943
mrt-b0,period_ns,0.943
mrt-b0,power_mw,219.358
mrt-b0,setup_slack_ns,0.023938
mrt-b0,synth_cells,10319
mrt-b0,timed_endpoints,19351
mrt-b0,wire_length_um,202448
mrt_subtree,bench_cycles_per_cell,4
mrt_subtree,bench_egress_cycles_per_flit,1
mrt_subtree,bench_latency_cycles,22
mrt_subtree,cell_area_um2,3892.01
mrt_subtree,core_area_um2,10887.2
mrt_subtree,die_area_um2,17971.9
mrt_subtree,excepted_endpoints,248
mrt_subtree,exceptions,6
mrt_subtree,hold_slack_ns,0.014198
mrt_subtree,max_delays_ns,0.943
mrt_subtree,period_ns,0.943
mrt_subtree,power_mw,48.9652
mrt_subtree,setup_slack_ns,0.157402
mrt_subtree,synth_cells,15968
mrt_subtree,timed_endpoints,29785
mrt_subtree,wire_length_um,255628
mrt_subtree-b0,bench_cycles_per_cell,4
mrt_subtree-b0,bench_egress_cycles_per_flit,1
mrt_subtree-b0,bench_latency_cycles,22
mrt_subtree-b0,cell_area_um2,3892.01
mrt_subtree-b0,core_area_um2,10887.2
mrt_subtree-b0,die_area_um2,17971.9
mrt_subtree-b0,excepted_endpoints,248
mrt_subtree-b0,exceptions,6
mrt_subtree-b0,hold_slack_ns,0.009198
mrt_subtree-b0,max_delays_ns,0.943
mrt_subtree-b0,period_ns,0.943
mrt_subtree-b0,power_mw,48.9652
mrt_subtree-b0,setup_slack_ns,0.157402
mrt_subtree-b0,synth_cells,15968
mrt_subtree-b0,timed_endpoints,29785
mrt_subtree-b0,wire_length_um,255628
