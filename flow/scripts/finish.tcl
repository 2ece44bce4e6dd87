source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 5_route {slow fast}
set reports $out_dir/reports

# fill every row
set fillers [concat {*}[lmap flavour {L R SL} { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
save_stage 6_final
file copy -force $out_dir/6_final.def $out_dir/final.def
write_verilog -remove_cells [concat $fillers $tap_master] $out_dir/final.v

# the checker of the router on the final wires
drt::check_drc -output_file $reports/6_final_drc.rpt

# extraction comes after the database is written, because it drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $out_dir/6_final.spef }

# slack on extracted wires, as the functional mode of sign-off sees it
set ::clock_tree_built 1
set summary [open $reports/6_final_timing.txt w]
foreach period [list $repair_period $signoff_period] {
    set ::env(ULC_CLK_PERIOD) $period
    read_constraints
    foreach corner {slow fast} {
        puts $summary [format "6_final %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $period $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/6_final_setup_$period.txt
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $reports/6_final_hold_$period.txt
}
set report [open $reports/6_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts $summary "6_final drc markers $markers"
close $summary
report_clock_latency -corner slow -digits 1 > $reports/6_final_latency.txt
report_clock_latency -corner fast -digits 1 >> $reports/6_final_latency.txt
report_design_area
