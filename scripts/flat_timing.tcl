# Flat timing of the top with each partition's routed netlist and parasitics, one mode and corner a session
# Environment: TOP, NETLISTS, SPEF, BLOCK_SPEF, BLOCK_INSTANCES, MODE, SDC, CORNER (SS or FF), PLATFORM_DIR

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {TOP NETLISTS SPEF MODE SDC CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set block_instances [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) : {}}]
set files [concat $::env(NETLISTS) $::env(SPEF) $::env(SDC)]
if {[llength $block_instances] > 0} {
  lappend files $::env(BLOCK_SPEF)
}
foreach file $files {
  if {![file readable $file]} {
    fail "no $file"
  }
}

# Libraries of the corner; the SRAM has a typical view only, which the SDC derates
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[12\]*.lib*]
    if {[llength $libs] != 1} {
      fail "[llength $libs] libraries for $group $flavor $corner"
    }
    read_liberty [lindex $libs 0]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# Parasitics of the top, then of each partition instance under its path
read_spef $::env(SPEF)
foreach instance $block_instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# Every driver with a load must have its wires, so that a partition left without parasitics fails
set annotation_report [file join [file dirname $::env(SPEF)] flat_timing_annotation_[pid].rpt]
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set unannotated 0
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unparsed line in the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}
close $channel
file delete $annotation_report
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics"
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

# Data transitions against the revision's limit (160 ps at A0, 120 ps at B0) across the whole
# hierarchy. Pins under the 80 ps clock limit are counted apart: sign-off's clock checks judge the
# tree, and the clock ports' own wires are timed here with the modelled port driver.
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
puts "PASS flat timing $mode $corner"
