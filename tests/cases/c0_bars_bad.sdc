# Deliberately bad input for the C0 bars check: the partition's C0 functional constraints with a
# 100 ps clock transition, which the check must fail on
source [file join [file dirname [info script]] .. .. constraints mrt_subtree.c0.func.sdc]
set_max_transition 100 -clock_path [all_clocks]
