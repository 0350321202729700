# mrt functional mode, stepping C0 (ps, fF)
source [file join [file dirname [info script]] mrt.func.sdc]
source [file join [file dirname [info script]] mrt.c0.common.sdc]
