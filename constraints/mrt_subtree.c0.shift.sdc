# mrt_subtree scan shift mode, stepping C0 (ps, fF)
source [file join [file dirname [info script]] mrt_subtree.shift.sdc]
source [file join [file dirname [info script]] mrt_subtree.c0.common.sdc]
