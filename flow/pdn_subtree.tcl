# Partition power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan SS

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid; the M5 and M6 straps run over the RAMs too
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Queue RAMs: their M4 supply bars span the macro, so every M5 strap above lands on them
define_pdn_grid -name queue_rams -macro -cells $queue_ram -voltage_domains CORE -halo $macro_halo
# One of the kit's single-cut vias at each crossing keeps the M4 landing 24 nm tall. A via array
# over the bars' full 96 nm height breaks the deck's M4.W.3, which bars even multiples of 24 nm.
add_pdn_connect -grid queue_rams -layers {M4 M5} -fixed_vias VIA45 -max_rows 1 -max_columns 1

pdngen

# Egress pins on M6, each leaf's link spread across its own leaf queue on tracks clear of the straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer $egress_pin_layer]
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}
set tracks [[$block findTrackGrid $layer] getGridY]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set report [open $results/reports/2_pdn.rpt w]
set rams [queue_rams]
for {set leaf 0} {$leaf < 4} {incr leaf} {
  set box [[dict get $rams leaf_queue$leaf] getBBox]
  set free_tracks {}
  foreach y $tracks {
    if {$y < [$box yMin] + $dbu || $y > [$box yMax] - $dbu} {
      continue
    }
    set blocked 0
    foreach band $straps {
      if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free_tracks $y
    }
  }
  puts $report "leaf_queue$leaf free_${egress_pin_layer}_tracks [llength $free_tracks]"
  if {[llength $free_tracks] < $egress_free_tracks_min} {
    error "leaf_queue$leaf keeps [llength $free_tracks] free $egress_pin_layer tracks, fewer than $egress_free_tracks_min"
  }

  # North to south: valid, data from the top bit down, credit
  set port_names [list "eg_valid\[$leaf\]"]
  for {set bit [expr {128 * $leaf + 127}]} {$bit >= 128 * $leaf} {incr bit -1} {
    lappend port_names "eg_data\[$bit\]"
  }
  lappend port_names "eg_credit\[$leaf\]"
  set step [expr {double([llength $free_tracks] - 1) / ([llength $port_names] - 1)}]
  set index 0
  foreach port $port_names {
    set y [lindex $free_tracks [expr {[llength $free_tracks] - 1 - round($index * $step)}]]
    place_pin -pin_name $port -layer $egress_pin_layer -location [list $die_right [expr {double($y) / $dbu}]] \
      -force_to_die_boundary
    incr index
  }
}
close $report

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_pdn
