# Views of the routed partition for the top: its abstract and one timing model per corner
source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
load_stage 8_finish $corner

# The view constraints leave out the port drivers, which the model writer would add to every arc
set ::clock_tree_built 1
read_sdc [regsub {\.func\.sdc$} $::env(SDC) .view.sdc]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
