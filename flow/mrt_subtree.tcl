# Partition settings, by stage of the flow

# Libraries
set vt_flavors {L SL}
set queue_ram fakeram7_64x256
set queue_ram_write_data wd_in*

# Floorplan
set target_utilization 0.56
set growth_allowance 0.16
set core_height_min 194.0
set macro_halo 2.0
set macro_pin_halo 3.0
set pin_face_band 1.0
set queue_roles {entry_queue level3_queue0 level3_queue1 leaf_queue0 leaf_queue1 leaf_queue2 leaf_queue3}
set tap_distance 25
set west_pin_layer M4
set west_pin_pitch_tracks 2
set west_pins {clk rst_n part_index scan_en test_mode scan_in scan_out up_valid up_data up_credit
               stat_sent stat_crc_error stat_credit_error}
set egress_pin_layer M6
set egress_free_tracks_min 200

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 3.24 -offset 0.7}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}
set supply_pin_layer M6

# Scan
set scan_chains {
  {0 clk scan_in[0] scan_out[0]}
  {1 clk scan_in[1] scan_out[1]}
  {2 clk scan_in[2] scan_out[2]}
  {3 clk scan_in[3] scan_out[3]}
}
set scan_enable scan_en
set sync_first_stage {*_sync?stage1*}
set scan_strip 5.4

# Placement
set fork_buffer_cell BUFx4f_ASAP7_75t_L
set fork_buffer_offset 4.5
set fork_buffer_padding 3
set flow_free_ports {scan_en}
set place_density 0.62
set place_with_layer_adjustments 1

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_ports {clk}
set clock_max_slew 70
set clock_max_skew 25
# Repair margins beyond A0's targets, derived in the plan
set hold_margin 4
set slew_margin 5
set ram_clock_advance 50
set ram_clock_buffer BUFx6f_ASAP7_75t_L
set ram_clock_buffer_delay 50
set ram_clock_wire_cost 0.5

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set layer_adjustments {M2 0.25 M3 0.1 M4 0.05 M5 0.05 M6 0.1}
set route_gate_wns -25
set route_overflow_limit 0
