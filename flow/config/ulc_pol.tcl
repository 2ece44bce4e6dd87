# floorplan
set core_utilization 0.52
set core_aspect 0.86
set core_margin 1.08
set macro_master fakeram7_64x256
set macro_halo 1.08
set row_halo_x 1.08
set row_halo_y 1.08
set hold_room 4.32
set hold_room_density 0.4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set short_row 14

# power grid
set grid_top_layer M6
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4

# scan
set scan_chains {clk 3 ring_clk 1}
set scan_first_port 0

# placement
set place_density 0.62
set repair_period 969.69
set slvt_cap 0.27
set slvt_swap_slack 20
set signoff_period 1017.25
set min_routing_layer M2
set max_routing_layer M6
set clock_wire_layer M5
