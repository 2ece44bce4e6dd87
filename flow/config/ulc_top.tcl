# floorplan
set partition ulc_pol
set partition_count 4
set channel 8.64
set band_height 32.4
set edge_rows 12
set core_margin 1.08
set macro_master fakeram7_128x64
set macro_gap 30.24
set macro_halo 1.08
set row_halo_x 4.32
set row_halo_y 1.08
set hold_room 2.16
set hold_room_density 0.4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row 14

# power grid
set grid_top_layer M7
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8

# scan
set scan_chains {clk 3 ring_clk 1}
set scan_first_port 16

# placement
set place_density 0.55
set repair_period 969.69
set slvt_cap 0.27
set slvt_swap_slack 20
set signoff_period 1017.25
set min_routing_layer M2
set max_routing_layer M7
set clock_wire_layer M5
