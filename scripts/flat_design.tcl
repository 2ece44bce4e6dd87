set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set code [dict get {slow SS fast FF} $corner]

# libraries of one corner
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
}
# the SRAM views are typical only, so both corners read the same file
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# both netlists, linked flat
read_verilog $::env(POL_DIR)/final.v
read_verilog $::env(TOP_DIR)/final.v
link_design ulc_top

# parasitics of the flow's own extraction
read_spef $::env(TOP_DIR)/6_final.spef
foreach index {0 1 2 3} {
    read_spef -path u_pol$index $::env(POL_DIR)/6_final.spef
}

# port budgets count from the mean clock arrival of the built tree, which the constraints measure only when told
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
