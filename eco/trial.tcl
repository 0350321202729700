# Trial metal-only change on the routed C0 top, not for release. A spare flip-flop of the register
# block gates eg_valid of the nearest and the farthest egress group by route: its output runs down
# the spine to the channel between a pair, through the channel and along the column, over spare
# buffers, to each group's spare AND2, which takes the group's valid and drives its port buffer.
# Only connections change: every cell keeps its master and place, fill included.
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] common.tcl]

load_start
set before [cell_snapshot]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set source_flop spare_registers_ff0
set stretch_max 120.0

proc place_of {name} {
  global block dbu
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trial: no instance $name"
  }
  set box [$inst getBBox]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Route of each egress group: the flip-flop, the channel's spine and column ends on the group's
# side, then the group's column site
set flop_place [place_of $source_flop]
set routes {}
for {set group 0} {$group < 16} {incr group} {
  set site [place_of spare_column${group}_bufs0]
  set channel [expr {[lindex $site 0] < double([$die xMax]) / $dbu / 2 ? 0 : 1}]
  set spine_end [place_of spare_channel${channel}_spine_bufs0]
  set column_end [place_of spare_channel${channel}_column_bufs0]
  set length [expr {[manhattan $flop_place $spine_end] + [manhattan $spine_end $column_end] + [manhattan $column_end $site]}]
  lappend routes [list $group $channel $length]
}
set routes [lsort -real -index 2 $routes]
set chosen [list [lindex $routes 0] [lindex $routes end]]
puts "trial: nearest group [lindex $chosen 0 0] ([format %.1f [lindex $chosen 0 2]] um), farthest group [lindex $chosen 1 0] ([format %.1f [lindex $chosen 1 2]] um)"

# Spare cells come off their ties. The tie, the cell and the port nets are don't-touch, so that no
# repair touches them, and are released for the edit alone. The incremental global route follows
# every connection made from here on.
global_route -start_incremental
set touched {}
set held {}
proc release {inst} {
  global touched held
  if {[$inst isDoNotTouch]} {
    dict set held inst:[$inst getName] $inst
    $inst setDoNotTouch 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {[$net isDoNotTouch]} {
        dict set held net:[$net getName] $net
        $net setDoNotTouch 0
      }
      dict set touched [$net getName] $net
    }
  }
}

proc rewire {inst_name pin net} {
  global block touched
  set inst [$block findInst $inst_name]
  release $inst
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$net getName] $net
}

# One leg: a spare buffer driven by a net, whose output becomes a new net
set legs {}
proc buffer_leg {buffer input name} {
  global block legs
  rewire $buffer A $input
  set output [odb::dbNet_create $block trial_$name]
  rewire $buffer Y $output
  lappend legs [list $name $buffer]
  return $output
}

# Spine: the register site's strong buffer takes the flip-flop's output, beside its scan load
set flop_output [[[$block findInst $source_flop] findITerm QN] getNet]
set spine [buffer_leg spare_registers_bufs0 $flop_output spine]

set channel_nets {}
set used {}
foreach route [lsort -integer -index 0 $chosen] {
  lassign $route group channel length
  if {![dict exists $channel_nets $channel]} {
    set across [buffer_leg spare_channel${channel}_spine_bufs0 $spine channel${channel}_spine]
    dict set channel_nets $channel [buffer_leg spare_channel${channel}_column_bufs0 $across channel${channel}_column]
  }
  set net [dict get $channel_nets $channel]
  set from [place_of spare_channel${channel}_column_bufs0]

  # Along the column, over the spare buffer of a group site between wherever the stretch from the
  # last buffer would pass the bound
  set site [place_of spare_column${group}_bufs0]
  set stops {}
  for {set other 0} {$other < 16} {incr other} {
    set place [place_of spare_column${other}_bufs0]
    if {$other != $group && ![dict exists $used $other] && abs([lindex $place 0] - [lindex $site 0]) < 1.0
        && (([lindex $place 1] - [lindex $from 1]) * ([lindex $site 1] - [lindex $place 1])) > 0} {
      lappend stops [list $other [expr {abs([lindex $place 1] - [lindex $from 1])}]]
    }
  }
  set last $from
  set previous ""
  foreach stop [lsort -real -index 1 $stops] {
    set other [lindex $stop 0]
    if {$previous ne "" && [manhattan $last [place_of spare_column${other}_bufs0]] > $stretch_max} {
      set net [buffer_leg spare_column${previous}_bufs0 $net column${previous}_for_group${group}]
      dict set used $previous 1
      set last [place_of spare_column${previous}_bufs0]
    }
    set previous $other
  }
  if {$previous ne "" && [manhattan $last $site] > $stretch_max} {
    set net [buffer_leg spare_column${previous}_bufs0 $net column${previous}_for_group${group}]
    dict set used $previous 1
  }
  dict set used $group 1
  set net [buffer_leg spare_column${group}_bufs0 $net column${group}]

  # The group's spare AND2 takes the valid from the partition and drives the port buffer
  set port_buffer [$block findInst port_buffer_eg_valid_$group]
  release $port_buffer
  set valid [[$port_buffer findITerm A] getNet]
  set gated [odb::dbNet_create $block trial_eg_valid_$group]
  rewire spare_column${group}_and20 A $valid
  rewire spare_column${group}_and20 B $net
  rewire spare_column${group}_and20 Y $gated
  rewire port_buffer_eg_valid_$group A $gated
  lappend legs [list eg_valid_$group spare_column${group}_and20]
}

# The nets that changed lose their wires and are routed again; the tie nets keep their remaining
# loads. Every other wire stays as routed.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/9_trial.drc -bottom_routing_layer M2 \
  -top_routing_layer $top_routing_layer -verbose 1
if {[check_antennas -report_file $results/reports/9_trial_antenna.rpt] > 0} {
  error "trial: antenna violations after routing"
}
set changes [compare_snapshot $before]
dict for {kind names} $changes {
  if {[llength $names] > 0} {
    error "trial: cells $kind: [join [lrange $names 0 9]]"
  }
}

# Held again, as before the change
dict for {name object} $held {
  $object setDoNotTouch 1
}

write_db $results/9_trial.odb
write_def $results/9_trial.def
write_verilog $results/9_trial.v
extract_parasitics
write_spef $results/9_trial.spef
extract_parasitics -for_timing

# Per leg: routed length, slew at its load and the worst slack through it, setup at SS and hold at FF
set channel [open $results/reports/9_trial_legs.rpt w]
puts $channel "leg driver length_um slew_ss_ps setup_ss_ps hold_ff_ps"
foreach leg $legs {
  lassign $leg name driver
  set output [get_pins $driver/Y]
  set net [[[$block findInst $driver] findITerm Y] getNet]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set slew 0.0
  foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  set setup [get_property [lindex [find_timing_paths -through $output -path_delay max -corner ss] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $output -path_delay min -corner ff] 0] slack]
  set line [format "%s %s %.1f %.1f %.1f %.1f" $name $driver $length $slew $setup $hold]
  puts $channel $line
  puts "FIGURE trial_leg $line"
}
close $channel
report_figures trial
require_closed
