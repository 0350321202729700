# Top settings of stepping E0, read over flow/mrt.tcl. The derivation of each is in the plan's
# section on E0.
source $flow_dir/mrt-d0.tcl

# Clock tree
set ram_clock_gate 1
set ram_clock_gate_delay 40
set ram_clock_gate_cells {ICGx5_ASAP7_75t_L}
set ram_clock_tolerance 8
set spare_plan_file $flow_dir/spares-mrt-e0.tcl
set remove_setup_buffers 1
set layer_adjustments {M2 0.3 M3 0.2 M4 0.05 M5 0.1 M6 0.1 M7 0.1}
