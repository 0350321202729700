# Room for B0's hold cells: cell and fill area within 5 um of each queue RAM's pin face
source [file join [file dirname [info script]] read_layout.tcl]

set reach 5.0
set rams 0
foreach ram [$block getInsts] {
  if {[[$ram getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  incr rams
  set box [$ram getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]

  # The pins face east on a RAM mirrored about its vertical axis and west otherwise
  if {[$ram getOrient] in {MY R180}} {
    set x0 [expr {double([$box xMax]) / $dbu}]
    set x1 [expr {$x0 + $reach}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x0 [expr {$x1 - $reach}]
  }

  set cells 0.0
  set fill 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min(double([$cell xMax]) / $dbu, $x1) - max(double([$cell xMin]) / $dbu, $x0)}]
    set dy [expr {min(double([$cell yMax]) / $dbu, $y1) - max(double([$cell yMin]) / $dbu, $y0)}]
    if {$dx <= 0 || $dy <= 0} {
      continue
    }
    if {[$master isFiller]} {
      set fill [expr {$fill + $dx * $dy}]
    } else {
      set cells [expr {$cells + $dx * $dy}]
    }
  }
  puts [format "FIGURE pin_face_room %s cells_um2 %.1f fill_um2 %.1f" [$ram getName] $cells $fill]
}
if {$rams == 0} {
  fail "no queue RAM in $def"
}
