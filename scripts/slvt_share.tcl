# SLVT share of a level's standard cells; fill, tap and end cells are not counted
source [file join [file dirname [info script]] read_layout.tcl]
set limit_pct 28.0

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  fail "no standard cells in $def"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "FIGURE slvt_share_pct %.2f (%d of %d logic cells, limit %.0f%%)" $share $slvt $cells $limit_pct]
if {$share > $limit_pct} {
  fail [format "SLVT share %.2f%% above %.0f%%" $share $limit_pct]
}
puts "PASS slvt share"
