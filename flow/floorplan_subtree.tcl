# Partition floorplan: outline, queue RAMs, pins and taps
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

# Cell area as it will be after the scan swap
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    incr flops
  }
}

# Outline
# The height is a whole number of 2.16 um steps, where rows (0.27) and M4 tracks (0.048) meet,
# so that every RAM edge and pin lands on a track.
set ram_master [[ord::get_db] findMaster $queue_ram]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set ram_area [expr {[dict size $rams] * $ram_width * $ram_height}]
set core_height [expr {ceil($core_height_min / 2.16) * 2.16}]
set rows [expr {round($core_height / 0.27)}]

set tap_area [expr {0.108 * 0.27}]
set placed_area [expr {($cell_area + $scan_growth) * (1.0 + $growth_allowance)}]
set core_width [expr {($placed_area / $target_utilization + $ram_area) / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set taps [expr {$rows * (2 + ($core_width - 2 * $ram_width) / (2.0 * $tap_distance))}]
set placed_area [expr {$placed_area + $taps * $tap_area}]
set core_width [expr {($placed_area / $target_utilization + $ram_area) / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

remove_edge_rows

# Queue RAMs
# The entry queue and both third-level queues form the west column with their pins facing east,
# the four leaf queues the east column facing west, leaf 0 to the north. The gap in the west
# column, below the entry queue, takes the entry pins and registers.
set stack_gap [expr {($core_height - 4 * $ram_height) / 3.0}]
set east_x [expr {$core_width - $ram_width}]
place_macro -macro_name [[dict get $rams level3_queue0] getName] -orientation MY -exact \
  -location [list 0 [expr {$core_height - $ram_height}]]
place_macro -macro_name [[dict get $rams entry_queue] getName] -orientation MY -exact \
  -location [list 0 [expr {$core_height - 2 * $ram_height - $stack_gap}]]
place_macro -macro_name [[dict get $rams level3_queue1] getName] -orientation MY -exact -location {0 0}
for {set leaf 0} {$leaf < 4} {incr leaf} {
  place_macro -macro_name [[dict get $rams leaf_queue$leaf] getName] -orientation R0 -exact \
    -location [list $east_x [expr {(3 - $leaf) * ($ram_height + $stack_gap)}]]
}
dict for {role inst} $rams {
  $inst setPlacementStatus FIRM
}

# Each queue's pin face carries both its writes and the reads of the unit behind it, so global
# placement keeps a band beyond its halo clear as well. On the west column the band also covers
# the first M5 strap past the halo, whose vias leave the fewest vertical tracks.
dict for {role ram} $rams {
  set box [$ram getBBox]
  if {[$ram getOrient] eq "MY"} {
    set face [expr {double([$box xMax]) / $dbu + $macro_pin_halo}]
    set band [list $face [expr {$face + $pin_face_band}]]
  } else {
    set face [expr {double([$box xMin]) / $dbu - $macro_pin_halo}]
    set band [list [expr {$face - $pin_face_band}] $face]
  }
  create_blockage -region [list [lindex $band 0] [expr {double([$box yMin]) / $dbu}] \
    [lindex $band 1] [expr {double([$box yMax]) / $dbu}]] -soft
}

# West pins, in a block centred on the edge as far as the gap allows
set all_ports [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
set port_names {}
foreach name $west_pins {
  lappend port_names {*}[lsearch -all -inline -exact $all_ports $name]
  lappend port_names {*}[lsearch -all -inline -glob $all_ports "$name\\\[*"]
}
set pitch [expr {0.048 * $west_pin_pitch_tracks}]
set span [expr {[llength $port_names] * $pitch}]
set gap_low [expr {$ram_height + $macro_halo}]
set gap_high [expr {$core_height - 2 * $ram_height - $stack_gap - $macro_halo}]
set centre [expr {min(max($core_height / 2.0, $gap_low + $span / 2.0), $gap_high - $span / 2.0)}]
set y [expr {0.012 + 0.048 * round(($centre + $span / 2.0 - 0.012) / 0.048)}]
foreach port $port_names {
  place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Taps, with rows cut around the RAMs
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_pin_halo -halo_width_y $macro_halo

set tap_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] TAPCELL*]]
set expected [expr {($cell_area + $scan_growth + $tap_count * $tap_area) / ($core_width * $core_height - $ram_area)}]
set report [open $results/reports/1_floorplan.rpt w]
puts $report "core_um [format {%.3f x %.3f} $core_width $core_height]"
puts $report "netlist_cell_area_um2 [format %.1f $cell_area]"
puts $report "scan_flops $flops"
puts $report "scan_growth_um2 [format %.1f $scan_growth]"
puts $report "taps $tap_count"
puts $report "utilization_before_growth [format %.3f $expected]"
puts $report "utilization_with_allowance [format %.3f [expr {$expected + ($cell_area + $scan_growth) * $growth_allowance / ($core_width * $core_height - $ram_area)}]]"
dict for {role inst} $rams {
  puts $report "$role [$inst getName] [$inst getOrient] [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]"
}
close $report

save_stage 1_floorplan
