# B0's bars in a level's B0 constraints: 10 ps of hold uncertainty on every clock, a data
# transition of 120 ps and a clock transition of 80 ps, as the constraints leave them once every
# file they source is read
# SDC=constraints/LEVEL.b0.MODE.sdc tclsh scripts/b0_bars.tcl
#
# Sign-off takes its bars from the locked A0 limits, which B0's configuration cannot tighten,
# so this check holds the B0 constraints to the specification's B0 figures.
#
# A speed grade is held to B0's figures and to its period as well: CORE_CLOCK and CORE_PERIOD (ps)
# name a clock and the period it must have, and MAX_DELAY (ps) the value of every set_max_delay.

set hold_required 10.0
set transition_required 120.0
set clock_transition_required 80.0

set clocks {}
set hold {}
set periods {}
set max_delays {}
set design_transition ""
set clock_transition {}

# Only the commands that set the bars are read; every other command of the SDC does nothing
proc create_clock {args} {
  global clocks periods
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  lappend clocks $name
  set index [lsearch -exact $args -period]
  if {$index >= 0} {
    dict set periods $name [lindex $args [expr {$index + 1}]]
  }
}

proc create_generated_clock {args} {
  global clocks
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  lappend clocks $name
}

proc set_max_delay {args} {
  global max_delays
  lappend max_delays [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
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
  global design_transition clock_transition
  if {[lsearch -exact $args -clock_path] >= 0} {
    set target [lindex $args end]
    if {[lindex $target 0] eq "clocks"} {
      foreach clock [lindex $target 1] {
        dict set clock_transition $clock [lindex $args 0]
      }
    }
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
foreach clock $clocks {
  if {![dict exists $clock_transition $clock]} {
    puts "FAIL $env(SDC): $clock has no clock transition limit"
    incr failures
  } elseif {[dict get $clock_transition $clock] != $clock_transition_required} {
    puts "FAIL $env(SDC): $clock clock transition [dict get $clock_transition $clock] ps, B0 needs $clock_transition_required"
    incr failures
  }
}
if {$design_transition eq "" || $design_transition != $transition_required} {
  puts "FAIL $env(SDC): data transition '$design_transition' ps, B0 needs $transition_required"
  incr failures
}
set grade_note ""
if {[info exists env(CORE_CLOCK)] && [info exists env(CORE_PERIOD)] && $env(CORE_PERIOD) ne ""} {
  set clock $env(CORE_CLOCK)
  if {![dict exists $periods $clock]} {
    puts "FAIL $env(SDC): no period on $clock"
    incr failures
  } elseif {[dict get $periods $clock] != $env(CORE_PERIOD)} {
    puts "FAIL $env(SDC): $clock period [dict get $periods $clock] ps, the grade needs $env(CORE_PERIOD)"
    incr failures
  }
  append grade_note ", $clock period $env(CORE_PERIOD) ps"
}
if {[info exists env(MAX_DELAY)] && $env(MAX_DELAY) ne ""} {
  if {[llength $max_delays] == 0} {
    puts "FAIL $env(SDC): no set_max_delay, the grade bounds crossings and asynchronous inputs by its period"
    incr failures
  }
  foreach value $max_delays {
    if {$value eq "" || $value != $env(MAX_DELAY)} {
      puts "FAIL $env(SDC): set_max_delay '$value' ps, the grade's period is $env(MAX_DELAY)"
      incr failures
    }
  }
  append grade_note ", [llength $max_delays] max delays of $env(MAX_DELAY) ps"
}
if {$failures == 0} {
  puts "PASS $env(SDC): hold uncertainty $hold_required ps on [join $clocks {, }], data transition $transition_required ps, clock transition $clock_transition_required ps$grade_note"
}
exit [expr {$failures > 0}]
