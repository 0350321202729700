# B0 ECO of the top on its routed A0 database and the partition's B0 views
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] common.tcl]

load_start
hold_frozen
report_figures a0

# Sign-off read the top's B0 hold up to 2.8 ps below the ECO's own figure (+1.1 against +3.9 ps at
# FF), so the top keeps 3 ps of hold in hand, and 10% of the slew limit, as the partition does
set slew_margin 10
set hold_margin 3
if {[info exists ::env(ECO_DRY_RUN)]} {
  plan_round $slew_margin $hold_margin
  exit
}
repair_round $slew_margin $hold_margin
save_eco 9_eco
report_figures b0
require_closed
