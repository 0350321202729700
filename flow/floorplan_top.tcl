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

# Leaf order of the egress ports: partition, group, then data bits, valid and credit
proc compare_leaf_order {a b} {
  set keys {}
  foreach pair [list $a $b] {
    lassign $pair bterm partition_pin
    regexp {^eg_(data|valid|credit)\[([0-9]+)\]$} [$bterm getName] -> kind index
    set group [expr {$kind eq "data" ? $index / 128 : $index}]
    set bit [expr {$kind eq "data" ? $index % 128 : ($kind eq "valid" ? 128 : 129)}]
    lappend keys [list $group $bit]
  }
  return [expr {[lindex $keys 0 0] != [lindex $keys 1 0] ? [lindex $keys 0 0] - [lindex $keys 1 0] : [lindex $keys 0 1] - [lindex $keys 1 1]}]
}

# Outline from the partitions' abstract and the spine
set part_master [[ord::get_db] findMaster $partition]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]
set die_width [expr {2 * $column_width + 2 * $part_width + $spine_width}]
set die_height [expr {2 * $edge_margin_y + 2 * $part_height + $partition_gap}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
remove_edge_rows

# Partitions
# The west pair is mirrored, so that every partition takes its entry from the spine and puts its
# egress on the die edge. Their offsets keep the partitions' M4 and M6 pins on the top's tracks.
set north_y [expr {$edge_margin_y + $part_height + $partition_gap}]
set east_x [expr {$column_width + $part_width + $spine_width}]
place_macro -macro_name [lindex $west_partitions 0] -orientation MY -exact -location [list $column_width $north_y]
place_macro -macro_name [lindex $west_partitions 1] -orientation MY -exact -location [list $column_width $edge_margin_y]
place_macro -macro_name [lindex $east_partitions 0] -orientation R0 -exact -location [list $east_x $north_y]
place_macro -macro_name [lindex $east_partitions 1] -orientation R0 -exact -location [list $east_x $edge_margin_y]

# Queue RAMs in the spine, north to south by the level's arrangement
# A RAM on the spine's west side faces its pins east, one on the east side west, so that every pin
# face looks at the spine's logic. The read data pins lie at the RAM's south end; a RAM whose reader
# stands north of it is flipped, so that they face the reader. The ingress queue hangs below the
# north pins and the ingress registers, root queue 0 stands above the middle band and root queue 1
# below it.
set ram_master [[ord::get_db] findMaster $queue_ram]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set spine_west [expr {$column_width + $part_width}]
set spine_east [expr {$spine_west + $spine_width}]
set middle [expr {$die_height / 2.0}]
foreach {role place} $queue_ram_places {
  lassign $place side height reader
  set flip [expr {$reader eq "north"}]
  if {$side eq "west"} {
    set orient [expr {$flip ? "R180" : "MY"}]
    set x [expr {$spine_west + $partition_halo}]
  } else {
    set orient [expr {$flip ? "MX" : "R0"}]
    set x [expr {$spine_east - $partition_halo - $ram_width}]
  }
  switch $height {
    north {
      set y [expr {$die_height - $ingress_queue_drop - $ram_height}]
    }
    above_middle {
      set y [expr {$middle + $middle_band / 2.0}]
    }
    below_middle {
      set y [expr {$middle - $middle_band / 2.0 - $ram_height}]
    }
    default {
      error "floorplan: $role has no height rule $height"
    }
  }

  # A flipped RAM's pins would fall half a track off the M4 grid, so its place is moved up onto it
  set pin_box [lindex [[lindex [[$ram_master findMTerm "rd_out\[0\]"] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$flip} {
    set pin_y [expr {[$ram_master getHeight] - $pin_y}]
  }
  set tracks [[$block findTrackGrid [[$block getTech] findLayer M4]] getGridY]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set y [expr {round([on_grid $y 0.048] * $dbu)}]
  set off_grid [expr {($y + $pin_y - [lindex $tracks 0]) % $step}]
  if {$off_grid != 0} {
    set y [expr {$y + $step - $off_grid}]
  }
  place_macro -macro_name [[dict get $rams $role] getName] -orientation $orient -exact \
    -location [list $x [expr {double($y) / $dbu}]]
}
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

# Egress pins where the partitions' egress pins meet the west and east edges
set egress_ports {}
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
  set box [$partition_pin getBBox]
  set x [expr {[$box xCenter] < $die_width * $dbu / 2 ? 0 : $die_width}]
  place_pin -pin_name [$bterm getName] -layer $egress_pin_layer \
    -location [list $x [expr {double([$box yCenter]) / $dbu}]] -force_to_die_boundary
  lappend egress_ports [list $bterm $partition_pin]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Taps, with rows cut around the partitions and RAMs; the cut also clears the channel between
# partitions and the port buffer columns
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $partition_halo -halo_width_y [expr {max($macro_halo, $partition_gap / 2.0 + 0.27)}]

# Port buffer columns
# One row of the column for every row of the die but the edge rows, each with a tap at the die edge
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
# The rows stop short of the partitions, whose obstructions begin on M1 at their edge
set column_sites [expr {round(($column_width - $column_row_gap) * $dbu) / $site_width}]
set column_x [dict create west 0 east [expr {round(($die_width - $column_width + $column_row_gap) * $dbu)}]]
set tap_master [[ord::get_db] findMaster $column_tap_cell]
set tap_width [$tap_master getWidth]
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [lindex [$row getOrigin] 1] [$row getOrient]
}
set column_rows [dict create west {} east {}]
dict for {y orient} [lsort -integer -stride 2 -index 0 $rows_by_y] {
  dict for {side x} $column_x {
    odb::dbRow_create $block column_${side}_$y $site $x $y $orient HORIZONTAL $column_sites $site_width
    set tap [odb::dbInst_create $block $tap_master column_tap_${side}_$y]
    $tap setOrient $orient
    if {$side eq "west"} {
      $tap setLocation $x $y
    } else {
      $tap setLocation [expr {$x + $column_sites * $site_width - $tap_width}] $y
    }
    $tap setPlacementStatus LOCKED
    dict lappend column_rows $side $y
  }
}

# Port buffers, port by port in leaf order, each in the free row of its column nearest to its
# partition pin. The buffers and their nets are fixed, so that no later step moves, resizes or
# rebuffers them.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffer_width [$buffer_master getWidth]
set taken [dict create]
set moved_max 0
foreach pair [lsort -command compare_leaf_order $egress_ports] {
  lassign $pair bterm partition_pin
  set side [expr {[[$bterm getBBox] xMin] == 0 ? "west" : "east"}]
  set pin_y [[$partition_pin getBBox] yCenter]
  set best ""
  foreach y [dict get $column_rows $side] {
    if {[dict exists $taken $side,$y]} {
      continue
    }
    set distance [expr {abs($y + $row_height / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $y
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "floorplan: no free column row for [$bterm getName]"
  }
  dict set taken $side,$best 1
  set moved_max [expr {max($moved_max, $best_distance)}]

  set port_net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner_net [odb::dbNet_create $block port_net_$name]
  if {[$bterm getIoType] eq "INPUT"} {
    $partition_pin disconnect
    $partition_pin connect $inner_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $partition_pin disconnect
    $partition_pin connect $inner_net
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  $buffer setOrient [dict get $rows_by_y $best]
  if {$side eq "west"} {
    set x [expr {[dict get $column_x west] + $column_sites * $site_width - $buffer_width}]
  } else {
    set x [dict get $column_x east]
  }
  $buffer setLocation $x $best
  $buffer setPlacementStatus LOCKED
  $buffer setDoNotTouch 1
  $port_net setDoNotTouch 1
  $inner_net setDoNotTouch 1
}

# Nothing else is placed in the columns. The blockages are soft, because the legalizer's check
# counts a fixed cell under a hard blockage as misplaced; no net near the columns is left for
# the repair steps to buffer.
create_blockage -region [list 0 0 $column_width $die_height] -soft
create_blockage -region [list [expr {$die_width - $column_width}] 0 $die_width $die_height] -soft

set report [open $results/reports/1_floorplan.rpt w]
puts $report "die_um [format {%.3f x %.3f} $die_width $die_height]"
puts $report "spine_um [format {%.3f..%.3f} $spine_west $spine_east]"
puts $report "column_um [format %.3f $column_width]"
puts $report "port_buffers [llength $egress_ports]"
puts $report "port_buffer_row_offset_max_um [format %.3f [expr {double($moved_max) / $dbu}]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $report "[$inst getName] [$inst getOrient] [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]"
  }
}
close $report

save_stage 1_floorplan
