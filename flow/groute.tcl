# Global route: congestion, then timing repair on the routed estimates
source $::env(FLOW_DIR)/common.tcl
load_stage 5_cts $timing_corners
read_constraints 1
set_layout_rules
free_flow_ports

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 100 -verbose -congestion_report_file $results/reports/6_congestion.rpt

# A level may take out the setup repair's buffers from before the tree, which timed against estimated
# wires, and let the repair below put back those that the routed estimate still needs
if {[info exists remove_setup_buffers] && $remove_setup_buffers} {
  set names [lmap cell [get_cells -quiet rebuffer*] {get_full_name $cell}]
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_static_nets
# A level's settings may pass setup repair options of its own
if {![info exists setup_repair_options]} {
  set setup_repair_options {}
}
repair_timing -setup {*}$setup_repair_options
repair_hold $hold_margin
detailed_placement

# The routes follow the repaired placement; the congestion report then describes them
file delete $results/reports/6_congestion.rpt
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $results/reports/6_congestion.rpt
check_placement
connect_supplies
write_global_route_segments $results/6_groute.segments

report_stage 6_groute

# Overflow by the congestion report: every entry tells its usage beyond capacity. The router
# writes the report only where some edge is congested.
set overflow 0
if {[file exists $results/reports/6_congestion.rpt]} {
  set channel [open $results/reports/6_congestion.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> excess]} {
      incr overflow $excess
    }
  }
  close $channel
}
set gate [open $results/reports/6_groute.gate w]
puts $gate "overflow $overflow"
puts $gate "wns [worst_slack -max]"
close $gate
puts "6_groute: overflow $overflow"
report_wns -min >> $results/reports/6_groute.timing.rpt
report_tns -min >> $results/reports/6_groute.timing.rpt
save_stage 6_groute 1
