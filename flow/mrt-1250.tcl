# Top settings of the speed grade 1250, read over flow/mrt.tcl. The derivation of each is in the
# plan's section on the grade.

# Repair margins: the flow's constraints already carry the grade's 10 ps of hold uncertainty and
# 120 ps of data transition. The margins beyond them are the measured flow-to-sign-off and
# partition-alone-to-flat differences, as at 1.06 GHz.
set hold_margin 1
set slew_margin 5
