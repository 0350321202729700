# Top settings of stepping D0, read over flow/mrt.tcl. The derivation of each is in the plan's
# section on D0.

# Spine
set spine_width 48.384
set queue_ram_places {
  ingress_queue {west north south}
  root_queue0 {west above_middle south}
  root_queue1 {east below_middle north}
}
set middle_band 40.0

# Placement
set fork_buffer_place north

# Repair margins: C0's constraints already carry B0's 10 ps of hold uncertainty and 120 ps of data
# transition. The margins beyond them are the measured flow-to-sign-off and partition-alone-to-flat
# differences, as on C0.
set hold_margin 1
set slew_margin 5

# Spare cells, created after global placement by flow/spares.tcl from C0's plan
set spare_plan_file $flow_dir/spares-mrt.tcl
