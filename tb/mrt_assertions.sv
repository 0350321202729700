// Node and queue assertions, bound into the RTL for the simulator's assertion runs
bind mrt_node mrt_node_checker u_checker (.*, .enabled(mrt_tb.assertions_enabled));
bind mrt_queue mrt_queue_checker u_checker (.*, .enabled(mrt_tb.assertions_enabled));
