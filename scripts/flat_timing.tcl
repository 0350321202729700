# Flat timing of the top with each partition's routed netlist and parasitics, one mode and corner a session
# Environment: as scripts/read_flat.tcl reads, and MODE and SDC

source [file join [file dirname [info script]] read_flat.tcl]
foreach name {MODE SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(SDC)]} {
  fail "no $::env(SDC)"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

set mode $::env(MODE)
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
puts [format "FIGURE flat_%s_%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0 || $hold_wns < 0} {
  fail "flat timing misses in $mode at $corner"
}

# In shift, scan_en is timed into every scan enable and clock-gate test enable: its worst setup and
# hold, which fail here if the mode holds it constant
if {$mode eq "shift"} {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no $kind path from scan_en is timed in $mode at $corner"
    }
    set scan_enable_slack($kind) [get_property [lindex $paths 0] slack]
    set scan_enable_end($kind) [get_full_name [get_property [lindex $paths 0] endpoint]]
  }
  report_checks -from [get_ports scan_en] -path_delay min -format full_clock_expanded
  puts [format "FIGURE flat_%s_%s scan_en_setup_ps %.1f scan_en_hold_ps %.1f (hold at %s)" $mode $corner \
    $scan_enable_slack(setup) $scan_enable_slack(hold) $scan_enable_end(hold)]
}

# Transitions against the SDC's limits across the whole hierarchy: data pins against the revision's
# limit (160 ps at A0, 120 ps from B0 on), and pins that the timer counts on the clock path against
# 80 ps, the clock ports' own wires with the modelled port driver among them. Either kind fails.
# scripts/clock_transition.tcl holds every clock pin to 80 ps, whether the timer counts it there or not.
with_output_to_variable report {report_check_types -max_slew -violators}
set data_misses {}
set clock_misses {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
    if {$limit <= 80.0} {
      lappend clock_misses "$pin $slew"
    } else {
      lappend data_misses "$pin $slew"
    }
  } elseif {[regexp {VIOLATED} $line]} {
    fail "unparsed line in the slew report: $line"
  }
}
puts $report
puts [format "FIGURE flat_%s_%s data_slew_misses %d clock_slew_misses %d (%s)" $mode $corner \
  [llength $data_misses] [llength $clock_misses] [join $clock_misses ", "]]
if {[llength $data_misses] > 0} {
  fail "[llength $data_misses] pins over their data transition limit in $mode at $corner: [lrange $data_misses 0 4]"
}
if {[llength $clock_misses] > 0} {
  fail "[llength $clock_misses] pins over their clock transition limit in $mode at $corner: [lrange $clock_misses 0 4]"
}
puts "PASS flat timing $mode $corner"
