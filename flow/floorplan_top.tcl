# Top floorplan: four partitions around a spine that holds the top's queue RAMs and logic
source $::env(FLOW_DIR)/common.tcl

foreach lef [library_lefs] {
  read_lef $lef
}
read_libraries SS
read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rams [queue_rams]

proc on_grid {value step} {
  return [expr {$step * round($value / $step)}]
}

# Outline from the partitions' abstract and the spine
set part_master [[ord::get_db] findMaster $partition]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set die_width [expr {2 * $edge_margin_x + 2 * $part_width + $spine_width}]
set die_height [expr {2 * $edge_margin_y + 2 * $part_height + $partition_gap}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
remove_edge_rows

# Partitions
# The west pair is mirrored, so that every partition takes its entry from the spine and puts its
# egress on the die edge. Their offsets keep the partitions' M4 and M6 pins on the top's tracks.
set north_y [expr {$edge_margin_y + $part_height + $partition_gap}]
set east_x [expr {$edge_margin_x + $part_width + $spine_width}]
place_macro -macro_name [lindex $west_partitions 0] -orientation MY -exact -location [list $edge_margin_x $north_y]
place_macro -macro_name [lindex $west_partitions 1] -orientation MY -exact -location [list $edge_margin_x $edge_margin_y]
place_macro -macro_name [lindex $east_partitions 0] -orientation R0 -exact -location [list $east_x $north_y]
place_macro -macro_name [lindex $east_partitions 1] -orientation R0 -exact -location [list $east_x $edge_margin_y]

# Queue RAMs in the spine
# The ingress queue stands below the north pins and the ingress registers. Root queue 0 feeds the
# west pair and sits on the spine's west side above the middle, root queue 1 the east pair on the
# east side below it, each facing the spine's logic.
set ram_master [[ord::get_db] findMaster $queue_ram]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set spine_west [expr {$edge_margin_x + $part_width}]
set spine_east [expr {$spine_west + $spine_width}]
set middle [expr {$die_height / 2.0}]
place_macro -macro_name [[dict get $rams ingress_queue] getName] -orientation MY -exact \
  -location [list [expr {$spine_west + $partition_halo}] [on_grid [expr {$die_height - $ingress_queue_drop - $ram_height}] 0.048]]
place_macro -macro_name [[dict get $rams root_queue0] getName] -orientation MY -exact \
  -location [list [expr {$spine_west + $partition_halo}] [on_grid [expr {$middle + $macro_halo}] 0.048]]
place_macro -macro_name [[dict get $rams root_queue1] getName] -orientation R0 -exact \
  -location [list [expr {$spine_east - $partition_halo - $ram_width}] [on_grid [expr {$middle - $macro_halo - $ram_height}] 0.048]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# North pins, centred on the spine
set all_ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set port_names {}
foreach name $north_pins {
  lappend port_names {*}[lsearch -all -inline -exact $all_ports $name]
  lappend port_names {*}[lsearch -all -inline -glob $all_ports "$name\\\[*"]
}
set pitch [expr {0.048 * $north_pin_pitch_tracks}]
set x [expr {0.012 + 0.048 * round(($spine_west + $spine_width / 2.0 - [llength $port_names] * $pitch / 2.0) / 0.048)}]
foreach port $port_names {
  place_pin -pin_name $port -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Egress pins where the partitions' egress pins meet the west and east edges. Each egress port is
# wired straight to its partition pin, so no step may buffer these nets into the spine.
foreach bterm [$block getBTerms] {
  if {![regexp {^eg_} [$bterm getName]]} {
    continue
  }
  set partition_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition} {
      set partition_pin $iterm
    }
  }
  if {$partition_pin eq ""} {
    error "floorplan: [$bterm getName] reaches no partition"
  }
  [$bterm getNet] setDoNotTouch 1
  set box [$partition_pin getBBox]
  set x [expr {[$box xCenter] < $die_width * $dbu / 2 ? 0 : $die_width}]
  place_pin -pin_name [$bterm getName] -layer $egress_pin_layer \
    -location [list $x [expr {double([$box yCenter]) / $dbu}]] -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Taps, with rows cut around the partitions and RAMs; the cut also clears the channel between partitions
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $partition_halo -halo_width_y [expr {max($macro_halo, $partition_gap / 2.0 + 0.27)}]

set report [open $results/reports/1_floorplan.rpt w]
puts $report "die_um [format {%.3f x %.3f} $die_width $die_height]"
puts $report "spine_um [format {%.3f..%.3f} $spine_west $spine_east]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $report "[$inst getName] [$inst getOrient] [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]"
  }
}
close $report

save_stage 1_floorplan
