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

# Shared write data
# A node's head register writes both of its branch queues, whose pins stand a queue's height apart.
# Each such net gets one strong buffer at the fork, beyond the pin faces' halo and band, so that the
# head register sees one short load and each queue pin a short, well-driven branch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fork_loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_ram} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name =~ $queue_ram_write_data"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict lappend fork_loads [get_full_name $net] $pin
    }
  }
}
# A level whose writers all stand north of both queues puts the fork at the northern pin face instead
# of between the queues, so that the write data crosses the southern queue's path only once.
if {![info exists fork_buffer_place]} {
  set fork_buffer_place mean
}
set forks {}
dict for {net pins} $fork_loads {
  if {[llength $pins] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set ram_box [[$iterm getInst] getBBox]
    set side [expr {[$box xCenter] > [$ram_box xCenter] ? 1 : -1}]
    lappend xs [expr {double([$box xCenter]) / $dbu + $side * $fork_buffer_offset}]
    lappend ys [expr {double([$box yCenter]) / $dbu}]
  }
  if {$fork_buffer_place eq "north"} {
    set north [lsearch -exact $ys [tcl::mathfunc::max {*}$ys]]
    set location [list [lindex $xs $north] [lindex $ys $north]]
  } else {
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set buffer [insert_buffer -buffer_cell $fork_buffer_cell -load_pins $pins -location $location \
    -buffer_name fork_buffer -net_name fork]
  set_dont_touch $buffer
  lappend forks [get_full_name $buffer]
}
puts "place: [llength $forks] shared write-data nets buffered at their fork"

# The third-level pair stands 147 um apart, so its 256 forks gather at one height beside the west
# pin face and crowd the horizontal tracks there. Free sites beside each fork spread them.
set_placement_padding -instances [get_cells $forks] -left $fork_buffer_padding -right $fork_buffer_padding

# A level's settings may pass the timing-driven placer options of its own
if {![info exists place_timing_options]} {
  set place_timing_options {}
}
global_placement -timing_driven -density $place_density {*}$place_timing_options
report_stage 4_global_place

# A stepping that carries spare cells creates them here, so that the stitch puts its spare
# flip-flops into the chains
if {[info exists spare_plan_file]} {
  source $flow_dir/spares.tcl
}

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
