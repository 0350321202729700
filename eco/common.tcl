# Shared steps of the B0 ECO of either level, after the flow's own set-up in flow/common.tcl

set start_db $::env(START_DB)
file mkdir $results/reports

proc load_start {} {
  global start_db platform timing_corners
  read_db $start_db
  read_libraries $timing_corners
  read_constraints 1
  set_layout_rules
  free_flow_ports
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
}

# Cells that the ECO must leave alone: macros, partitions, flip-flops, latches, clock gates and every
# cell that drives a clock net. Clock nets are held too, so that no repair buffers them.
proc frozen_cells {} {
  set frozen {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      lappend frozen $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend frozen $inst
        break
      }
    }
  }
  return $frozen
}

# They are also locked in place: a repair once shifted a flip-flop by a site beside a buffer it
# inserted, which no legalization step had been allowed to move.
proc hold_frozen {} {
  global frozen_locked
  set names {}
  set frozen_locked {}
  foreach inst [frozen_cells] {
    lappend names [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend frozen_locked $inst
    }
  }
  set_dont_touch [get_cells $names]
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }
  set_dont_touch [get_nets $clock_nets]
  puts "eco: [llength $names] cells and [llength $clock_nets] clock nets held"
}

# Master and place of every standard cell, fill aside
proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    dict set snapshot [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Worst data slew at any input pin off the clock nets, its pin, and the nets above the B0 limit
set data_slew_limit 120.0
proc data_slew {} {
  global data_slew_limit
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $data_slew_limit} {
      dict set over [get_full_name $net] 1
    }
  }
  return [list $worst $worst_pin [dict size $over]]
}

# Hold, setup and data slew of the design as loaded, written as FIGURE lines
proc report_figures {label} {
  global results data_slew_limit
  set lines {}
  foreach corner {SS FF} {
    set name [string tolower $corner]
    lappend lines [format "FIGURE %s hold_wns_%s_ps %.1f hold_tns_%s_ps %.1f setup_wns_%s_ps %.1f" $label \
      $corner [worst_slack -min -corner $name] $corner [total_negative_slack -min -corner $name] \
      $corner [worst_slack -max -corner $name]]
  }

  lassign [data_slew] worst worst_pin over
  lappend lines [format "FIGURE %s data_slew_worst_ps %.1f at %s nets_over_%.0f_ps %d" $label $worst \
    $worst_pin $data_slew_limit $over]

  set channel [open $results/reports/eco_$label.rpt w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  puts $channel ""
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $results/reports/eco_$label.rpt
  report_checks -path_delay min -group_path_count 10 -corner ff >> $results/reports/eco_$label.rpt
  report_checks -path_delay max -group_path_count 3 -corner ss >> $results/reports/eco_$label.rpt
}

# The ECO stage fails unless the repaired layout meets setup and hold at SS and FF and B0's data slew
proc require_closed {} {
  global data_slew_limit
  set misses {}
  foreach corner {ss ff} {
    if {[worst_slack -max -corner $corner] < 0} {
      lappend misses "setup at $corner"
    }
    if {[worst_slack -min -corner $corner] < 0} {
      lappend misses "hold at $corner"
    }
  }
  if {[lindex [data_slew] 0] > $data_slew_limit} {
    lappend misses "data slew"
  }
  if {[llength $misses] > 0} {
    error "eco: the repaired layout misses [join $misses {, }]"
  }
}

# Counts of what a repair did, against the snapshot taken before it
proc compare_snapshot {before} {
  set after [cell_snapshot]
  set added {}
  set resized {}
  set moved {}
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $record 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 2] ne [lrange $record 1 2]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added removed $removed resized $resized moved $moved]
}

# Every cell of the snapshot that kept its master is locked while the new and resized ones are legalized
proc lock_unchanged {before} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $record 0]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins were added, resized or moved lose their wires, so that the router wires them anew
proc clear_touched_wires {changes} {
  set block [ord::get_db_block]
  set nets {}
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set cleared 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: [dict size $nets] nets touched, $cleared wires cleared"
  return [dict size $nets]
}

proc largest_move {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set largest 0.0
  dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - [lindex $record 1]) + abs($y - [lindex $record 2])) / $dbu}]
    set largest [expr {max($largest, $distance)}]
  }
  return $largest
}

# Database, DEF, netlist and parasitics of the ECO; fill must be in place and supplies joined. The
# layout goes out before extraction, which drops the router's patches, and timing is then read on
# the extracted wires. Frozen cells get back the placement status that A0 gave them.
proc save_eco {stage} {
  global results platform frozen_locked
  unlock $frozen_locked
  write_db $results/$stage.odb
  write_def $results/$stage.def
  write_verilog $results/$stage.v

  # The kit has one set of extraction rules, so one SPEF serves every corner
  extract_parasitics
  write_spef $results/$stage.spef
  extract_parasitics -for_timing
}

# Whether a round is needed: data slew within the margin of the B0 limit, capacitance and fanout
# within Liberty's, and hold slack of at least the margin at both corners
proc needs_repair {slew_margin hold_margin} {
  global data_slew_limit
  set slew [lindex [data_slew] 0]
  set hold [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
  set needed [expr {$slew > $data_slew_limit * (1.0 - $slew_margin / 100.0) || $hold < $hold_margin
    || [sta::max_capacitance_violation_count] > 0 || [sta::max_fanout_violation_count] > 0}]
  puts [format "eco: data slew %.1f ps, hold %.1f ps, %d capacitance and %d fanout misses: %s" $slew $hold \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
    [expr {$needed ? "repair" : "nothing to repair"}]]
  return $needed
}

# One round: slew at its cause, then hold where it misses, on the extracted wires. New and resized cells
# are legalized with all others locked, and only the nets that they touch are routed again. Fill comes
# out first, since hold repair finds no room in full rows.
proc repair_round {slew_margin hold_margin} {
  global results top_routing_layer
  if {![needs_repair $slew_margin $hold_margin]} {
    return [dict create added {} removed {} resized {} moved {}]
  }
  set before [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin

  # Options of the router's own, from its make include, keep hold repair to the ends that miss
  set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options

  set locked [lock_unchanged $before]
  detailed_placement -max_displacement 5
  unlock $locked
  check_placement
  set changes [compare_snapshot $before]
  clear_touched_wires $changes
  global_route -end_incremental
  detailed_route -output_drc $results/reports/9_eco.drc -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -verbose 1

  # The router cures antennas as it routes; one more pass takes what a first one left
  if {[check_antennas -report_file $results/reports/9_eco_antenna.rpt] > 0} {
    detailed_route -output_drc $results/reports/9_eco.drc -bottom_routing_layer M2 \
      -top_routing_layer $top_routing_layer -verbose 1
    if {[check_antennas -report_file $results/reports/9_eco_antenna.rpt] > 0} {
      error "eco: antenna violations remain after two routes"
    }
  }

  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  connect_supplies
  check_placement
  set summary [format "eco: %d added, %d removed, %d resized, %d moved, largest move %.2f um" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] \
    [llength [dict get $changes resized]] [llength [dict get $changes moved]] [largest_move $before]]
  puts $summary
  set channel [open $results/reports/eco_changes.rpt w]
  puts $channel $summary
  set after [cell_snapshot]
  dict for {kind names} $changes {
    foreach name $names {
      set record [expr {[dict exists $after $name] ? [dict get $after $name] : [dict get $before $name]}]
      puts $channel "$kind $name [lindex $record 0]"
    }
  }
  close $channel
  return $changes
}

# Endpoints whose hold slack at a corner lies below the ECO's target
proc hold_endpoints_below {corner target} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $target -group_path_count 100000 \
                  -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $endpoints
}

# Nets whose worst data slew lies between the ECO's target and a given limit
proc nets_in_slew_band {low high} {
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] 1
    }
  }
  set nets {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $clock_nets [get_full_name $net]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $low && $slew <= $high} {
      dict set nets [get_full_name $net] 1
    }
  }
  return [dict size $nets]
}

# Dry run on the A0 database: B0's expected work against the level's budget, and the cells that the
# repair plans. Nothing is legalized, routed or saved.
proc plan_round {slew_margin hold_margin} {
  global results data_slew_limit
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
  set budget [expr {int(0.03 * $cells)}]
  set lines {}
  foreach corner {ss ff} {
    set below [hold_endpoints_below $corner $hold_margin]
    set rams 0
    dict for {pin slack} $below {
      if {[string match fakeram* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
        incr rams
      }
    }
    lappend lines [format "FIGURE plan hold_endpoints_below_%.0f_ps_%s %d (%d at queue RAM pins)" $hold_margin \
      [string toupper $corner] [dict size $below] $rams]
  }
  set target [expr {$data_slew_limit * (1.0 - $slew_margin / 100.0)}]
  lappend lines [format "FIGURE plan nets_between_%.0f_and_160_ps %d" $target [nets_in_slew_band $target 160.0]]

  set before [cell_snapshot]
  remove_fillers
  repair_design -slew_margin $slew_margin
  set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options
  set changes [compare_snapshot $before]
  set planned [expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]]}]
  lappend lines [format "FIGURE plan cells_added %d resized %d planned %d budget %d reserve %d" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] $planned $budget \
    [expr {$budget - $planned}]]
  set channel [open $results/reports/eco_plan.rpt w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
