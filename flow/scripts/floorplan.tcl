source $::env(FLOW_DIR)/scripts/common.tcl
read_views slow
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# outline and rows
source $out_dir/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros
source $::env(FLOW_DIR)/scripts/macros_$level.tcl

# pins, in the order that the pin script gives
set port_file [open $out_dir/ports.txt w]
foreach port [lsort [get_ports *]] { puts $port_file [get_full_name $port] }
close $port_file
exec $::env(PYTHON) $::env(FLOW_DIR)/scripts/pins.py --level $level \
    --config $::env(FLOW_DIR)/config/$level.tcl --outline $out_dir/outline.tcl \
    --ports $out_dir/ports.txt --out $out_dir/pin_order.txt {*}$::env(PIN_ARGS)
set pin_file [open $out_dir/pin_order.txt]
foreach line [split [string trim [read $pin_file]] \n] {
    lassign $line side name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
close $pin_file

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_halo_x -halo_width_y $row_halo_y
source $::env(FLOW_DIR)/scripts/short_rows.tcl

save_stage 2_1_floorplan
