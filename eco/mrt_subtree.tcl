# B0 ECO of the partition on its routed A0 database: data slew to 120 ps, hold with 10 ps of uncertainty
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] common.tcl]

load_start
hold_frozen
report_figures a0

# Flat timing across the hierarchy read the least hold slack 3 ps below the partition's own (5.0
# against 8.3 ps at FF on A0, on an egress credit into a partition register), so the partition keeps
# 5 ps of hold in hand. Slew keeps 5% of the limit for the difference in extraction.
set slew_margin 5
set hold_margin 5
repair_round $slew_margin $hold_margin

report_figures b0
save_eco 9_eco
