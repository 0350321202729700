# Partition settings of stepping C0, read over flow/mrt_subtree.tcl. The derivation of each is in
# the plan's section on C0.

# Repair margins: the flow's constraints already carry B0's 10 ps of hold uncertainty and 120 ps of
# data transition. The margins beyond them are the measured flow-to-sign-off and
# partition-alone-to-flat differences, as at A0.
set hold_margin 4
set slew_margin 5

# Spare cells, created after global placement by flow/spares.tcl from this plan
set spare_plan_file $flow_dir/spares-mrt_subtree.tcl

# Placement
# With B0's 120 ps transition in the flow's constraints, the timing-driven placer kept its own
# repair buffers, as it did for the speed grade 1250: the first C0 placement had 25,614 cells and
# 58.7% utilization against A0's 22,488 and 54.6%. Its repair passes are left virtual here, and the
# repair after placement buffers the final nets.
set place_timing_options {-keep_resize_below_overflow 0}

# Shared write data
# With the 120 ps transition, slew repair split the third-level forks' 75 um branches with buffers
# at the west units' mouth onto the channel, and global route then left two gcells there at 16 of
# 16 horizontal tracks (overflow 2, with and without the spares). The stronger fork buffer takes
# 128 of the 2,797 cells out of that strip (x 30 to 40 um), and global route then passes with A0's
# layer adjustments.
set fork_buffer_cell BUFx6f_ASAP7_75t_L

# Static ports
# Slew repair skipped the inverted test_mode net, which held constant in func reached 316 ps at
# SS over 80 um in sign-off.
set flow_static_ports {test_mode}
