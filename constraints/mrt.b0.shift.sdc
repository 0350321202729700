# mrt scan shift mode, B0 (ps, fF)
source [file join [file dirname [info script]] mrt.shift.sdc]
source [file join [file dirname [info script]] mrt.b0.common.sdc]
