# Clock tree from the level's clock pins, RAM clock pins hung on the register tree, repair
source $::env(FLOW_DIR)/common.tcl
load_stage 4_place $timing_corners
read_constraints 0
set_layout_rules
free_flow_ports
estimate_parasitics -placement

# RAM clock pins leave the tree builder, which would balance them apart from the registers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ram_clock_nets {}
if {![info exists ram_clock_gate]} {
  set ram_clock_gate 0
}
set ram_clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $queue_ram} {
    set clock_pin [$inst findITerm clk]
    if {$ram_clock_gate} {
      # The RAM's own clock gate leaves the tree builder in its place
      set gate [[[$clock_pin getNet] getFirstOutput] getInst]
      if {![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: [$inst getName] is clocked by [$gate getName], not by a clock gate"
      }
      set clock_pin [$gate findITerm CLK]
      dict set ram_clock_gates $inst $gate
    }
    dict set ram_clock_nets $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew

# A buffer beside each clock port's pin drives the tree's root buffer where the tree builder put it,
# among its sinks. Without it the port's own wire ran tens of um, and timed from the modelled port
# driver it read 122.5 ps in the partition against B0's 120 ps, on a net that B0 must leave alone.
# Moving the root buffer to the pin instead stretched its own output net to 82 ps at the next
# level, over the 80 ps clock limit.
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "cts: $port drives [llength $loads] pins, expected its root buffer alone"
  }
  set root [[lindex $loads 0] getInst]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(double([$pin xCenter]) / $dbu, double([$core xMin]) / $dbu + 1.0), double([$core xMax]) / $dbu - 2.0)}]
  set y [expr {min(max(double([$pin yCenter]) / $dbu, double([$core yMin]) / $dbu + 1.0), double([$core yMax]) / $dbu - 2.0)}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [$root getName]/A] \
    -location [list $x $y] -buffer_name ${port}_port_buffer -net_name ${port}_port]
  set_dont_touch $buffer
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
}

# Nets of the tree below a net, through its buffers but not its clock gates
proc clock_tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Each RAM clock pin gets a buffer of its own beside the pin, driven from the tree net near it whose
# arrival brings the RAM clock a set time before the registers' mean arrival. That eases hold at the
# RAM inputs and gives its read path that time. The choice is made again with the measured error.
proc tree_net_near {root pin target} {
  global ram_clock_wire_cost dbu
  set best ""
  set best_cost 1e30
  foreach net [clock_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match ram_clock_buffer* [[$driver getInst] getName]]} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {double(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / $dbu}]
    set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    set cost [expr {abs($arrival - $target) + $ram_clock_wire_cost * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set goal [expr {$register_arrival - $ram_clock_advance}]

# A RAM behind a clock gate: the gate stands beside the RAM's clock pin and is tapped from the tree
# like the RAM clock buffer. Near a RAM the tree may hold no net whose arrival is the goal less a
# fixed cell delay, which left D0's ingress queue 20 ps late, so each RAM tries the nearest taps with
# each gate size by measured arrival at its pin and keeps the closest.
proc ram_pin_arrival {inst} {
  estimate_parasitics -placement
  return [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
}

# Tree nets near a pin, cheapest first by the cost that tree_net_near takes
proc tree_nets_near {root pin target count} {
  global ram_clock_wire_cost dbu
  set ranked {}
  foreach net [clock_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {double(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / $dbu}]
    set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    lappend ranked [list [expr {abs($arrival - $target) + $ram_clock_wire_cost * $distance}] $net]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc tap_gate {inst gate root target} {
  global goal ram_clock_gate_cells ram_clock_tolerance
  set clock_pin [$gate findITerm CLK]
  set best {}
  set best_error 1e30
  foreach net [tree_nets_near $root [[$inst findITerm clk] getBBox] $target 6] {
    $clock_pin disconnect
    $clock_pin connect $net
    foreach cell $ram_clock_gate_cells {
      $gate swapMaster [[ord::get_db] findMaster $cell]
      set error [expr {[ram_pin_arrival $inst] - $goal}]
      if {abs($error) < abs($best_error)} {
        set best_error $error
        set best [list $net $cell]
      }
      if {abs($best_error) <= $ram_clock_tolerance} {
        break
      }
    }
    if {abs($best_error) <= $ram_clock_tolerance} {
      break
    }
  }
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  $gate swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}

if {$ram_clock_gate} {
  dict for {inst gate} $ram_clock_gates {
    set pin [[$inst findITerm clk] getBBox]
    set ram_box [$inst getBBox]
    set side [expr {[$pin xCenter] > [$ram_box xCenter] ? 1 : -1}]
    set inward [expr {[$pin yCenter] > [$ram_box yCenter] ? -1.0 : 1.0}]
    set x [expr {double([$pin xCenter]) / $dbu + $side * ($macro_pin_halo + 0.5)}]
    set y [expr {double([$pin yCenter]) / $dbu + $inward}]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [dict get $ram_clock_nets $inst]
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {inst gate} $ram_clock_gates {
    tap_gate $inst $gate [dict get $ram_clock_nets $inst] [expr {$goal - $ram_clock_gate_delay}]
  }
  detailed_placement
  for {set round 0} {$round < 3} {incr round} {
    dict for {inst gate} $ram_clock_gates {
      set error [expr {[ram_pin_arrival $inst] - $goal}]
      if {abs($error) > $ram_clock_tolerance} {
        set start [get_property [get_pins [get_full_name [get_cells [$gate getName]]]/CLK] arrival_max_rise]
        tap_gate $inst $gate [dict get $ram_clock_nets $inst] [expr {$start - $error}]
      }
    }
    detailed_placement
  }
  estimate_parasitics -placement
}

set buffers {}
if {$ram_clock_gate} {
  set ram_clock_nets {}
}
dict for {inst root} $ram_clock_nets {
  set pin [[$inst findITerm clk] getBBox]
  [$inst findITerm clk] connect [tree_net_near $root $pin [expr {$goal - $ram_clock_buffer_delay}]]
  set ram_box [$inst getBBox]
  set side [expr {[$pin xCenter] > [$ram_box xCenter] ? 1 : -1}]
  set inward [expr {[$pin yCenter] > [$ram_box yCenter] ? -1.0 : 1.0}]
  set x [expr {double([$pin xCenter]) / $dbu + $side * ($macro_pin_halo + 0.5)}]
  set y [expr {double([$pin yCenter]) / $dbu + $inward}]
  dict set buffers $inst [insert_buffer -buffer_cell $ram_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name ram_clock_buffer -net_name ram_clock]
}
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  dict for {inst root} $ram_clock_nets {
    set buffer [get_full_name [dict get $buffers $inst]]
    set error [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $goal}]
    if {abs($error) > 8} {
      set input [[ord::get_db_block] findInst $buffer]
      set start [get_property [get_pins $buffer/A] arrival_max_rise]
      set net [tree_net_near $root [[$inst findITerm clk] getBBox] [expr {$start - $error}]]
      [$input findITerm A] disconnect
      [$input findITerm A] connect $net
    }
  }
  estimate_parasitics -placement
}

set report [open $results/reports/5_cts.ram_clocks.rpt w]
puts $report "register_mean_arrival_ss [format %.1f $register_arrival] goal [format %.1f $goal]"
dict for {inst root} $ram_clock_nets {
  puts $report "[$inst getName] arrival_ss [format %.1f [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]"
}
dict for {inst gate} $ram_clock_gates {
  puts $report "[$inst getName] arrival_ss [format %.1f [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]\
    gate [$gate getName] [[$gate getMaster] getName] on [[[$gate findITerm CLK] getNet] getName]"
}
close $report

# Constraints again with the tree built, so that port budgets follow the mean clock arrival
read_constraints 1
free_flow_ports
estimate_parasitics -placement

repair_design -slew_margin $slew_margin
# A level's settings may pass setup repair options of its own
if {![info exists setup_repair_options]} {
  set setup_repair_options {}
}
repair_timing -setup {*}$setup_repair_options
repair_hold $hold_margin
detailed_placement
check_placement
connect_supplies

report_clock_skew > $results/reports/5_cts.clock.rpt
report_stage 5_cts
report_wns -min >> $results/reports/5_cts.timing.rpt
report_tns -min >> $results/reports/5_cts.timing.rpt
save_stage 5_cts
