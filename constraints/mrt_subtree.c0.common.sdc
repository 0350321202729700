# mrt_subtree stepping C0: B0's aging guard band from the start, on top of either mode's A0 constraints

set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
