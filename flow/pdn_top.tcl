# Top power grid: rails and M5/M6 straps in the spine, M7 over everything, an M8/M9 mesh on top.
# The partitions' M6 supply pins and the RAMs' M4 bars join it from M7 and M5, and each port
# buffer column has a small grid of its own on M5 to M7.
source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan SS

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the partitions' obstructions keep the M5 and M6 straps to the spine
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap

# The M5 pattern starts in the west column, whose rails take its first pair. The east column
# gets the mirror image of that pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set m5_width [dict get $m5_strap -width]
set m5_spacing [dict get $m5_strap -spacing]
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch [dict get $m5_strap -pitch] \
  -offset [expr {$die_width - [dict get $m5_strap -offset] - $m5_pair}] -number_of_straps 1 -starts_with POWER

add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap
add_pdn_stripe -grid core -layer M9 {*}$m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that the kit's deck needs between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Queue RAMs: the spine's M5 straps land on their M4 supply bars
define_pdn_grid -name queue_rams -macro -cells $queue_ram -voltage_domains CORE -halo $macro_halo
# One of the kit's single-cut vias at each crossing keeps the M4 landing 24 nm tall. A via array
# over the bars' full 96 nm height breaks the deck's M4.W.3, which bars even multiples of 24 nm.
add_pdn_connect -grid queue_rams -layers {M4 M5} -fixed_vias VIA45 -max_rows 1 -max_columns 1

# Port buffer columns
# M6 straps run across each column at the height of the partition's own M6 supply pins, which
# lie in the gaps between the runs of egress pins, so that no egress track is taken. Two M7
# straps run the column's full height and meet those M6 straps and the M8 mesh.
set m6 [[$block getTech] findLayer M6]
set m7 [[$block getTech] findLayer M7]
set column [expr {round($column_width * $dbu)}]
foreach net {VDD VSS} {
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set strap_x [expr {round([dict get $column_m7_offsets $net] * $dbu)}]
  set strap_width [expr {round($column_m7_width * $dbu)}]
  odb::dbSBox_create $wire $m7 [expr {[$die xMin] + $strap_x}] [$die yMin] \
    [expr {[$die xMin] + $strap_x + $strap_width}] [$die yMax] STRIPE
  odb::dbSBox_create $wire $m7 [expr {[$die xMax] - $strap_x - $strap_width}] [$die yMin] \
    [expr {[$die xMax] - $strap_x}] [$die yMax] STRIPE

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMax] / 2} {
      set x_low [$die xMin]
      set x_high [expr {[$box xMin] - round($column_strap_gap * $dbu)}]
    } else {
      set x_low [expr {[$box xMax] + round($column_strap_gap * $dbu)}]
      set x_high [$die xMax]
    }
    set spans {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          lappend spans [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        }
      }
    }
    foreach span [lsort -unique $spans] {
      odb::dbSBox_create $wire $m6 $x_low [lindex $span 0] $x_high [lindex $span 1] STRIPE
    }
  }
}
define_pdn_grid -name columns -existing
add_pdn_connect -grid columns -layers {M5 M6}
add_pdn_connect -grid columns -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid columns -layers {M7 M8}

# The egress wires cross the columns, so the spine's M6 straps keep out of them for as long as
# pdngen runs
set keep_outs [list \
  [odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [expr {[$die xMin] + $column}] [$die yMax]] \
  [odb::dbObstruction_create $block $m6 [expr {[$die xMax] - $column}] [$die yMin] [$die xMax] [$die yMax]]]

pdngen

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

# The columns' M5 to M6 joins also join the core's M5 stubs below and above the partitions to the
# margin's M6 strap, so pdngen keeps them. They feed no rail and reach past the die edge, so they
# go, with their vias.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    lappend partition_boxes [$inst getBBox]
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
      set via_layer [expr {[$box isVia] && [$box getBlockVia] ne "NULL" ? [[[$box getBlockVia] getBottomLayer] getName] : ""}]
      if {$layer ne "M5" && $via_layer ne "M5"} {
        continue
      }
      foreach part $partition_boxes {
        if {[$box xMin] >= [$part xMin] && [$box xMax] <= [$part xMax]
            && ([$box yMax] <= [$part yMin] || [$box yMin] >= [$part yMax])
            && ([$box yMin] < [$die yMin] + round($edge_margin_y * $dbu) || [$box yMax] > [$die yMax] - round($edge_margin_y * $dbu))} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: removed $removed stubs under and over the partitions"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_pdn
