source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_3_scan {slow fast}

# the flow leaves scan_en free, so shift paths and the enable tree are timed at the functional period too
set ::env(ULC_SCAN_EN_FREE) 1
set ::env(ULC_CLK_PERIOD) $repair_period
read_constraints
set_layer_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# first placement, for the chain order
global_placement -density $place_density
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
save_stage 3_1_stitch

# timing-driven placement and repair against the tighter period
global_placement -timing_driven -skip_initial_place -density $place_density

# the legalizer treats partial blockages as hard, and the hold room has served global placement
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

estimate_parasitics -placement
repair_design
# a first pass aims 20 ps past the period, which moved the worst paths further than one pass at 0 or 30 ps
repair_timing -setup -setup_margin 20
repair_timing -setup
source $::env(FLOW_DIR)/scripts/slvt_cap.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/scripts/checks.tcl
save_stage 3_2_place
write_verilog $out_dir/3_2_place.v
