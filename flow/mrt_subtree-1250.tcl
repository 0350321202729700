# Partition settings of the speed grade 1250, read over flow/mrt_subtree.tcl. The derivation of each
# is in the plan's section on the grade.

# Repair margins: the flow's constraints already carry the grade's 10 ps of hold uncertainty and
# 120 ps of data transition. The margins beyond them are the measured flow-to-sign-off and
# partition-alone-to-flat differences, as at 1.06 GHz.
set hold_margin 4
set slew_margin 5

# Placement
# With the grade's 120 ps transition the timing-driven placer kept 540 um2 of its own repair
# buffers (15% of the cell area, against 330 um2 at 1.06 GHz), which took utilization to 58.8%.
# Its repair passes are left virtual here, and the repair after placement buffers the final nets.
set place_timing_options {-keep_resize_below_overflow 0}

# Clock tree and global route
# Setup repair behind the tree met the last 9 ps on three egress outputs by some 3,500 buffers,
# which took utilization from 52.8% to 59.2%, while sizing alone reached +2.9 ps. It sizes and
# rebuilds logic here, adds no buffers, and stops at zero.
set setup_repair_options {-setup_margin -1 -skip_buffering}

# SRAM clocks
# Each queue RAM's clock offset was set from its own slack on the first grade layout: input setup
# at SS of 132 to 305 ps, input hold at FF with 10 ps of 6 to 40 ps, and read data 352 to 484 ps.
# Every RAM keeps its inputs' setup with the 50 ps advance, and less advance would only add hold
# buffers at its pin face, so each keeps it.
set ram_clock_advance 50
