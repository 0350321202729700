# Channels between facing partition edges at the top
source [file join [file dirname [info script]] read_layout.tcl]
set limit_um 10.0
set partition_master [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "mrt_subtree"}]

set partitions {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $partitions] < 2} {
  fail "[llength $partitions] instances of $partition_master in $def"
}

# A gap that holds a macro, or is wide enough for one, is the spine rather than a channel
set spine_min_um 33.25

# The gap between two boxes that face each other across x or y, with its area
proc facing_gap {a b} {
  foreach {axis low high across_low across_high} {x xMin xMax yMin yMax y yMin yMax xMin xMax} {
    set overlap_low [expr {max([$a $across_low], [$b $across_low])}]
    set overlap_high [expr {min([$a $across_high], [$b $across_high])}]
    if {$overlap_high <= $overlap_low} {
      continue
    }
    set start [expr {min([$a $high], [$b $high])}]
    set end [expr {max([$a $low], [$b $low])}]
    if {$end >= $start} {
      return [list $axis $start $end $overlap_low $overlap_high]
    }
  }
  return {}
}

set channels 0
set widest 0.0
foreach a $partitions {
  foreach b $partitions {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set gap [facing_gap [$a getBBox] [$b getBBox]]
    if {$gap eq {}} {
      continue
    }
    lassign $gap axis start end across_low across_high
    set width [expr {double($end - $start) / $dbu}]
    set holds_macro 0
    foreach macro $macros {
      set box [$macro getBBox]
      set along [expr {$axis eq "x" ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
      set across [expr {$axis eq "x" ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
      if {[lindex $along 1] > $start && [lindex $along 0] < $end && [lindex $across 1] > $across_low && [lindex $across 0] < $across_high} {
        set holds_macro 1
      }
    }
    if {$holds_macro || $width >= $spine_min_um} {
      puts [format "spine between %s and %s: %.2f um" [$a getName] [$b getName] $width]
      continue
    }
    incr channels
    set widest [expr {max($widest, $width)}]
    puts [format "channel between %s and %s: %.2f um" [$a getName] [$b getName] $width]
  }
}
if {$channels == 0} {
  fail "no channel between the partitions"
}
puts [format "FIGURE channel_width_max_um %.2f (%d channels, limit %.0f um)" $widest $channels $limit_um]
if {$widest > $limit_um} {
  fail [format "a channel of %.2f um is wider than %.0f um" $widest $limit_um]
}
puts "PASS channels"
