# Scan chains stitched by location, balanced within each clock domain

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A net that drives nothing takes its tie or buffer chain with it
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  if {[llength $inputs] > 1 || [[$inst getMaster] isSequential]} {
    return
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_net $input
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Scan flip-flops by clock domain, with their places
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: [$inst getName] has no clock port"
  }
  set box [$inst getBBox]
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend domains $clock [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}] \
    [$clock_net getName]]
}

set report [open $results/reports/scan_chains.rpt w]
dict for {clock flops} $domains {
  set chains [lsearch -all -inline -index 1 $scan_chains $clock]
  if {[llength $chains] == 0} {
    error "scan stitch: [llength $flops] flip-flops on $clock and no chain for it"
  }

  # Bands of equal count from south to north, each walked east and west in strips
  set flops [lsort -real -index 2 $flops]
  set count [llength $flops]
  set band_start 0
  for {set k 0} {$k < [llength $chains]} {incr k} {
    lassign [lindex $chains $k] chain chain_clock scan_in scan_out
    set band_end [expr {($k + 1) * $count / [llength $chains]}]
    set band [lrange $flops $band_start [expr {$band_end - 1}]]
    set band_start $band_end

    set first_seen {}
    set keyed {}
    foreach flop $band {
      set strip [expr {int(floor([lindex $flop 2] / $scan_strip))}]
      set along [expr {$strip % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend keyed [list $strip $along {*}$flop]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
    foreach item $keyed {
      if {![dict exists $first_seen [lindex $item 5]]} {
        dict set first_seen [lindex $item 5] [dict size $first_seen]
      }
    }
    set keyed [lmap item $keyed {list [dict get $first_seen [lindex $item 5]] {*}$item}]
    set order [lmap item [lsort -integer -index 0 $keyed] {lrange $item 3 end}]

    # Start next to the scan input pin
    set pin_box [[$block findBTerm $scan_in] getBBox]
    set pin_x [expr {double([$pin_box xCenter]) / $dbu}]
    set pin_y [expr {double([$pin_box yCenter]) / $dbu}]
    set first [lindex $order 0]
    set last [lindex $order end]
    if {hypot([lindex $last 1] - $pin_x, [lindex $last 2] - $pin_y) < hypot([lindex $first 1] - $pin_x, [lindex $first 2] - $pin_y)} {
      set order [lreverse $order]
    }

    # A chain never ends on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [string match $sync_first_stage [[lindex $order $end 0] getName]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan stitch: chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # Stitch: scan_in, then each QN into the next SI, the last QN to scan_out
    set previous [port_net $block $scan_in]
    foreach flop $order {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set out_port [$block findBTerm $scan_out]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    if {$old_net ne "NULL"} {
      remove_dead_net $old_net
    }
    puts $report "chain $chain clock $clock length [llength $order] first [[lindex $order 0 0] getName] last [[lindex $order end 0] getName]"
  }
}
close $report

# The temporary tie of the scan inputs has no loads left
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs still tied low"
}
remove_dead_net $tie_net
