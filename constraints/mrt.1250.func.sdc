# mrt functional mode, speed grade 1250 (ps, fF)

# Core clock at 1.25 GHz, with the aging guard band's hold uncertainty from the start
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock, asynchronous to the core clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases the SRAM, ingress and egress clamps
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mrt.1250.common.sdc]

# Register port crossing
# The request and the acknowledge cross through two-stage synchronizers, and the address, write
# flag, write data and read data are held in their source domain while the handshake is up. Each
# direction is bounded by one core period, so a held bus settles before the synchronized strobe
# that qualifies it, and has no hold check between the unrelated clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Ingress link
set_input_delay {*}$core -max 380 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 380 [get_ports in_credit]
set_output_delay {*}$core -min 0 [get_ports in_credit]

# Egress links
set_input_delay {*}$core -max 425 [get_ports {eg_credit[*]}]
set_input_delay {*}$core -min 0 [get_ports {eg_credit[*]}]
set_output_delay {*}$core -max 470 [get_ports {eg_valid[*] eg_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {eg_valid[*] eg_data[*]}]

# Register port
set_input_delay {*}$register -max 4000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {csr_ack csr_rdata[*]}]

# Scan and test ports, at 40% of the period of their chain's clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 320 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max 320 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[19]}]
