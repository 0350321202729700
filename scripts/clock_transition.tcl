# Clock transition of a routed level, one mode and corner a session: every clock pin of every cell and
# SRAM (flip-flops, clock gates, and the queue RAMs' clock pins, behind a clock gate or not) against the
# specification's clock transition, whether or not the timer counts the pin on a clock path.
# Environment: as scripts/read_flat.tcl reads, and MODE, SDC and CLOCK_LIMIT_PS

source [file join [file dirname [info script]] read_flat.tcl]
foreach name {MODE SDC CLOCK_LIMIT_PS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(SDC)]} {
  fail "no $::env(SDC)"
}
set mode $::env(MODE)
set limit $::env(CLOCK_LIMIT_PS)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "CLOCK_LIMIT_PS is not a transition: $limit"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Clock pins by library cell, from the Liberty views: pins marked as clocks
set clock_pins_of {}
foreach lib_cell [get_lib_cells */*] {
  foreach lib_pin [get_lib_pins -quiet -of_objects $lib_cell] {
    if {[get_property $lib_pin is_clock]} {
      dict lappend clock_pins_of [get_name $lib_cell] [get_name $lib_pin]
    }
  }
}
if {![dict exists $clock_pins_of fakeram7_64x256]} {
  fail "the SRAM's view names no clock pin"
}

# Kind of a cell, for the figures
proc cell_kind {master} {
  if {$master eq "fakeram7_64x256"} {
    return ram
  } elseif {[string match ICG* $master]} {
    return gate
  }
  return register
}

# Each clock pin's worst transition at this corner. A pin that no clock reaches in this mode (a spare
# flip-flop with its clock tied, or a pin that the mode's case analysis cuts off) has no transition to
# judge; it is counted, and a queue RAM among them fails, since every RAM is clocked in both modes.
set counts [dict create register 0 gate 0 ram 0]
set worst [dict create register 0.0 gate 0.0 ram 0.0]
set worst_pin [dict create register - gate - ram -]
set unclocked {}
set misses {}
set rams 0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![dict exists $clock_pins_of $master]} {
    continue
  }
  set kind [cell_kind $master]
  if {$kind eq "ram"} {
    incr rams
  }
  foreach pin_name [dict get $clock_pins_of $master] {
    set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
    if {$pin eq ""} {
      fail "no pin $pin_name on [get_full_name $inst]"
    }
    if {[get_property $pin clocks] eq ""} {
      lappend unclocked "[get_full_name $pin] ($master)"
      if {$kind eq "ram"} {
        fail "no clock reaches the SRAM clock pin [get_full_name $pin] in $mode"
      }
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no transition at [get_full_name $pin]: $slew"
    }
    dict incr counts $kind
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
      dict set worst_pin $kind [get_full_name $pin]
    }
    if {$slew > $limit} {
      lappend misses [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
}
if {$rams == 0 || [dict get $counts register] == 0} {
  fail "$rams SRAMs and [dict get $counts register] clocked registers found: not a level's netlist"
}

foreach kind {register gate ram} {
  puts [format "clock pins %-8s %6d worst %6.1f ps at %s" $kind [dict get $counts $kind] [dict get $worst $kind] \
    [dict get $worst_pin $kind]]
}
puts "unclocked clock pins [llength $unclocked]: [lrange $unclocked 0 9]"
puts [format "FIGURE clock_transition_%s_%s limit_ps %.1f register_ps %.1f gate_ps %.1f ram_ps %.1f pins %d misses %d unclocked %d" \
  $mode $corner $limit [dict get $worst register] [dict get $worst gate] [dict get $worst ram] \
  [expr {[dict get $counts register] + [dict get $counts gate] + [dict get $counts ram]}] [llength $misses] \
  [llength $unclocked]]
if {[llength $misses] > 0} {
  fail "[llength $misses] clock pins over $limit ps in $mode at $corner: [lrange $misses 0 4]"
}
puts "PASS clock transition $mode $corner"
