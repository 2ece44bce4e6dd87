source $::env(FLOW_DIR)/scripts/common.tcl
set corner $::env(ABSTRACT_CORNER)
load_stage 3_2_place $corner
read_constraints
set_layer_values
estimate_parasitics -placement

file mkdir $out_dir/abstract
write_timing_model -library_name ${level}_$corner $out_dir/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/abstract/$level.lef
}
