# B0's bars in a level's B0 constraints: 10 ps of hold uncertainty on every clock and a data
# transition of 120 ps, as the constraints leave them once every file they source is read
# SDC=constraints/LEVEL.b0.MODE.sdc tclsh scripts/b0_bars.tcl
#
# Sign-off takes its bars from the locked A0 limits, which B0's configuration cannot tighten,
# so this check holds the B0 constraints to the specification's B0 figures.

set hold_required 10.0
set transition_required 120.0

set clocks {}
set hold {}
set design_transition ""

# Only the commands that set the bars are read; every other command of the SDC does nothing
proc create_clock {args} {
  global clocks
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  lappend clocks $name
}

proc create_generated_clock {args} {
  create_clock {*}$args
}

proc all_clocks {} {
  global clocks
  return [list clocks $clocks]
}

proc get_clocks {names} {
  return [list clocks $names]
}

proc current_design {args} {
  return design
}

proc set_clock_uncertainty {args} {
  global hold
  if {[lsearch -exact $args -hold] < 0} {
    return
  }
  set numbers [lsearch -all -inline -regexp $args {^[0-9.]+$}]
  set target [lindex $args end]
  if {[lindex $target 0] eq "clocks"} {
    foreach clock [lindex $target 1] {
      dict set hold $clock [lindex $numbers 0]
    }
  }
}

proc set_max_transition {args} {
  global design_transition
  if {[lsearch -exact $args -clock_path] >= 0} {
    return
  }
  if {[lindex $args end] eq "design"} {
    set design_transition [lindex $args end-1]
  }
}

proc unknown {args} {
  return ""
}

source $env(SDC)

set failures 0
if {[llength $clocks] == 0} {
  puts "FAIL $env(SDC): no clock"
  incr failures
}
foreach clock $clocks {
  if {![dict exists $hold $clock]} {
    puts "FAIL $env(SDC): $clock has no hold uncertainty"
    incr failures
  } elseif {[dict get $hold $clock] != $hold_required} {
    puts "FAIL $env(SDC): $clock hold uncertainty [dict get $hold $clock] ps, B0 needs $hold_required"
    incr failures
  }
}
if {$design_transition eq "" || $design_transition != $transition_required} {
  puts "FAIL $env(SDC): data transition '$design_transition' ps, B0 needs $transition_required"
  incr failures
}
if {$failures == 0} {
  puts "PASS $env(SDC): hold uncertainty $hold_required ps on [join $clocks {, }], data transition $transition_required ps"
}
exit [expr {$failures > 0}]
