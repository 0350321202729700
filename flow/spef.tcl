# Parasitics of the final layout, for flat timing across the hierarchy
source $::env(FLOW_DIR)/common.tcl
load_stage 8_finish SS
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $results/8_finish.spef
