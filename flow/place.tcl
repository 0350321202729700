# Placement: timing-driven global placement, scan stitching by location, legalization and repair
source $::env(FLOW_DIR)/common.tcl
load_stage 3_scan SS
read_constraints 0
set_layout_rules

free_flow_ports

# Placement judges congestion against the capacity that global routing will have
if {$place_with_layer_adjustments} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

global_placement -timing_driven -density $place_density
report_stage 4_global_place

source $flow_dir/scan_stitch.tcl

# A buffer at every port, so that no port meets logic directly
buffer_ports -inputs -outputs

global_placement -incremental -density $place_density
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
check_placement

report_stage 4_place
save_stage 4_place 1
write_verilog $results/4_place.v
