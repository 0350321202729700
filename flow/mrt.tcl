# Top settings, by stage of the flow

# Libraries
set vt_flavors {L SL}
set queue_ram fakeram7_64x256
set queue_ram_write_data wd_in*
set partition mrt_subtree

# Floorplan
set queue_roles {ingress_queue root_queue0 root_queue1}
set west_partitions {u_subtree0 u_subtree1}
set east_partitions {u_subtree2 u_subtree3}
set column_width 1.296
set column_row_gap 0.108
set edge_margin_y 0.96
set partition_gap 4.128
set spine_width 63.936
# Queue RAMs: role, side of the spine and height rule, north to south
set queue_ram_places {
  ingress_queue {west north}
  root_queue0 {west above_middle}
  root_queue1 {east below_middle}
}
set ingress_queue_drop 20.0
set middle_band 4.0
set macro_halo 2.0
set macro_pin_halo 3.0
set partition_halo 3.0
set tap_distance 25
set north_pin_layer M5
set north_pin_pitch_tracks 2
set north_pins {in_valid in_data in_credit clk rst_n scan_en test_mode scan_in scan_out
                reg_clk reg_rst_n csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata}
set egress_pin_layer M6
set port_buffer_cell BUFx6f_ASAP7_75t_L
set column_tap_cell TAPCELL_ASAP7_75t_L

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0}
set m8_strap {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set m9_strap {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0}
set supply_pin_layer M9
set column_m7_width 0.288
set column_m7_offsets {VDD 0.2 VSS 0.744}
set column_strap_gap 0.1

# Scan
set scan_chains {
  {16 clk scan_in[16] scan_out[16]}
  {17 clk scan_in[17] scan_out[17]}
  {18 clk scan_in[18] scan_out[18]}
  {19 reg_clk scan_in[19] scan_out[19]}
}
set scan_enable scan_en
set sync_first_stage {*_sync?stage1*}
set scan_strip 5.4

# Placement
set fork_buffer_cell BUFx4f_ASAP7_75t_L
set fork_buffer_offset 3.5
set fork_buffer_padding 0
set flow_free_ports {scan_en}
set place_density 0.6
set place_with_layer_adjustments 0

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_ports {clk reg_clk}
set clock_max_slew 70
set clock_max_skew 25
# Repair margins beyond A0's targets, derived in the plan
set hold_margin 1
set slew_margin 5
set ram_clock_advance 50
set ram_clock_buffer BUFx6f_ASAP7_75t_L
set ram_clock_buffer_delay 50
set ram_clock_wire_cost 0.5

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set layer_adjustments {M2 0.3 M3 0.2 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_gate_wns -25
set route_overflow_limit 0
