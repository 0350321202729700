# Shared set-up of every layout stage

set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $results/reports

source $flow_dir/$level.tcl
# A speed grade's own settings, over the level's
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $flow_dir/$level-$::env(GRADE).tcl
}
set_thread_count $::env(PNR_THREADS)

proc library_lefs {} {
  global platform vt_flavors queue_ram
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor $vt_flavors {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  lappend lefs $platform/lef/$queue_ram.lef

  # Abstracts of hardened blocks come in by the environment
  if {[info exists ::env(BLOCK_LEFS)]} {
    lappend lefs {*}$::env(BLOCK_LEFS)
  }
  return $lefs
}

proc corner_libraries {corner} {
  global platform vt_flavors queue_ram
  set libs {}
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2\[12\]*.lib*]
    }
  }

  # The queue RAM has a typical view only, read at both corners
  lappend libs $platform/lib/NLDM/$queue_ram.lib
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    lappend libs {*}$::env(BLOCK_LIBS_$corner)
  }
  return $libs
}

# SS alone before the tree; every corner that sign-off times once hold is repaired. The port budgets
# count from the register nearest the mean clock arrival at all loaded corners, so with TT left out
# the flow took another reference than sign-off, 4.8 ps away at FF.
set timing_corners {SS TT FF}

proc read_libraries {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner [string tolower $corner] $lib
      }
    }
  } else {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
  }
}

# Queue RAMs by their role in the data flow, found by master and instance name
proc queue_rams {} {
  global queue_ram queue_roles
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $queue_ram} {
      lappend rams $inst
    }
  }
  if {[llength $rams] != [llength $queue_roles]} {
    error "[llength $rams] instances of $queue_ram, expected [llength $queue_roles]"
  }
  set roles {}
  foreach role $queue_roles {
    set matches [lsearch -all -inline -glob [lmap inst $rams {$inst getName}] "*${role}*"]
    if {[llength $matches] != 1} {
      error "$role matches [llength $matches] instances of $queue_ram"
    }
    dict set roles $role [[ord::get_db_block] findInst [lindex $matches 0]]
  }
  return $roles
}

proc load_stage {stage corners} {
  global results
  read_db $results/$stage.odb
  read_libraries $corners
}

proc read_constraints {tree_built} {
  global platform
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The flow leaves the scan enable free, so that the shift paths get hold repair in the same session.
# Its setup checks at the functional period then stand for no mode: scan_en is constant in func and
# timed at the 10 ns shift period in shift, so they are cut here and in the flow only.
proc free_flow_ports {} {
  global flow_free_ports
  unset_case_analysis [get_ports $flow_free_ports]
  set_false_path -setup -from [get_ports $flow_free_ports]
}

# A port that every mode holds constant, such as test_mode in func, leaves its nets without a
# transition, so slew repair skips them while sign-off limits their slew all the same. A level may
# name such ports; they are freed for one slew repair and held at 0 again, as func holds them.
proc repair_static_nets {} {
  global flow_static_ports slew_margin
  if {![info exists flow_static_ports]} {
    return
  }
  unset_case_analysis [get_ports $flow_static_ports]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports $flow_static_ports]
}

# Hold repair to the level's margin alone. The router's own options, from its make include, keep it
# from padding ends that already meet the margin.
proc repair_hold {margin} {
  set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
  repair_timing -hold -hold_margin $margin {*}$options
}

proc save_stage {stage {with_def 0}} {
  global results
  write_db $results/$stage.odb
  if {$with_def} {
    write_def $results/$stage.def
  }
}

# The rails of rows on the die's north and south edges would stand half outside it
proc remove_edge_rows {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] >= [$die yMax]} {
      odb::dbRow_destroy $row
    }
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc set_layout_rules {} {
  global signal_layers clock_layers
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc report_stage {stage} {
  global results
  set report $results/reports/$stage.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_tns >> $report
  report_wns >> $report
  report_design_area >> $report

  # Cell count, SLVT share and utilization (cells and taps over the core less its macros)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set summary [format "%s: WNS %.1f TNS %.1f hold WNS %.1f cells %d SLVT %.1f%% utilization %.1f%%" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells [expr {100.0 * $slvt / $cells}] \
    $utilization]
  set channel [open $report a]
  puts $channel $summary
  close $channel
  puts $summary
}
