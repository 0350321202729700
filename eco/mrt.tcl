# B0 ECO of the top on its routed A0 database and the partition's B0 views
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] common.tcl]

load_start
hold_frozen
report_figures a0

# The partitions' views already hold their own margin, so the top keeps 1 ps of hold in hand, as
# its A0 flow does, and 10% of the slew limit, as the partition does
set slew_margin 10
set hold_margin 1
if {[info exists ::env(ECO_DRY_RUN)]} {
  plan_round $slew_margin $hold_margin
  exit
}
repair_round $slew_margin $hold_margin
save_eco 9_eco
report_figures b0
require_closed
