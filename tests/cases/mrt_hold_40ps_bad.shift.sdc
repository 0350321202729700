# B0 shift constraints with 40 ps of hold uncertainty, which flat timing of the B0 layout must fail
source [file join [file dirname [info script]] .. .. constraints mrt.b0.shift.sdc]
set_clock_uncertainty -hold 40 [all_clocks]
