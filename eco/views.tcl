# Timing view of the partition's B0 layout at one corner; the abstract is written to be compared with A0's
source $::env(FLOW_DIR)/common.tcl
set corner $::env(CORNER)
read_db $results/9_eco.odb
read_libraries $corner

# The view constraints leave out the port drivers, which the model writer would add to every arc
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC)] ${level}.b0.view.sdc]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
