# Floorplan and scan targets on a placed level
# LEVEL=mrt_subtree|mrt DEF=placed.def PLATFORM_DIR=kit [BLOCK_LEFS=abstracts] openroad -no_init -exit scripts/check_floorplan.tcl

# Targets from the plan's Partitions and floorplan section and the requirements' Floorplan paragraph
set level $::env(LEVEL)
if {$level eq "mrt_subtree"} {
  set required_utilization 0.56
  set required_core_height 194.0
  set required_free_tracks 200
  set required_top_layer M6
  set west_roles {level3_queue0 entry_queue level3_queue1}
  set east_roles {leaf_queue0 leaf_queue1 leaf_queue2 leaf_queue3}
  set west_ports {clk rst_n part_index scan_en test_mode scan_in scan_out up_valid up_data up_credit
                  stat_sent stat_crc_error stat_credit_error}
  set own_chains {0 clk 1 clk 2 clk 3 clk}
  set passed_chains 0
} else {
  set required_top_layer M7
  set required_channel 10.0
  set required_column 1.296
  set port_buffer_offset_max 1.0
  set partition_places {u_subtree0 {MY west north} u_subtree1 {MY west south} u_subtree2 {R0 east north}
                        u_subtree3 {R0 east south}}
  set north_ports {clk reg_clk rst_n reg_rst_n in_valid in_data in_credit csr_req csr_write csr_addr csr_wdata
                   csr_ack csr_rdata scan_en scan_in scan_out test_mode}
  set own_chains {16 clk 17 clk 18 clk 19 reg_clk}
  set passed_chains 16
}

# The flow's settings for this level
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] .. flow $level.tcl]
# A grade's or stepping's own settings, over the level's
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $flow_dir/$level-$::env(GRADE).tcl
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$queue_ram.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return ""
  }
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bits of the named ports, in index order
proc port_bits {names} {
  set all [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
  set bits {}
  foreach name $names {
    lappend bits {*}[lsearch -all -inline -exact $all $name]
    lappend bits {*}[lsearch -all -inline -glob $all "$name\\\[*"]
  }
  return $bits
}

# Flow settings against the targets
if {$top_routing_layer ne $required_top_layer} {
  fail "flow setting top_routing_layer is $top_routing_layer, the target is $required_top_layer"
}
foreach range [list $signal_layers $clock_layers] {
  if {[lindex [split $range -] 1] ne $required_top_layer} {
    fail "flow routing range $range does not end on $required_top_layer"
  }
}
if {$level eq "mrt_subtree"} {
  foreach {setting required} [list target_utilization $required_utilization core_height_min $required_core_height \
                                egress_free_tracks_min $required_free_tracks] {
    if {[set $setting] != $required} {
      fail "flow setting $setting is [set $setting], the target is $required"
    }
  }
}

# The core fills the die, and a DEF keeps only the die
set die [$block getDieArea]
set blocks {}
set rams {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend blocks $inst
    if {[$master getName] eq $queue_ram} {
      lappend rams $inst
    }
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Queue RAMs by role
set role_of {}
foreach role $queue_roles {
  set matches [lsearch -all -inline -glob [lmap inst $rams {$inst getName}] "*${role}*"]
  if {[llength $matches] != 1} {
    fail "$role matches [llength $matches] instances of $queue_ram"
  } else {
    dict set role_of $role [$block findInst [lindex $matches 0]]
  }
}
if {[llength $rams] != [llength $queue_roles]} {
  fail "[llength $rams] queue RAMs, expected [llength $queue_roles]"
}

if {$level eq "mrt_subtree"} {
  # Outline and utilization (cells and taps over the core less the macros)
  set core_width [um [$die dx]]
  set core_height [um [$die dy]]
  if {$core_height < $required_core_height} {
    fail "core height [format %.2f $core_height] um is under $required_core_height um"
  }
  set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
  set lowest [expr {$required_utilization / (1.0 + $growth_allowance) - 0.03}]
  if {$utilization > $required_utilization + 0.01 || $utilization < $lowest} {
    fail "utilization [format %.1f%% [expr {100 * $utilization}]] lies outside [format %.1f $lowest]..[format %.1f [expr {100 * ($required_utilization + 0.01)}]]%"
  } else {
    pass "utilization [format %.1f%% [expr {100 * $utilization}]], core [format {%.2f x %.2f} $core_width $core_height] um"
  }

  # Queue RAM columns: order, orientation with pins facing inwards, flush with the core edges
  set failures_before $failures
  foreach {column roles orient} [list west $west_roles MY east $east_roles R0] {
    set previous ""
    foreach role $roles {
      if {![dict exists $role_of $role]} {
        continue
      }
      set inst [dict get $role_of $role]
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orient} {
        fail "$role is [$inst getOrient], the $column column faces its pins inwards with $orient"
      }
      if {($column eq "west" && [$box xMin] != [$die xMin]) || ($column eq "east" && [$box xMax] != [$die xMax])} {
        fail "$role is not flush with the $column core edge"
      }
      if {$previous ne "" && [$box yMax] > [[$previous getBBox] yMin]} {
        fail "$role is not south of [$previous getName]"
      }
      set previous $inst
    }
    if {[[[dict get $role_of [lindex $roles 0]] getBBox] yMax] != [$die yMax]
        || [[[dict get $role_of [lindex $roles end]] getBBox] yMin] != [$die yMin]} {
      fail "the $column column is not flush with the north and south core edges"
    }
  }
  if {$failures == $failures_before} {
    pass "queue RAMs in their columns and order, facing inwards, flush with the core edges"
  }

  # Pins: the west block near the middle of the west edge, egress on the east edge across its leaf queue
  set failures_before $failures
  set west_bits [port_bits $west_ports]
  foreach name $west_bits {
    set box [pin_box $name]
    if {$box eq ""} {
      fail "port $name has no pin"
    } elseif {[$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne $west_pin_layer} {
      fail "$name is not on the west edge on $west_pin_layer"
    } elseif {abs([um [centre_y $box]] - $core_height / 2) > $core_height / 4} {
      fail "$name at y [format %.2f [um [centre_y $box]]] is not near the middle of the west edge"
    }
  }
  for {set leaf 0} {$leaf < 4} {incr leaf} {
    set ram_box [[dict get $role_of leaf_queue$leaf] getBBox]
    foreach name [port_bits [list "eg_valid\[$leaf\]" "eg_credit\[$leaf\]"]] {
      lappend leaf_bits($leaf) $name
    }
    for {set bit [expr {128 * $leaf}]} {$bit < 128 * $leaf + 128} {incr bit} {
      lappend leaf_bits($leaf) "eg_data\[$bit\]"
    }
    foreach name $leaf_bits($leaf) {
      set box [pin_box $name]
      if {$box eq ""} {
        fail "port $name has no pin"
      } elseif {[$box xMax] != [$die xMax] || [[$box getTechLayer] getName] ne $egress_pin_layer} {
        fail "$name is not on the east edge on $egress_pin_layer"
      } elseif {[$box yMin] < [$ram_box yMin] || [$box yMax] > [$ram_box yMax]} {
        fail "$name lies outside the span of leaf_queue$leaf"
      }
    }
  }
  if {$failures == $failures_before} {
    pass "[llength $west_bits] west pins and 520 egress pins on their edges, layers and places"
  }

  # Free M6 tracks over each leaf queue, clear of the supply straps
  set layer [[$block getTech] findLayer $egress_pin_layer]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    fail "no $egress_pin_layer straps found"
  }
  set tracks [[$block findTrackGrid $layer] getGridY]
  foreach role $east_roles {
    set box [[dict get $role_of $role] getBBox]
    set free 0
    foreach y $tracks {
      if {$y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set blocked 0
      foreach band $straps {
        if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
          set blocked 1
          break
        }
      }
      incr free [expr {!$blocked}]
    }
    if {$free < $required_free_tracks} {
      fail "$role keeps $free free $egress_pin_layer tracks, fewer than $required_free_tracks"
    } else {
      pass "$role keeps $free free $egress_pin_layer tracks"
    }
  }
} else {
  # Partitions: the west pair mirrored, the east pair not, each in its corner
  set failures_before $failures
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  dict for {name place} $partition_places {
    lassign $place orient side half
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no partition $name"
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], expected $orient"
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($side eq "west") != ($centre_x < [$die xCenter]) || ($half eq "north") != ($centre_y > [$die yCenter])} {
      fail "$name does not stand $half $side"
    }
  }
  foreach {north south} {u_subtree0 u_subtree1 u_subtree2 u_subtree3} {
    set channel [um [expr {[[[$block findInst $north] getBBox] yMin] - [[[$block findInst $south] getBBox] yMax]}]]
    if {$channel > $required_channel || $channel < 0} {
      fail "channel between $north and $south is [format %.2f $channel] um"
    }
  }

  # Spine between the pairs, holding the queue RAMs
  set spine_west [[[$block findInst u_subtree0] getBBox] xMax]
  set spine_east [[[$block findInst u_subtree2] getBBox] xMin]
  foreach ram $rams {
    set box [$ram getBBox]
    if {[$box xMin] < $spine_west || [$box xMax] > $spine_east} {
      fail "[$ram getName] lies outside the spine"
    }
  }
  if {$failures == $failures_before} {
    pass "partitions in their corners and orientations, channels within $required_channel um, RAMs in the spine ([format %.1f [um [expr {$spine_east - $spine_west}]]] um)"
  }

  # Spine as set, its RAMs north to south in the arrangement's order, each against its side's
  # partition halo with its pin face towards the spine's logic and its read data towards its reader
  set failures_before $failures
  if {abs([um [expr {$spine_east - $spine_west}]] - $spine_width) > 0.001} {
    fail "spine [format %.3f [um [expr {$spine_east - $spine_west}]]] um wide, the setting is $spine_width um"
  }
  set previous ""
  foreach {role place} $queue_ram_places {
    lassign $place side height reader
    if {![dict exists $role_of $role]} {
      continue
    }
    set inst [dict get $role_of $role]
    set box [$inst getBBox]
    set orient [expr {$side eq "west" ? ($reader eq "north" ? "R180" : "MY") : ($reader eq "north" ? "MX" : "R0")}]
    if {[$inst getOrient] ne $orient} {
      fail "$role is [$inst getOrient], expected $orient on the $side side with its reader [expr {$reader eq "north" ? "north" : "south"}] of it"
    }
    set halo [expr {round($partition_halo * $dbu)}]
    if {($side eq "west" && [$box xMin] != $spine_west + $halo) || ($side eq "east" && [$box xMax] != $spine_east - $halo)} {
      fail "$role does not stand $partition_halo um from the $side pair"
    }
    if {$previous ne "" && [$box yMax] > [[$previous getBBox] yMin]} {
      fail "$role is not south of [$previous getName]"
    }
    if {($height eq "above_middle" && [$box yMin] < [$die yCenter]) || ($height eq "below_middle" && [$box yMax] > [$die yCenter])} {
      fail "$role is not [string map {_ { }} $height]"
    }
    set previous $inst
  }
  if {$failures == $failures_before} {
    pass "spine [format %.3f $spine_width] um, [llength $rams] RAMs north to south with their pin faces towards the logic"
  }

  # Pins: north ports over the spine, egress groups on the west and east edges north to south,
  # each where its partition pin meets the edge
  set failures_before $failures
  set north_low ""
  set north_high ""
  foreach name [port_bits $north_ports] {
    set box [pin_box $name]
    if {$box eq "" || [$box yMax] != [$die yMax]} {
      fail "$name is not on the north edge"
    } else {
      set north_low [expr {$north_low eq "" ? [$box xMin] : min($north_low, [$box xMin])}]
      set north_high [expr {$north_high eq "" ? [$box xMax] : max($north_high, [$box xMax])}]
    }
  }
  if {$north_low ne "" && abs(($north_low + $north_high) / 2 - ($spine_west + $spine_east) / 2) > round(0.1 * $dbu)} {
    fail "the north pins are not centred on the spine"
  }
  set previous_low {}
  set column_buffers 0
  for {set group 0} {$group < 16} {incr group} {
    set side [expr {$group < 8 ? "west" : "east"}]
    set names [list "eg_valid\[$group\]" "eg_credit\[$group\]"]
    for {set bit [expr {128 * $group}]} {$bit < 128 * $group + 128} {incr bit} {
      lappend names "eg_data\[$bit\]"
    }
    set low 1e30
    set high -1e30
    foreach name $names {
      set box [pin_box $name]
      if {$box eq ""} {
        fail "port $name has no pin"
        continue
      }
      set edge_x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
      if {([$box xMin] != $edge_x && [$box xMax] != $edge_x) || [[$box getTechLayer] getName] ne $egress_pin_layer} {
        fail "$name is not on the $side edge on $egress_pin_layer"
      }
      set partition_y ""
      set buffer ""
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        fail "$name has no $port_buffer_cell in the top"
        continue
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          foreach far [[$iterm getNet] getITerms] {
            if {[[[$far getInst] getMaster] isBlock]} {
              set partition_y [centre_y [$far getBBox]]
            }
          }
        }
      }
      if {$partition_y ne [centre_y $box]} {
        fail "$name does not meet its partition pin"
      }

      # Its buffer in the column, fixed, beside the partition pin
      set cell [$buffer getBBox]
      set column_low [expr {$side eq "west" ? [$die xMin] : [$die xMax] - round($required_column * $dbu)}]
      set column_high [expr {$column_low + round($required_column * $dbu)}]
      if {[$cell xMin] < $column_low || [$cell xMax] > $column_high} {
        fail "the buffer of $name lies outside the $side column"
      } elseif {[$buffer getPlacementStatus] ni {FIRM LOCKED}} {
        fail "the buffer of $name is not fixed"
      } elseif {abs([centre_y $cell] - $partition_y) > round($port_buffer_offset_max * $dbu)} {
        fail "the buffer of $name lies [format %.2f [um [expr {abs([centre_y $cell] - $partition_y)}]]] um from its partition pin"
      } else {
        incr column_buffers
      }
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
    if {[dict exists $previous_low $side] && $high > [dict get $previous_low $side]} {
      fail "egress group $group is not south of the group before it on the $side edge"
    }
    dict set previous_low $side $low
  }
  if {$failures == $failures_before} {
    pass "north pins on the north edge, egress groups 0..7 west and 8..15 east, north to south"
    pass "$column_buffers egress port buffers fixed in their columns within $port_buffer_offset_max um of their partition pins"
  }

  # Columns: as wide as set, holding only taps and port buffers
  set failures_before $failures
  foreach {name side} {u_subtree0 west u_subtree2 east} {
    set box [[$block findInst $name] getBBox]
    set width [um [expr {$side eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]]
    if {abs($width - $required_column) > 0.001} {
      fail "the $side column is [format %.3f $width] um wide, expected $required_column"
    }
  }
  # A stepping with spare cells keeps its column clusters there by its plan
  set column_spares "^$"
  if {[info exists spare_plan_file]} {
    source $spare_plan_file
    set column_spares "^[dict get $spare_plan prefix].*column"
  }
  set strangers 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set in_column [expr {[$cell xMin] < [$die xMin] + round($required_column * $dbu)
                         || [$cell xMax] > [$die xMax] - round($required_column * $dbu)}]
    if {$in_column && ![[$inst getMaster] isFiller] && ![regexp $column_spares [$inst getName]]
        && [[$inst getMaster] getName] ni [list $port_buffer_cell $column_tap_cell]} {
      incr strangers
      if {$strangers <= 5} {
        fail "[$inst getName] ([[$inst getMaster] getName]) lies in a port buffer column"
      }
    }
  }
  if {$failures == $failures_before} {
    pass "port buffer columns of $required_column um with taps, port buffers and the spare plan's column cells only"
  }

  # Column supply: at each M6 supply pin on a partition's outer edge an M6 strap of its net crosses the
  # column, and two M7 straps run the column's full height, each found from the objects themselves
  set failures_before $failures
  set m6 [[$block getTech] findLayer M6]
  set m7 [[$block getTech] findLayer M7]
  set column [expr {round($required_column * $dbu)}]
  set joins 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] in [list $m6 $m7]} {
          lappend straps $box
        }
      }
    }
    foreach {side low high} [list west [$die xMin] [expr {[$die xMin] + $column}] east [expr {[$die xMax] - $column}] [$die xMax]] {
      set full_height 0
      foreach box $straps {
        if {[$box getTechLayer] eq $m7 && [$box xMin] >= $low && [$box xMax] <= $high
            && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
          incr full_height
        }
      }
      if {$full_height != 1} {
        fail "the $side column has $full_height full-height M7 straps of $net_name, expected 1"
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $partition} {
        continue
      }
      set part [$inst getBBox]
      set west_side [expr {[$part xMin] < [$die xCenter]}]
      set low [expr {$west_side ? [$die xMin] : [$part xMax]}]
      set high [expr {$west_side ? [$part xMin] : [$die xMax]}]
      set pins 0
      foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $m6} {
            continue
          }
          incr pins
          set y_low [expr {[$part yMin] + [$shape yMin]}]
          set y_high [expr {[$part yMin] + [$shape yMax]}]
          set found 0
          foreach box $straps {
            if {[$box getTechLayer] eq $m6 && [$box yMin] <= $y_low && [$box yMax] >= $y_high
                && [$box xMin] <= $low + round(0.2 * $dbu) && [$box xMax] >= $high - round(0.2 * $dbu)} {
              set found 1
              break
            }
          }
          if {!$found} {
            fail "no M6 strap of $net_name crosses the column at [$inst getName]'s pin at y [format %.3f [um $y_low]]"
          } else {
            incr joins
          }
        }
      }
      if {$pins == 0} {
        fail "[$inst getName] has no M6 pin of $net_name"
      }
    }
  }
  if {$failures == $failures_before} {
    pass "column supply: $joins M6 straps across the columns at the partitions' supply pins, M7 straps of full height"
  }
}

# Keep-outs: no cell within the halo of a macro, the wider one on a RAM's pin side
set intrusions 0
foreach macro $blocks {
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] eq $queue_ram} {
    set pin_side [expr {[$macro getOrient] in {MY R180} ? "east" : "west"}]
    set west [expr {$pin_side eq "west" ? $macro_pin_halo : $macro_halo}]
    set east [expr {$pin_side eq "east" ? $macro_pin_halo : $macro_halo}]
  } else {
    # A partition's outer edge faces its port buffer column
    set west [expr {[$macro getOrient] eq "MY" ? 0 : $partition_halo}]
    set east [expr {[$macro getOrient] eq "MY" ? $partition_halo : 0}]
  }
  set x_low [expr {[$box xMin] - round($west * $dbu)}]
  set x_high [expr {[$box xMax] + round($east * $dbu)}]
  set y_low [expr {[$box yMin] - round($macro_halo * $dbu)}]
  set y_high [expr {[$box yMax] + round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x_low && [$cell xMin] < $x_high && [$cell yMax] > $y_low && [$cell yMin] < $y_high} {
      incr intrusions
      if {$intrusions <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intrusions == 0} {
  pass "no cell in the keep-outs of [llength $blocks] macros"
} elseif {$intrusions > 5} {
  fail "[expr {$intrusions - 5}] more cells in macro keep-outs"
}

# Signal wires and pins stay at or below the top routing layer
set above {}
set top_level [[[$block getTech] findLayer $required_top_layer] getRoutingLevel]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend above [$layer getName]
  }
}
set channel [open $::env(DEF)]
set text [read $channel]
close $channel
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set high_wires 0
foreach name $above {
  incr high_wires [regexp -all " $name " $nets]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $above && [$bterm getSigType] ni {POWER GROUND}} {
        incr high_wires
      }
    }
  }
}
if {$high_wires > 0} {
  fail "$high_wires signal wires or pins above $required_top_layer"
} else {
  pass "no signal wire or pin above $required_top_layer"
}

# Scan: every flip-flop a scan flip-flop on exactly one chain, chains balanced, one clock each
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc through_repeaters {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The clock port behind a clock pin, through repeaters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[through_repeaters [$driver getMaster]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs of flip-flops and partitions, and scan ports, reached from a net through repeaters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list partition $iterm]
      } elseif {[through_repeaters [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set failures_before $failures
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    incr plain
  }
}
if {$plain > 0} {
  fail "$plain flip-flops without scan"
}

# Chains passed straight through to the partitions: chain 4p+k is chain k of partition p
for {set chain 0} {$chain < $passed_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [expr {$bterm eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
  set partition "u_subtree[expr {$chain / 4}]"
  set pin "scan_in\[[expr {$chain % 4}]\]"
  if {[llength $loads] != 1 || [lindex $loads 0 0] ne "partition"
      || [[[lindex $loads 0 1] getInst] getName] ne $partition || [[[lindex $loads 0 1] getMTerm] getName] ne $pin} {
    fail "scan_in\[$chain\] does not reach $partition/$pin alone"
    continue
  }
  set out [[$block findInst $partition] findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set loads [scan_loads [$out getNet]]
  if {[llength $loads] != 1 || [lindex $loads 0 1] ne "scan_out\[$chain\]"} {
    fail "$partition/scan_out\[[expr {$chain % 4}]\] does not reach scan_out\[$chain\] alone"
  }
}

# The level's own chains
set lengths {}
dict for {chain clock} $own_chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  while 1 {
    if {$net eq "NULL"} {
      fail "chain $chain breaks after $length flip-flops"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [lindex $loads 0 0] eq "partition"} {
      fail "chain $chain forks or ends after $length flip-flops at [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $object"
      }
      break
    }
    set name [$object getName]
    if {[dict get $flops $name]} {
      fail "chain $chain loops at $name"
      break
    }
    dict set flops $name 1
    incr length
    set last $name
    dict set clocks [clock_port [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm QN] getNet]
  }
  dict lappend lengths $clock $length
  if {[dict keys $clocks] ne $clock} {
    fail "chain $chain runs on [dict keys $clocks], expected $clock alone"
  }
  if {[string match $sync_first_stage $last]} {
    fail "chain $chain ends on the synchronizer first stage $last"
  }
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
if {$unchained > 0} {
  fail "$unchained scan flip-flops on no chain"
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains on $clock unbalanced: $counts"
  }
}

# Clock gates take their test enable from scan_en
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    while {$net ne $enable && [set driver [driver_of $net]] ne "" && [through_repeaters [$driver getMaster]]} {
      incr inversions [string match INV* [[$driver getMaster] getName]]
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne $enable || $inversions % 2} {
      fail "clock gate [$inst getName] takes its test enable from elsewhere than scan_en"
    }
  }
}
if {$failures == $failures_before} {
  pass "[dict size $own_chains] chains of lengths [dict values $lengths] over [dict size $flops] scan flip-flops, one clock each; $passed_chains passed through"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
