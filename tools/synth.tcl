# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT SDC BLACKBOXES LIBERTY FILES..
lassign $argv top out sdc blackboxes liberty
set files [lrange $argv 5 end]
set_thread_count 8

# Slow corner libraries as tools/synth.mk lists them: flip-flops first, since the first sets the units
foreach library $liberty {
    read_liberty $library
}

# Wires of the layout
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram7_64x256.lef
flow_source $kit/setRC.tcl

# Flip-flops only with a scan twin (DFFHQNx1 to x3, swapped for SDFH after the floorplan), no latches,
# and none of the small cells that the kit's router setup bars
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written, storing the RTL's polarity, so that the RTL check pairs them by name.
# Choices that a four-state simulation of the netlist would see as unknown are built as gates.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Design
set read_options [list -top $top]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options $files
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% beyond the layout's derate, as margin for placement
set_layout_estimate -figures {derate 0.05}
synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 200 > $out/paths.txt
report_check_types > $out/electrical.txt

# Cell counts by kind
set counts [dict create all 0 buffer 0 tie 0 flop 0 clock_gate 0 macro 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts all
    if {[get_property $cell is_buffer]} { dict incr counts buffer }
    if {[string match TIE* $master]} { dict incr counts tie }
    if {[string match DFF* $master]} { dict incr counts flop }
    if {[string match ICG* $master]} { dict incr counts clock_gate }
    if {[get_property $cell is_macro]} { dict incr counts macro }
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie]}]
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]
set report [open $out/counts.txt w]
dict for {kind count} $counts {
    puts $report [format "%-12s %8d" $kind $count]
}
puts $report [format "%-12s %8d" logic $logic]
puts $report [format "%-12s %8.1f" slvt_pct $slvt_share]
close $report
