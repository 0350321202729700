# mrt_subtree functional mode, stepping C0 (ps, fF)
source [file join [file dirname [info script]] mrt_subtree.func.sdc]
source [file join [file dirname [info script]] mrt_subtree.c0.common.sdc]
