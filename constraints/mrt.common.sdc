# mrt constraints shared by the functional and shift modes

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The queue SRAMs have only a typical timing view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Transition limits
set_max_transition 160 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# Port loads and drivers
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port drivers, left out of the timing views because the model writer would add the clock port's
# driver to every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Resets
# rst_n and reg_rst_n are asynchronous at the pins and each enters a two-stage synchronizer in its
# own domain. The wire to the first stage is bounded by one core period, and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
