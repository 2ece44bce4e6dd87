source $::env(FLOW_DIR)/scripts/common.tcl
set corner $::env(VIEW_CORNER)
load_stage 6_final $corner

# scan_en is left free, so that the models keep the shift paths
set ::env(ULC_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_constraints
read_spef $out_dir/6_final.spef

set views $out_dir/views
file mkdir $views
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
    file copy -force $out_dir/final.v $views/$level.v
    file copy -force $out_dir/6_final.spef $views/$level.spef

    # the written constraints are those of the functional mode
    set_case_analysis 0 [get_ports scan_en]
    write_sdc $views/$level.sdc
}
