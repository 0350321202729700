name,figure,value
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
