# Placement: timing-driven global placement, scan stitching by location, legalization and repair
source $::env(FLOW_DIR)/common.tcl
load_stage 3_scan SS
read_constraints 0
set_layout_rules

free_flow_ports

global_placement -timing_driven -density $place_density
report_stage 4_global_place

source $flow_dir/scan_stitch.tcl

# A buffer at every port, so that no port meets logic directly
# Nets of the straight ports run from a partition pin to the die edge. They take their port
# buffer in the margin between the two and are then kept from later repair, which would
# otherwise pull them into the spine.
set block [ord::get_db_block]
set straight {}
foreach bterm [$block getBTerms] {
  foreach pattern $straight_ports {
    if {[string match $pattern [$bterm getName]]} {
      lappend straight $bterm
      [$bterm getNet] setDoNotTouch 0
    }
  }
}
buffer_ports -inputs -outputs
foreach bterm $straight {
  set net [$bterm getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    foreach pin [[$iterm getInst] getITerms] {
      if {[[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 1
      }
    }
    [$iterm getInst] setDoNotTouch 1
  }
}

global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
check_placement

report_stage 4_place
save_stage 4_place 1
write_verilog $results/4_place.v
