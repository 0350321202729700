# Deliberately bad input for the grade bars check: the functional constraints of the partition's
# speed grade with the 1.06 GHz period on its core clock, which the check must fail on

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases the SRAM and egress clamps
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] .. .. constraints mrt_subtree.1250.common.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Cell link from the second-level node: half the period on each side of the crossing
set_input_delay {*}$core -max 400 [get_ports {up_valid up_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {up_valid up_data[*]}]
set_output_delay {*}$core -max 400 [get_ports up_credit]
set_output_delay {*}$core -min 0 [get_ports up_credit]

# Reset from the top's flip-flop, which drives this pin alone while here it reaches every register
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Egress links, joined straight to the top's ports: the top's budgets plus its port buffer and
# wire, which do not scale with the period
set_input_delay {*}$core -max 470 [get_ports {eg_credit[*]}]
# The credit reaches the partition from the top's fixed port buffer column 19 ps earlier at FF
# than a budget of 0 with its port driver says, and no hold cell can go on the top's side
set_input_delay {*}$core -min -20 [get_ports {eg_credit[*]}]
set_output_delay {*}$core -max 515 [get_ports {eg_valid[*] eg_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {eg_valid[*] eg_data[*]}]

# Event pulses to the top's counters
set_output_delay {*}$core -max 400 [get_ports {stat_sent[*] stat_crc_error[*] stat_credit_error[*]}]
set_output_delay {*}$core -min 0 [get_ports {stat_sent[*] stat_crc_error[*] stat_credit_error[*]}]

# Scan and test ports, routed from the top's north edge: the top's 40% plus its route
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
