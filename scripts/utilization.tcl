# Partition utilization: standard cells and taps over the core less its macros, on the routed design
source [file join [file dirname [info script]] read_layout.tcl]

# The specification's 56%, held to 2 points either way, since the outline is fixed before the clock
# tree and repair add their cells
set target_pct 56.0
set tolerance_pct 2.0

# Macros sit flush with the core edge and rows stop at their halos, so the core is the box around both
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "no rows in $def"
}
set boxes [lmap row $rows {$row getBBox}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend boxes [$inst getBBox]
  }
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set core_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macros
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}

set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "core %.2f x %.2f um, %.1f um2; %d macros %.1f um2; cells and taps %.1f um2" \
  [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] $core_area $macros $macro_area $cell_area]
puts [format "FIGURE utilization_pct %.2f (target %.0f%% within %.0f points)" $utilization $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  fail [format "utilization %.2f%% is outside %.0f%% to %.0f%%" $utilization \
    [expr {$target_pct - $tolerance_pct}] [expr {$target_pct + $tolerance_pct}]]
}
puts "PASS utilization"
