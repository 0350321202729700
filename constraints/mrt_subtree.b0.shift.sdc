# mrt_subtree scan shift mode, B0 (ps, fF)
source [file join [file dirname [info script]] mrt_subtree.shift.sdc]
source [file join [file dirname [info script]] mrt_subtree.b0.common.sdc]
