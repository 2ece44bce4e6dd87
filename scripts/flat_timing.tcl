set platform $::env(PLATFORM_DIR)
set top_dir $::env(TOP_DIR)
set pol_dir $::env(POL_DIR)
set corner $::env(FLAT_CORNER)
set ulc_mode $::env(FLAT_MODE)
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
read_verilog $pol_dir/final.v
read_verilog $top_dir/final.v
link_design ulc_top

# parasitics of the flow's own extraction
read_spef $top_dir/6_final.spef
foreach index {0 1 2 3} {
    read_spef -path u_pol$index $pol_dir/6_final.spef
}

# port budgets count from the mean clock arrival of the built tree, which the constraints measure only when told
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# figures, in the libraries' time unit (ps)
set out [open $::env(FLAT_OUT) w]
puts $out "corner $corner"
puts $out "mode $ulc_mode"
foreach {check delay} {setup max hold min} {
    with_output_to_variable slack { report_worst_slack -$delay -digits 3 }
    with_output_to_variable total { report_tns -$delay -digits 3 }
    puts $out "${check}_slack [lindex $slack end]"
    puts $out "${check}_tns [lindex $total end]"
}
close $out

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_parasitic_annotation -report_unannotated
