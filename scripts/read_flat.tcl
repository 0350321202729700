# A level's routed netlists and parasitics for one corner, flat across its partitions, in one timer session
# Environment: TOP, NETLISTS, SPEF, CORNER (SS or FF), PLATFORM_DIR, and at the top BLOCK_SPEF and
# BLOCK_INSTANCES (the partition's parasitics and the instances that take them)

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {TOP NETLISTS SPEF CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set block_instances [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) : {}}]
set files [concat $::env(NETLISTS) $::env(SPEF)]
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

# Parasitics of the level, then of each partition instance under its path
read_spef $::env(SPEF)
foreach instance $block_instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# Every driver with a load must have its wires, so that a partition left without parasitics fails
set annotation_report [file join [file dirname $::env(SPEF)] flat_annotation_[pid].rpt]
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
