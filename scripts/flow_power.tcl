# Power of a layout stage at TT on a sign-off run's workload activity, with global-route parasitics
source $::env(FLOW_DIR)/common.tcl
load_stage $::env(STAGE) TT
read_constraints 1
estimate_parasitics -global_routing

# Sign-off writes each pin's transition density (per second) and duty; the timer takes them per ps.
# Pins that the run did not see, such as buffers added since, take the density propagated to them.
namespace eval ::so {}
set channel [open $::env(ACTIVITY)]
set annotated 0
while {[gets $channel line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $channel
if {[array size ::so::activity] == 0} {
  error "flow_power: no activity read from $::env(ACTIVITY)"
}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
  }
}
puts "annotated $annotated pins"
report_power
