# mrt_subtree scan shift mode, speed grade 1250 (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is left free, so that its wires to the scan enable of every flip-flop and the test enable
# of every clock gate are timed at the shift clocks, setup and hold, from its port budget below

# Shift mode clamps the SRAM chip enables and eg_valid low
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mrt_subtree.1250.common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port
set inputs [get_ports {rst_n up_valid up_data[*] eg_credit[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
