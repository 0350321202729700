# Scan flip-flops: each DFFHQN becomes the SDFH of its drive and Vt, so chains invert
source $::env(FLOW_DIR)/common.tcl
load_stage 2_pdn SS

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]

# Scan inputs stay tied low until the chains are stitched after placement
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  [$scan_flop findITerm SI] connect $tie_net
  odb::dbInst_destroy $inst
  incr swapped
}
connect_supplies

# Flip-flops left without a scan twin, and clock gates whose test enable is not scan_en
set plain {}
set gates 0
set stray_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master] && ![string match ICG* $master]} {
    lappend plain "[$inst getName] $master"
  }
  if {[string match ICG* $master]} {
    incr gates
    if {[[$inst findITerm SE] getNet] ne $enable_net} {
      lappend stray_gates [$inst getName]
    }
  }
}

set report [open $results/reports/3_scan.rpt w]
puts $report "scan_flops $swapped"
puts $report "clock_gates $gates"
puts $report "clock_gates_off_scan_enable [llength $stray_gates]"
puts $report "flops_without_scan [llength $plain]"
foreach line [concat $plain $stray_gates] {
  puts $report "  $line"
}
close $report
if {[llength $plain] > 0 || [llength $stray_gates] > 0} {
  error "scan swap: [llength $plain] flip-flops without scan, [llength $stray_gates] clock gates off $scan_enable"
}

save_stage 3_scan
