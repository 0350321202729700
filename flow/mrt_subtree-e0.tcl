# Partition settings of stepping E0, read over flow/mrt_subtree.tcl. The derivation of each is in the
# plan's section on E0.
source $flow_dir/mrt_subtree-c0.tcl

# Clock tree
# Each queue RAM's clock gate stands beside the RAM's clock pin and is tapped from the tree like the
# RAM clock buffer it replaces.
set ram_clock_gate 1
set ram_clock_gate_delay 40
set ram_clock_gate_cells {ICGx5_ASAP7_75t_L}
set ram_clock_tolerance 8
set layer_adjustments {M2 0.2 M3 0.1 M4 0.0 M5 0.05 M6 0.1}
