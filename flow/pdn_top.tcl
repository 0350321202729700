# Top power grid: rails and M5/M6 straps in the spine, M7 over everything, an M8/M9 mesh on top.
# The partitions' M6 supply pins and the RAMs' M4 bars join it from M7 and M5.
source $::env(FLOW_DIR)/common.tcl
load_stage 1_floorplan SS

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the partitions' obstructions keep the M5 and M6 straps to the spine
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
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

# The egress wires cross the west and east margins on M6 straight from the partition pins to the
# ports, so the grid keeps out of these margins on M6 for as long as pdngen runs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {round($edge_margin_x * $dbu)}]
set m6 [[$block getTech] findLayer M6]
set keep_outs [list \
  [odb::dbObstruction_create $block $m6 [$die xMin] [$die yMin] [expr {[$die xMin] + $margin}] [$die yMax]] \
  [odb::dbObstruction_create $block $m6 [expr {[$die xMax] - $margin}] [$die yMin] [$die xMax] [$die yMax]]]

pdngen

foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage 2_pdn
