# Spare cells of the top at stepping E0: C0's plan, with each site at the mean place of all of a
# unit's registers. In E0's placement the narrow registers of link 3 stood north of its data
# registers, 75 um from the farthest, over the plan's reach.
source [file join [file dirname [info script]] spares-mrt.tcl]
dict set spare_plan narrow_bits 256
