# mrt_subtree functional mode, B0 (ps, fF)
source [file join [file dirname [info script]] mrt_subtree.func.sdc]
source [file join [file dirname [info script]] mrt_subtree.b0.common.sdc]
