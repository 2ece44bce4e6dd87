source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 4_cts {slow fast}

set ::env(ULC_CLK_PERIOD) $repair_period
set ::clock_tree_built 1
read_constraints
set_layer_values
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
set reports $out_dir/reports
file mkdir $reports

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing

# repair on the global routes, which are then updated where cells changed
global_route -start_incremental

# scan_en free for design rules and hold, held low for setup, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
source $::env(FLOW_DIR)/scripts/slvt_cap.tcl
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt

check_antennas -report_file $reports/5_1_antenna.txt
global_connect
save_stage 5_1_grt

# slack on the global routes, as the functional mode of sign-off sees it
set summary [open $reports/5_route_summary.txt w]
foreach period [list $repair_period $signoff_period] {
    set ::env(ULC_CLK_PERIOD) $period
    read_constraints
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        puts $summary [format "5_1_grt %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $period $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/5_1_setup_$period.txt
}

# detailed route
detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
set report [open $reports/5_2_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts $summary "5_route drc markers $markers antenna [check_antennas -report_file $reports/5_2_antenna.txt]"
close $summary
save_stage 5_route
