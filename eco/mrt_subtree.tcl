# B0 ECO of the partition on its routed A0 database: data slew to 120 ps, hold with 10 ps of uncertainty
source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname [info script]] common.tcl]

load_start
hold_frozen
report_figures a0

# Hold inside the partition reads 4 ps worse in flat timing across the hierarchy than alone, so the
# ECO keeps 4 ps of hold in hand, as the A0 flow does. The repair judges the nets that it makes on
# estimated wires, which read up to 8.6 ps more once routed, so it keeps 10% of the slew limit.
set slew_margin 10
set hold_margin 4
if {[info exists ::env(ECO_DRY_RUN)]} {
  plan_round $slew_margin $hold_margin
  exit
}
repair_round $slew_margin $hold_margin
save_eco 9_eco
report_figures b0
require_closed
