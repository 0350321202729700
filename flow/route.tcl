# Detailed route, only from a global route without overflow and with timing nearly met
source $::env(FLOW_DIR)/common.tcl

set channel [open $results/reports/6_groute.gate]
set gate [read $channel]
close $channel
if {[dict get $gate overflow] > $route_overflow_limit} {
  error "route: global route left an overflow of [dict get $gate overflow]"
}
if {[dict get $gate wns] < $route_gate_wns} {
  error "route: setup misses by [dict get $gate wns] at global route, beyond $route_gate_wns"
}

load_stage 6_groute $timing_corners
read_constraints 1
set_layout_rules
free_flow_ports

detailed_route -output_drc $results/reports/7_route.drc -bottom_routing_layer M2 \
  -top_routing_layer $top_routing_layer -verbose 1

# Repair on extracted wires
# Routed nets carry more resistance than the estimate that the global-route repair used (one SRAM
# data pin read 169 ps against 112 estimated), so slew and hold are mended once more on the
# extracted design and the nets that changed are routed again.
global_route -start_incremental
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
repair_design -slew_margin $slew_margin
repair_hold $hold_margin
detailed_placement
check_placement
connect_supplies
global_route -end_incremental
detailed_route -output_drc $results/reports/7_route.drc -bottom_routing_layer M2 \
  -top_routing_layer $top_routing_layer -verbose 1
check_antennas -report_file $results/reports/7_antenna.rpt

save_stage 7_route
