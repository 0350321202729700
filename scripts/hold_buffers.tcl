# Area of the cells that hold repair added, over all standard-cell area (fill left out, taps in)
source [file join [file dirname [info script]] read_layout.tcl]

# Hold repair names each buffer it inserts hold followed by a number; an ECO may give its own pattern
set hold_pattern [expr {[info exists ::env(HOLD_CELL_PATTERN)] ? $::env(HOLD_CELL_PATTERN) : {^hold[0-9]+$}}]
set limit_pct [expr {[info exists ::env(HOLD_AREA_LIMIT_PCT)] ? $::env(HOLD_AREA_LIMIT_PCT) : ""}]

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [area_um2 $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

# A routed design of this size always needs some hold repair, so none found means the naming moved
if {$hold_cells == 0} {
  fail "no cell named by hold repair in $def"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE hold_buffer_area_pct %.2f (%d cells, %.1f of %.1f um2)" $share $hold_cells $hold_area $cell_area]
if {$limit_pct ne "" && $share > $limit_pct} {
  fail [format "hold buffers take %.2f%% of cell area, above %s%%" $share $limit_pct]
}
puts "PASS hold buffer area[expr {$limit_pct eq {} ? { (no limit at this revision)} : {}}]"
