# Spare cells for metal-only fixes, created after global placement (stepping C0). The level's plan,
# a Tcl dictionary in the file that spare_plan_file names, gives the kinds by kit cell, the
# clusters and the sites. A site is found by query: the mean place of a unit's narrow registers (its control logic), of the link ports
# that it names, of an egress group's valid and credit port buffers, or an end of the channel
# between the partitions of a pair. Each cluster is placed on free sites next to its target.
#
# Rules: a spare gate has every input on its cluster's tie cell and its output open, and is
# don't-touch, so that no repair step removes or resizes it. A spare flip-flop has D on the tie,
# CLK on its domain's clock port net (the ungated tree, once the tree is built), SE on the scan
# enable and SI on the scan inputs' temporary tie, so that the stitch puts it into a chain of its
# domain. It is not don't-touch, since the tree builder stops on such a flip-flop. Every spare is
# placed FIRM, so that no later step moves it.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $spare_plan_file
set plan $spare_plan
set spare_prefix [dict get $plan prefix]
set spare_kinds [dict get $plan kinds]

# Registers of a unit by name, wide data registers (more bits than narrow_bits) left out
proc spare_narrow_flops {pattern} {
  global block plan
  set bits {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {![regexp -- $pattern $name]} {
      continue
    }
    regsub -all {\\?\[[0-9]+\\?\]} $name {[]} base
    dict incr bits $base
    lappend flops [list $base $inst]
  }
  set narrow {}
  foreach flop $flops {
    if {[dict get $bits [lindex $flop 0]] <= [dict get $plan narrow_bits]} {
      lappend narrow [lindex $flop 1]
    }
  }
  return $narrow
}

proc spare_mean_place {boxes} {
  global dbu
  if {[llength $boxes] == 0} {
    return {}
  }
  set x 0.0
  set y 0.0
  foreach box $boxes {
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $boxes] / $dbu}] [expr {$y / [llength $boxes] / $dbu}]]
}

# Rows by height, and what a spare may not overlap in each: fixed cells, macros, blocks and, outside
# the port buffer columns, placement blockages. Intervals are in database units.
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set column [string match column_* [$row getName]]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $column]
}
set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_taken {}
proc spare_take {x0 y0 x1 y1 column_only} {
  global spare_taken spare_row_height spare_rows
  dict for {y rows} $spare_rows {
    if {$y + $spare_row_height <= $y0 || $y >= $y1} {
      continue
    }
    dict lappend spare_taken $y,$column_only [list $x0 $x1]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    foreach column {0 1} {
      spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax] $column
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
}

# Free place nearest to a target for a cell of a width, in column rows or in the others
proc spare_find_place {x y width column} {
  global spare_rows spare_taken spare_row_height spare_site_width dbu
  set tx [expr {round($x * $dbu)}]
  set ty [expr {round($y * $dbu)}]
  set best {}
  set best_cost 1e18
  dict for {row_y rows} $spare_rows {
    set dy [expr {abs($row_y + $spare_row_height / 2 - $ty)}]
    if {$dy >= $best_cost} {
      continue
    }
    set taken [expr {[dict exists $spare_taken $row_y,$column] ? [dict get $spare_taken $row_y,$column] : {}}]
    foreach row $rows {
      lassign $row x0 x1 orient is_column
      if {$is_column != $column} {
        continue
      }
      # Free intervals of this row
      set free [list [list $x0 $x1]]
      foreach interval $taken {
        lassign $interval a b
        set next {}
        foreach span $free {
          lassign $span lo hi
          if {$b <= $lo || $a >= $hi} {
            lappend next $span
            continue
          }
          if {$a > $lo} {
            lappend next [list $lo $a]
          }
          if {$b < $hi} {
            lappend next [list $b $hi]
          }
        }
        set free $next
      }
      foreach span $free {
        lassign $span lo hi
        # Sites count from the row's origin
        set lo [expr {$x0 + $spare_site_width * int(ceil(double($lo - $x0) / $spare_site_width))}]
        set last [expr {$x0 + $spare_site_width * int(floor(double($hi - $width - $x0) / $spare_site_width))}]
        if {$last < $lo} {
          continue
        }
        set want [expr {$x0 + $spare_site_width * round(double($tx - $width / 2 - $x0) / $spare_site_width)}]
        set cx [expr {min(max($want, $lo), $last)}]
        set cost [expr {abs($cx + $width / 2 - $tx) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $cx $row_y $orient]
        }
      }
    }
  }
  return $best
}

# One cluster at a target: its tie first, then the cells widest first, each on the free place
# nearest to the target
set spare_report {}
proc spare_cluster {site cluster x y column clock} {
  global block db plan spare_kinds spare_prefix spare_report spare_row_height scan_enable
  set tie_name ${spare_prefix}${site}_tie
  set tie_net [odb::dbNet_create $block ${tie_name}_low]
  set cells {}
  set counts {}
  foreach kind [dict get $plan clusters $cluster] {
    set master [$db findMaster [dict get $spare_kinds $kind]]
    if {$master eq "NULL"} {
      error "spares: no master [dict get $spare_kinds $kind] for $kind"
    }
    if {$kind eq "tie"} {
      set name $tie_name
    } else {
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set name ${spare_prefix}${site}_${kind}$index
    }
    lappend cells [list $name $kind $master [$master getWidth]]
  }
  foreach cell [lsort -integer -decreasing -index 3 $cells] {
    lassign $cell name kind master width
    set place [spare_find_place $x $y $width $column]
    if {$place eq ""} {
      error "spares: no free place for $name near $x $y"
    }
    lassign $place px py orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    spare_take $px $py [expr {$px + $width}] [expr {$py + $spare_row_height}] $column

    if {$kind eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } elseif {$kind eq "ff"} {
      set clock_net [[$block findBTerm $clock] getNet]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect [[$block findBTerm $scan_enable] getNet]
      [$inst findITerm SI] connect [$block findNet scan_tie_low]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    lappend spare_report [format "%s %s %s %.3f %.3f" $site $name [$master getName] \
      [expr {double($px) / [$block getDbUnitsPerMicron]}] [expr {double($py) / [$block getDbUnitsPerMicron]}]]
  }
  [$block findInst $tie_name] setDoNotTouch 1
  $tie_net setDoNotTouch 1
}

# Sites of the units and link ports
foreach site [dict get $plan sites] {
  if {[dict exists $site flops]} {
    set flops [spare_narrow_flops [dict get $site flops]]
    set target [spare_mean_place [lmap inst $flops {$inst getBBox}]]
  } else {
    set boxes {}
    foreach bterm [$block getBTerms] {
      if {[regexp -- [dict get $site ports] [$bterm getName]]} {
        lappend boxes [$bterm getBBox]
      }
    }
    set target [spare_mean_place $boxes]
  }
  if {$target eq ""} {
    error "spares: site [dict get $site name] finds nothing to stand beside"
  }
  spare_cluster [dict get $site name] [dict get $site cluster] {*}$target 0 [dict get $site clock]
}

# Column sites beside each egress group's valid and credit port buffers
if {[dict exists $plan column_sites]} {
  set columns [dict get $plan column_sites]
  for {set group 0} {$group < [dict get $columns groups]} {incr group} {
    set boxes {}
    foreach pattern [dict get $columns buffers] {
      set inst [$block findInst [format $pattern $group]]
      if {$inst eq "NULL"} {
        error "spares: no port buffer [format $pattern $group]"
      }
      lappend boxes [$inst getBBox]
    }
    spare_cluster column$group [dict get $columns cluster] {*}[spare_mean_place $boxes] 1 ""
  }
}

# Both ends of the channel between the partitions of each pair: beside the spine and in the column
if {[dict exists $plan channel_sites]} {
  set channels [dict get $plan channel_sites]
  set die [$block getDieArea]
  set index 0
  foreach pair [dict get $channels pairs] {
    set boxes [lmap name $pair {[$block findInst $name] getBBox}]
    lassign [lsort -integer -index 1 [lmap box $boxes {list $box [$box yMin]}]] low high
    set low [lindex $low 0]
    set high [lindex $high 0]
    set y [expr {double([$low yMax] + [$high yMin]) / 2 / $dbu}]
    set west [expr {[$low xMin] < [$die xMax] - [$low xMax]}]
    set inset [dict get $channels spine_inset]
    if {$west} {
      set spine_x [expr {double([$low xMax]) / $dbu + $inset}]
      set column_x 0.0
    } else {
      set spine_x [expr {double([$low xMin]) / $dbu - $inset}]
      set column_x [expr {double([$die xMax]) / $dbu}]
    }
    spare_cluster channel${index}_spine [dict get $channels cluster] $spine_x $y 0 ""
    spare_cluster channel${index}_column [dict get $channels cluster] $column_x $y 1 ""
    incr index
  }
}

connect_supplies
set channel [open $results/reports/spares.rpt w]
puts $channel "# site instance master x_um y_um"
foreach line $spare_report {
  puts $channel $line
}
close $channel
puts "spares: [llength $spare_report] spare cells placed"
