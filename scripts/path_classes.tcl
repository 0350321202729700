# Worst paths of a routed level, or of the flat hierarchy, listed endpoint by endpoint for sorting
# into classes (scripts/path_classes.py). One mode and corner a session.
# Environment: TOP, NETLISTS, SPEF, BLOCK_SPEF, BLOCK_INSTANCES, BLOCK_LIBS (a partition's timing
# view when the top is timed alone), SDC, CORNER (SS or FF), CHECK (max or min), SLACK_LIMIT (ps),
# OUT (the list to write), PLATFORM_DIR

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {TOP NETLISTS SPEF SDC CORNER CHECK SLACK_LIMIT OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set block_instances [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) : {}}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]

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
foreach lib $block_libs {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
read_spef $::env(SPEF)
foreach instance $block_instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

set check $::env(CHECK)
set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_LIMIT) -unique_paths_to_endpoint]
set channel [open $::env(OUT) w]
puts $channel "slack_ps\tstartpoint\tendpoint"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $channel [format "%.1f\t%s\t%s" [get_property $path slack] $start $end]
}
close $channel
puts [format "FIGURE %s %s %s: %d endpoints within %s ps, worst %.1f ps" $::env(TOP) $corner $check \
  [llength $paths] $::env(SLACK_LIMIT) [worst_slack -$check]]
report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
