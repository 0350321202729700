# Stepping C1 on the routed C0 top: ERROR bit 1 EMPTY_BITMAP and bit 1 of the revision code, made from
# spare cells and existing nets. Only connections change: every cell keeps its master and place, fill
# included. C1_STAGE=edit changes the netlist and routes it globally, C1_STAGE=route routes it in detail.
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] common.tcl]

set stage $::env(C1_STAGE)
set block_name mrt
set edit_db $results/9_c1_edit.odb

# Master and place of every cell, fill included
proc full_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

proc require_same_cells {before label} {
  set after [full_snapshot]
  set changed {}
  dict for {name record} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $record} {
      lappend changed $name
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "c1: $label changed [llength $changed] cells: [join [lrange $changed 0 9]]"
  }
  puts "c1: $label: [dict size $after] cells, fill included, as in C0"
}

proc place_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

# Each changed net: wire length (routed, else the global route's), slew at its loads, and the worst
# slack through it at SS (setup) and FF (hold)
proc report_new_nets {label} {
  global results
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $results/c1_nets.list]
  set names [read $channel]
  close $channel
  set total 0.0
  set channel [open $results/reports/${label}_nets.rpt w]
  puts $channel "net length_um slew_ss_ps setup_ss_ps hold_ff_ps"
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {double([$wire getLength]) / $dbu}]
    } else {
      set length 0.0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + double(max([$box dx], [$box dy])) / $dbu}]
      }
    }
    set total [expr {$total + $length}]
    set slew 0.0
    foreach load [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set slew [expr {max($slew, [get_property $load slew_max])}]
    }
    set slacks {}
    foreach {delay corner} {max ss min ff} {
      set path [lindex [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner] 0]
      lappend slacks [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
    }
    set line [format "%s %.1f %.1f %s %s" $name $length $slew {*}$slacks]
    puts $channel $line
    puts "FIGURE ${label}_net $line"
  }
  close $channel
  puts [format "FIGURE %s changed_net_wire_um %.1f" $label $total]
}

if {$stage eq "edit"} {
  load_start
  set block [ord::get_db_block]
  set before [full_snapshot]
  set channel [open $results/c1_cells.snapshot w]
  puts $channel $before
  close $channel

  # Existing nets by query. A register's output is its flip-flop's QN, the complement of the RTL
  # value, so each is named for what it carries.
  proc register {name} {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first "${name}\$_" [string map {\\ ""} [$inst getName]]] == 0} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "c1: [llength $matches] flip-flops for register $name"
    }
    return [lindex $matches 0]
  }

  proc register_output {name} {
    set inst [register $name]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "c1: register $name has no output net"
    }
    return $net
  }

  set nets {}
  dict set nets address_0_n [register_output {u_csr_port.access_address[0]}]
  dict set nets address_1_n [register_output {u_csr_port.access_address[1]}]
  dict set nets address_2_n [register_output {u_csr_port.access_address[2]}]
  dict set nets address_3_n [register_output {u_csr_port.access_address[3]}]
  dict set nets address_4_n [register_output {u_csr_port.access_address[4]}]
  dict set nets address_5_n [register_output {u_csr_port.access_address[5]}]
  dict set nets address_6_n [register_output {u_csr_port.access_address[6]}]
  dict set nets address_7_n [register_output {u_csr_port.access_address[7]}]
  dict set nets write_n [register_output u_csr_port.access_write]
  dict set nets request_sync_n [register_output u_csr_core.u_request_sync.stage2]
  dict set nets acknowledge_n [register_output u_csr_core.acknowledge]
  dict set nets reset_n [register_output u_core_reset.reset]
  dict set nets dropped_event_n [register_output u_regs.dropped_event]

  # The register port's clock gate takes the RTL's accept as its enable
  set gate [$block findInst u_csr_port.u_access_gate.u_icg]
  dict set nets accept [[$gate findITerm ENA] getNet]
  set port [$block findBTerm csr_wdata\[1\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "c1: no net on csr_wdata\[1\]"
  }
  dict set nets write_data_1 [$port getNet]

  # Input of bit 1 of the read data register, which already carries the read clear
  set read_data_1 [register {u_csr_core.read_data[1]}]
  dict set nets read_data_1_old [[$read_data_1 findITerm D] getNet]

  # Spares by site and kind; the used flip-flops keep their clock and scan connections
  proc spare {site kind} {
    set inst [[ord::get_db_block] findInst spare_${site}_${kind}]
    if {$inst eq "NULL"} {
      error "c1: no spare spare_${site}_${kind}"
    }
    return $inst
  }
  dict set nets data_1_held_n [[[spare register_port ff0] findITerm QN] getNet]
  dict set nets empty_bitmap_n [[[spare registers ff0] findITerm QN] getNet]

  global_route -start_incremental
  set touched {}
  set held {}
  set used {}

  proc release {inst} {
    global touched held
    if {[$inst isDoNotTouch]} {
      dict set held inst:[$inst getName] $inst
      $inst setDoNotTouch 0
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        if {[$net isDoNotTouch]} {
          dict set held net:[$net getName] $net
          $net setDoNotTouch 0
        }
        dict set touched [$net getName] $net
      }
    }
  }

  # One step: a spare takes signals on its inputs and drives a new net named for what it carries.
  # Inputs left out stay on the spare's tie.
  set steps {}
  proc gate {site kind inputs output} {
    global block nets touched used steps
    set inst [spare $site $kind]
    release $inst
    set line "[$inst getName] ([[$inst getMaster] getName])"
    foreach {pin signal} $inputs {
      set net [dict get $nets $signal]
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        dict set ::held net:[$net getName] $net
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] $net
      append line " $pin=$signal"
    }
    if {$output ne ""} {
      set net [odb::dbNet_create $block c1_$output]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          break
        }
      }
      $iterm disconnect
      $iterm connect $net
      dict set nets $output $net
      dict set touched [$net getName] $net
      append line " -> $output"
    }
    dict set used [$inst getName] [[$inst getMaster] getName]
    lappend steps $line
    puts "c1: $line"
  }

  # A flip-flop's data input
  proc load {site signal} {
    global nets touched used steps
    set inst [spare $site ff0]
    set net [dict get $nets $signal]
    set iterm [$inst findITerm D]
    set tie [$iterm getNet]
    if {[$tie isDoNotTouch]} {
      $tie setDoNotTouch 0
      dict set ::held net:[$tie getName] $tie
    }
    dict set touched [$tie getName] $tie
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] $net
    dict set used [$inst getName] [[$inst getMaster] getName]
    set line "[$inst getName] ([[$inst getMaster] getName]) D=$signal"
    lappend steps $line
    puts "c1: $line"
  }

  # Write data bit 1, held from each accepted access on the register clock: the recirculating
  # flip-flop stands for the RTL's gated one
  gate register_port buf0 {A write_data_1} write_data_1_port
  gate register_port inv1 {A accept} accept_n
  gate register_port inv0 {A data_1_held_n} data_1_held
  gate register_port ao220 {A1 accept A2 write_data_1_port B1 accept_n B2 data_1_held} data_1_next
  load register_port data_1_next

  # Register-side terms, held while the request is up: address bits 7 to 4 low, and a write with bit 1 set
  gate register_port and20 {A address_7_n B address_6_n} address_7_6_low
  gate register_port ao210 {A1 address_5_n A2 address_4_n} address_5_4_low
  gate register_port oa210 {A1 address_7_6_low B address_5_4_low} address_7_4_low
  gate register_port nor20 {A write_n B data_1_held_n} write_one_1

  # Low page with address bit 0 low: addresses 0x00 and 0x02
  gate register_core and20 {A address_7_4_low B address_3_n} address_7_3_low
  gate register_core ao210 {A1 address_2_n A2 address_0_n} address_2_0_low
  gate register_core oa210 {A1 address_7_3_low B address_2_0_low} id_error_page
  gate register_port tiehi0 {} one
  gate register_port xor20 {A address_1_n B one} address_1_near
  gate register_port bufs0 {A address_1_near} address_1

  # Access performed this cycle: synchronized request, no acknowledge yet, core out of reset
  gate register_core inv1 {A request_sync_n} request_sync
  gate register_core ao220 {A1 request_sync A2 acknowledge_n} request_open
  gate core_reset bufs0 {A reset_n} reset_n_far
  gate ingress and20 {A request_open B reset_n_far} access

  # ERROR write strobe with bit 1 set
  gate ingress ao210 {A1 id_error_page A2 address_1} error_select
  gate ingress oa210 {A1 error_select B write_one_1} error_write_one
  gate ingress ao220 {A1 error_write_one A2 access} empty_bitmap_clear_near
  gate ingress buf0 {A empty_bitmap_clear_near} empty_bitmap_clear

  # Flag: set by a dropped cell, kept unless cleared, and cleared by the core reset
  gate registers or20 {A empty_bitmap_n B empty_bitmap_clear} empty_bitmap_clear_or_low
  gate registers nand20 {A dropped_event_n B empty_bitmap_clear_or_low} empty_bitmap_set_or_kept
  gate registers and20 {A empty_bitmap_set_or_kept B reset_n_far} empty_bitmap_next
  load registers empty_bitmap_next

  # Read-back of bit 1: ID (address bit 1 low) or the flag at ERROR, gated by the inverse of the read
  # clear before it joins the register's input, so that a core reset still loads zero
  gate registers buf0 {A empty_bitmap_n} empty_bitmap_n_far
  gate ingress_queue nand20 {A address_1 B empty_bitmap_n_far} bit_1_source
  gate ingress_queue or20 {A reset_n_far B request_sync} read_clear_n
  gate ingress_queue and20 {A id_error_page B bit_1_source} bit_1_read
  gate ingress_queue ao210 {A1 bit_1_read A2 read_clear_n} bit_1_term
  gate register_core or20 {A read_data_1_old B bit_1_term} read_data_1_next
  set iterm [$read_data_1 findITerm D]
  $iterm disconnect
  $iterm connect [dict get $nets read_data_1_next]
  lappend steps "[$read_data_1 getName] D=read_data_1_next"
  puts "c1: [$read_data_1 getName] D=read_data_1_next"

  # The changed nets lose their wires; every other wire stays as routed
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  require_same_cells $before "netlist change"

  # Held again, as in C0
  dict for {name object} $held {
    $object setDoNotTouch 1
  }

  set channel [open $results/reports/c1_steps.rpt w]
  puts $channel "# Netlist change of C1, in order"
  foreach line $steps {
    puts $channel $line
  }
  close $channel
  set channel [open $results/reports/c1_used.rpt w]
  puts $channel "spare master"
  dict for {name master} $used {
    puts $channel "$name $master"
  }
  close $channel
  set channel [open $results/c1_nets.list w]
  puts $channel [lsort [dict keys $touched]]
  close $channel
  puts "FIGURE c1_edit spares_used [dict size $used] nets_changed [dict size $touched]"

  write_db $edit_db
  write_verilog $results/9_c1_edit.v

  # New paths at global route
  estimate_parasitics -global_routing
  report_figures c1_groute
  set channel [open $results/reports/c1_groute_paths.rpt w]
  foreach {sink corner delay} {empty_bitmap_next ss max empty_bitmap_next ff min
                               read_data_1_next ss max read_data_1_next ff min
                               data_1_next ss max data_1_next ff min} {
    set path [lindex [find_timing_paths -through [get_nets c1_$sink] -path_delay $delay -corner $corner] 0]
    set line [format "%s %s %s slack %.1f ps" $sink $corner $delay [get_property $path slack]]
    puts "FIGURE c1_groute_path $line"
    puts $channel $line
  }
  close $channel
  report_new_nets c1_groute
} else {

# Detailed routing of the changed nets alone, from the edit's database
read_db $edit_db
read_libraries $timing_corners
read_constraints 1
set_layout_rules
free_flow_ports
set_extraction_rules_file $platform/rcx_patterns.rules
set channel [open $results/c1_cells.snapshot]
set before [read $channel]
close $channel
detailed_route -output_drc $results/reports/9_c1.drc -bottom_routing_layer M2 \
  -top_routing_layer $top_routing_layer -verbose 1
if {[check_antennas -report_file $results/reports/9_c1_antenna.rpt] > 0} {
  error "c1: antenna violations after routing"
}
require_same_cells $before "routing"

write_db $results/9_c1.odb
write_def $results/9_c1.def
write_verilog $results/9_c1.v
extract_parasitics
write_spef $results/9_c1.spef
extract_parasitics -for_timing

report_new_nets c1
report_figures c1
require_closed
}
