# mrt B0 guard band for aging, on top of either mode's A0 constraints

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
