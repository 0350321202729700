name,figure,value
mrt,bench_cycles_per_cell,4
mrt,bench_egress_cycles_per_flit,1
mrt,bench_latency_cycles,22
mrt,cell_area_um2,2690.93
mrt,core_area_um2,99179.2
mrt,die_area_um2,99274.3
mrt,excepted_endpoints,344
mrt,exceptions,13
mrt,hold_slack_ns,0.008659
mrt,max_delays_ns,0.943
mrt,period_ns,0.943
mrt,power_mw,219.591
mrt,setup_slack_ns,0.087154
mrt,synth_cells,10319
mrt,timed_endpoints,22482
mrt,wire_length_um,203391
mrt-1250,bench_cycles_per_cell,4
mrt-1250,bench_egress_cycles_per_flit,1
mrt-1250,bench_latency_cycles,22
mrt-1250,cell_area_um2,2738.96
mrt-1250,core_area_um2,99179.2
mrt-1250,die_area_um2,99274.3
mrt-1250,excepted_endpoints,344
mrt-1250,exceptions,13
mrt-1250,hold_slack_ns,0.000365
mrt-1250,max_delays_ns,0.8
mrt-1250,period_ns,0.8
mrt-1250,power_mw,240.228
mrt-1250,setup_slack_ns,0.069043
mrt-1250,synth_cells,10707
mrt-1250,timed_endpoints,22482
mrt-1250,wire_length_um,204217
mrt-b0,bench_cycles_per_cell,4
mrt-b0,bench_egress_cycles_per_flit,1
mrt-b0,bench_latency_cycles,22
mrt-b0,cell_area_um2,2690.93
mrt-b0,core_area_um2,99179.2
mrt-b0,die_area_um2,99274.3
mrt-b0,excepted_endpoints,344
mrt-b0,exceptions,13
mrt-b0,hold_slack_ns,0.003659
mrt-b0,max_delays_ns,0.943
mrt-b0,period_ns,0.943
mrt-b0,power_mw,219.627
mrt-b0,setup_slack_ns,0.087169
mrt-b0,synth_cells,10319
mrt-b0,timed_endpoints,22482
mrt-b0,wire_length_um,203391
mrt-c0,bench_cycles_per_cell,4
mrt-c0,bench_egress_cycles_per_flit,1
mrt-c0,bench_latency_cycles,22
mrt-c0,cell_area_um2,2739.99
mrt-c0,core_area_um2,99179.2
mrt-c0,die_area_um2,99274.3
mrt-c0,excepted_endpoints,344
mrt-c0,exceptions,13
mrt-c0,hold_slack_ns,0.002181
mrt-c0,max_delays_ns,0.943
mrt-c0,period_ns,0.943
mrt-c0,power_mw,219.793
mrt-c0,setup_slack_ns,0.101757
mrt-c0,synth_cells,10319
mrt-c0,timed_endpoints,22530
mrt-c0,wire_length_um,203334
mrt-c1,bench_cycles_per_cell,4
mrt-c1,bench_egress_cycles_per_flit,1
mrt-c1,bench_latency_cycles,22
mrt-c1,cell_area_um2,2739.99
mrt-c1,core_area_um2,99179.2
mrt-c1,die_area_um2,99274.3
mrt-c1,excepted_endpoints,348
mrt-c1,exceptions,13
mrt-c1,hold_slack_ns,0.002181
mrt-c1,max_delays_ns,0.943
mrt-c1,period_ns,0.943
mrt-c1,power_mw,219.793
mrt-c1,setup_slack_ns,0.101757
mrt-c1,synth_cells,10326
mrt-c1,timed_endpoints,22534
mrt-c1,wire_length_um,203810
mrt-d0,bench_cycles_per_cell,4
mrt-d0,bench_egress_cycles_per_flit,1
mrt-d0,bench_latency_cycles,22
mrt-d0,cell_area_um2,2834.67
mrt-d0,core_area_um2,93044.4
mrt-d0,die_area_um2,93133.6
mrt-d0,excepted_endpoints,348
mrt-d0,exceptions,13
mrt-d0,hold_slack_ns,0.000711
mrt-d0,max_delays_ns,0.943
mrt-d0,period_ns,0.943
mrt-d0,power_mw,220.096
mrt-d0,setup_slack_ns,0.081456
mrt-d0,synth_cells,10452
mrt-d0,timed_endpoints,22540
mrt-d0,wire_length_um,222719
mrt-e0,bench_cycles_per_cell,4
mrt-e0,bench_egress_cycles_per_flit,1
mrt-e0,bench_latency_cycles,22
mrt-e0,cell_area_um2,2656.78
mrt-e0,core_area_um2,93044.4
mrt-e0,die_area_um2,93133.6
mrt-e0,excepted_endpoints,348
mrt-e0,exceptions,13
mrt-e0,hold_slack_ns,0.002424
mrt-e0,max_delays_ns,0.943
mrt-e0,period_ns,0.943
mrt-e0,power_mw,188.986
mrt-e0,setup_slack_ns,0.090803
mrt-e0,synth_cells,10413
mrt-e0,timed_endpoints,22549
mrt-e0,wire_length_um,218407
mrt_subtree,bench_cycles_per_cell,4
mrt_subtree,bench_egress_cycles_per_flit,1
mrt_subtree,bench_latency_cycles,22
mrt_subtree,cell_area_um2,3852.23
mrt_subtree,core_area_um2,10887.2
mrt_subtree,die_area_um2,17971.9
mrt_subtree,excepted_endpoints,248
mrt_subtree,exceptions,5
mrt_subtree,hold_slack_ns,0.006547
mrt_subtree,max_delays_ns,0.943
mrt_subtree,period_ns,0.943
mrt_subtree,power_mw,48.9586
mrt_subtree,setup_slack_ns,0.180685
mrt_subtree,synth_cells,15968
mrt_subtree,timed_endpoints,36066
mrt_subtree,wire_length_um,259689
mrt_subtree-1250,bench_cycles_per_cell,4
mrt_subtree-1250,bench_egress_cycles_per_flit,1
mrt_subtree-1250,bench_latency_cycles,22
mrt_subtree-1250,cell_area_um2,3903.3
mrt_subtree-1250,core_area_um2,10887.2
mrt_subtree-1250,die_area_um2,17971.9
mrt_subtree-1250,excepted_endpoints,248
mrt_subtree-1250,exceptions,5
mrt_subtree-1250,hold_slack_ns,0.003452
mrt_subtree-1250,max_delays_ns,0.8
mrt_subtree-1250,period_ns,0.8
mrt_subtree-1250,power_mw,53.5579
mrt_subtree-1250,setup_slack_ns,0.086859
mrt_subtree-1250,synth_cells,15960
mrt_subtree-1250,timed_endpoints,36066
mrt_subtree-1250,wire_length_um,268054
mrt_subtree-b0,bench_cycles_per_cell,4
mrt_subtree-b0,bench_egress_cycles_per_flit,1
mrt_subtree-b0,bench_latency_cycles,22
mrt_subtree-b0,cell_area_um2,3856.13
mrt_subtree-b0,core_area_um2,10887.2
mrt_subtree-b0,die_area_um2,17971.9
mrt_subtree-b0,excepted_endpoints,248
mrt_subtree-b0,exceptions,5
mrt_subtree-b0,hold_slack_ns,0.003087
mrt_subtree-b0,max_delays_ns,0.943
mrt_subtree-b0,period_ns,0.943
mrt_subtree-b0,power_mw,48.9676
mrt_subtree-b0,setup_slack_ns,0.180478
mrt_subtree-b0,synth_cells,15968
mrt_subtree-b0,timed_endpoints,36066
mrt_subtree-b0,wire_length_um,259755
mrt_subtree-c0,bench_cycles_per_cell,4
mrt_subtree-c0,bench_egress_cycles_per_flit,1
mrt_subtree-c0,bench_latency_cycles,22
mrt_subtree-c0,cell_area_um2,3840.63
mrt_subtree-c0,core_area_um2,10887.2
mrt_subtree-c0,die_area_um2,17971.9
mrt_subtree-c0,excepted_endpoints,248
mrt_subtree-c0,exceptions,5
mrt_subtree-c0,hold_slack_ns,0.003433
mrt_subtree-c0,max_delays_ns,0.943
mrt_subtree-c0,period_ns,0.943
mrt_subtree-c0,power_mw,48.9939
mrt_subtree-c0,setup_slack_ns,0.10547
mrt_subtree-c0,synth_cells,15968
mrt_subtree-c0,timed_endpoints,36111
mrt_subtree-c0,wire_length_um,264819
mrt_subtree-e0,bench_cycles_per_cell,4
mrt_subtree-e0,bench_egress_cycles_per_flit,1
mrt_subtree-e0,bench_latency_cycles,22
mrt_subtree-e0,cell_area_um2,3838.58
mrt_subtree-e0,core_area_um2,10887.2
mrt_subtree-e0,die_area_um2,17971.9
mrt_subtree-e0,excepted_endpoints,248
mrt_subtree-e0,exceptions,5
mrt_subtree-e0,hold_slack_ns,0.004121
mrt_subtree-e0,max_delays_ns,0.943
mrt_subtree-e0,period_ns,0.943
mrt_subtree-e0,power_mw,41.9512
mrt_subtree-e0,setup_slack_ns,0.15297
mrt_subtree-e0,synth_cells,15948
mrt_subtree-e0,timed_endpoints,36135
mrt_subtree-e0,wire_length_um,266960
