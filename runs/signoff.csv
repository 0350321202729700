name,figure,value
mrt,bench_cycles_per_cell,4
mrt,bench_egress_cycles_per_flit,1
mrt,bench_latency_cycles,22
mrt,cell_area_um2,2244.9
mrt,core_area_um2,23175.9
mrt,die_area_um2,99274.3
mrt,excepted_endpoints,344
mrt,exceptions,10
mrt,hold_slack_ns,0.013118
mrt,max_delays_ns,0.943
mrt,period_ns,0.943
mrt,power_mw,218.959
mrt,setup_slack_ns,0.04081
mrt,synth_cells,10319
mrt,timed_endpoints,19351
mrt,wire_length_um,198600
mrt_subtree,bench_cycles_per_cell,4
mrt_subtree,bench_egress_cycles_per_flit,1
mrt_subtree,bench_latency_cycles,22
mrt_subtree,cell_area_um2,3906.58
mrt_subtree,core_area_um2,10887.2
mrt_subtree,die_area_um2,17971.9
mrt_subtree,excepted_endpoints,248
mrt_subtree,exceptions,6
mrt_subtree,hold_slack_ns,0.013406
mrt_subtree,max_delays_ns,0.943
mrt_subtree,period_ns,0.943
mrt_subtree,power_mw,49.1317
mrt_subtree,setup_slack_ns,0.16811
mrt_subtree,synth_cells,15968
mrt_subtree,timed_endpoints,29785
mrt_subtree,wire_length_um,267021
