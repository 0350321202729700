# Top settings of the speed grade 1250, read over flow/mrt.tcl. The derivation of each is in the
# plan's section on the grade.

# Repair margins: the flow's constraints already carry the grade's 10 ps of hold uncertainty and
# 120 ps of data transition. The margins beyond them are the measured flow-to-sign-off and
# partition-alone-to-flat differences, as at 1.06 GHz.
set hold_margin 1
set slew_margin 5

# SRAM clocks
# Each queue RAM's clock offset was set from its own slack on the first grade layout: input setup
# at SS of 145 to 248 ps, input hold at FF with 10 ps of 14 to 25 ps, and read data 302 to 468 ps.
# Every RAM keeps its inputs' setup with the 50 ps advance, and less advance would only add hold
# buffers at its pin face, so each keeps it.
set ram_clock_advance 50
