# mrt scan shift mode, speed grade 1250 (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register port clock at the shift rate, from its own pin
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan_en is left free, so that its wires to the scan enable of every flip-flop and the test enable
# of every clock gate are timed at the shift clocks, setup and hold, from its port budget below

# Shift mode clamps the SRAM chip enables, in_credit and eg_valid low
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mrt.1250.common.sdc]

# Register port crossing
# The request and the acknowledge cross through two-stage synchronizers, and the address, write
# flag, write data and read data are held in their source domain while the handshake is up. Each
# direction is bounded by one core period, with no hold check between the unrelated clocks, as in
# the functional mode. Here the bounds start from each side's registers, so that scan_en, timed
# against the core clock, keeps its budget and hold check into the reg_clk flip-flops of chain 19.
set register_side [all_registers -clock reg_clk]
set core_side [all_registers -clock clk]
set_max_delay 800 -ignore_clock_latency -from $register_side -to [get_clocks clk]
set_max_delay 800 -ignore_clock_latency -from $core_side -to [get_clocks reg_clk]
set_false_path -hold -from $register_side -to [get_clocks clk]
set_false_path -hold -from $core_side -to [get_clocks reg_clk]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Ports of the core domain, scan chains 0 to 18 among them
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat in_valid {in_data[*]} {eg_credit[*]} scan_en test_mode $core_scan_in]]
set core_outputs [get_ports [concat in_credit {eg_valid[*]} {eg_data[*]} $core_scan_out]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports of the register domain, scan chain 19 among them
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*] scan_in[19]}]
set register_outputs [get_ports {csr_ack csr_rdata[*] scan_out[19]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs
