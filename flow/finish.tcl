# Fillers, the final database and DEF, and timing on extracted wires
source $::env(FLOW_DIR)/common.tcl
load_stage 7_route $timing_corners
read_constraints 1
set_layout_rules

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies
check_placement

# The DEF goes out before extraction, which drops the router's patches
save_stage 8_finish 1
write_verilog $results/8_finish.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 8_finish
report_wns -min >> $results/reports/8_finish.timing.rpt
report_tns -min >> $results/reports/8_finish.timing.rpt
