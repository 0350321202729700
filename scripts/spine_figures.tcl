# The top's die area, spine width, the spine's standard-cell utilization and the routed wire length
source [file join [file dirname [info script]] read_layout.tcl]

# Spine between the west and east pairs
set west ""
set east ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "fakeram7_64x256"} {
    continue
  }
  set box [$inst getBBox]
  if {$west eq "" || [$box xMax] < [$west xMax]} {
    set west $box
  }
  if {$east eq "" || [$box xMin] > [$east xMin]} {
    set east $box
  }
}
if {$west eq "" || [$west xMax] >= [$east xMin]} {
  fail "no spine between two partitions in $def"
}
set spine_x0 [$west xMax]
set spine_x1 [$east xMin]
set die [$block getDieArea]
set spine_area [expr {double($spine_x1 - $spine_x0) * [$die dy] / $dbu / $dbu}]

# Standard cells whose centre lies in the spine, fill left out, over the spine less its RAMs
set cell_area 0.0
set cells 0
set ram_area 0.0
set rams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$centre_x <= $spine_x0 || $centre_x >= $spine_x1} {
    continue
  }
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + [area_um2 $master]}]
    incr rams
  } elseif {[$master getType] ne "CORE_SPACER" && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    incr cells
  }
}
if {$cells == 0 || $rams == 0} {
  fail "the spine holds $cells cells and $rams RAMs"
}

# Routed signal wire, power and ground left out
set wire_dbu 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wire_dbu [$wire getLength]
    incr nets
  }
}
if {$nets == 0} {
  fail "no routed signal net in $def"
}

puts [format "spine %.3f um wide, %.1f um2; %d RAMs %.1f um2; %d cells %.1f um2" \
  [expr {double($spine_x1 - $spine_x0) / $dbu}] $spine_area $rams $ram_area $cells $cell_area]
puts [format "FIGURE die_area_um2 %.1f (%.3f x %.3f um)" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "FIGURE spine_width_um %.3f" [expr {double($spine_x1 - $spine_x0) / $dbu}]]
puts [format "FIGURE spine_cell_utilization_pct %.2f" [expr {100.0 * $cell_area / ($spine_area - $ram_area)}]]
puts [format "FIGURE wire_length_um %.0f over %d nets" [expr {double($wire_dbu) / $dbu}] $nets]
puts "PASS spine figures"
