# Hand-off views of one routed level: at each corner its Liberty model and SPEF, at SS also its
# abstract and netlist, and for each mode its constraints as the timer reads them
source $::env(FLOW_DIR)/common.tcl
set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $::env(DATABASE)

# Constraints of one mode, written out, so that no script of the project is needed to read them
if {[info exists ::env(MODE)]} {
  read_libraries SS
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $out/$level.$::env(MODE).sdc
  exit
}

# One corner per session, because with several loaded the fast model takes the slow delays
set corner $::env(CORNER)
read_libraries $corner
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $out/${level}_$corner.spef

# Timing model from the constraints without port drivers
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
extract_parasitics -for_timing
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  write_verilog $out/$level.v
}
