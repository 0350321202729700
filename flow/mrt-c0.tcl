# Top settings of stepping C0, read over flow/mrt.tcl. The derivation of each is in the plan's
# section on C0.

# Repair margins: the flow's constraints already carry B0's 10 ps of hold uncertainty and 120 ps of
# data transition. The margins beyond them are the measured flow-to-sign-off and
# partition-alone-to-flat differences, as at A0.
set hold_margin 1
set slew_margin 5

# Spare cells, created after global placement by flow/spares.tcl from this plan
set spare_plan_file $flow_dir/spares-mrt.tcl
