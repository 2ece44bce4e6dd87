name,figure,value
ulc_pol,bench_cycles_per_snapshot,18
ulc_pol,cell_area_um2,3834.77
ulc_pol,core_area_um2,12751
ulc_pol,die_area_um2,13244.8
ulc_pol,excepted_endpoints,244
ulc_pol,exceptions,9
ulc_pol,hold_slack_ns,0.009515
ulc_pol,max_delays_ns,1
ulc_pol,period_ns,1.01725
ulc_pol,power_mw,15.4964
ulc_pol,setup_slack_ns,0.073321
ulc_pol,snapshot_rate_msps,54.6135
ulc_pol,synth_cells,21854
ulc_pol,timed_endpoints,17632
ulc_pol,wire_length_um,181639
ulc_pol_revb,bench_cycles_per_snapshot,18
ulc_pol_revb,cell_area_um2,3835.04
ulc_pol_revb,core_area_um2,12751
ulc_pol_revb,die_area_um2,13244.8
ulc_pol_revb,excepted_endpoints,244
ulc_pol_revb,exceptions,9
ulc_pol_revb,hold_slack_ns,0.010419
ulc_pol_revb,max_delays_ns,1
ulc_pol_revb,period_ns,0.96969
ulc_pol_revb,power_mw,16.0475
ulc_pol_revb,setup_slack_ns,0.044341
ulc_pol_revb,snapshot_rate_msps,57.2921
ulc_pol_revb,synth_cells,21854
ulc_pol_revb,timed_endpoints,17632
ulc_pol_revb,touched_cells_share,0.00154621
ulc_pol_revb,wire_length_um,181635
ulc_pol_revc,bench_cycles_per_snapshot,18
ulc_pol_revc,cell_area_um2,3836
ulc_pol_revc,core_area_um2,12751
ulc_pol_revc,die_area_um2,13244.8
ulc_pol_revc,excepted_endpoints,244
ulc_pol_revc,exceptions,9
ulc_pol_revc,hold_slack_ns,0.009189
ulc_pol_revc,max_delays_ns,1
ulc_pol_revc,period_ns,0.96969
ulc_pol_revc,power_mw,10.4893
ulc_pol_revc,setup_slack_ns,0.043245
ulc_pol_revc,snapshot_rate_msps,57.2921
ulc_pol_revc,synth_cells,22068
ulc_pol_revc,timed_endpoints,17636
ulc_pol_revc,touched_cells_share,0.000237822
ulc_pol_revc,wire_length_um,181694
ulc_pol_revd,bench_cycles_per_snapshot,18
ulc_pol_revd,cell_area_um2,3882.61
ulc_pol_revd,core_area_um2,12751
ulc_pol_revd,die_area_um2,13244.8
ulc_pol_revd,excepted_endpoints,244
ulc_pol_revd,exceptions,9
ulc_pol_revd,hold_slack_ns,0.009189
ulc_pol_revd,max_delays_ns,1
ulc_pol_revd,period_ns,0.96969
ulc_pol_revd,power_mw,10.49
ulc_pol_revd,rev_c_cells_changed,0
ulc_pol_revd,setup_slack_ns,0.042908
ulc_pol_revd,snapshot_rate_msps,57.2921
ulc_pol_revd,synth_cells,22068
ulc_pol_revd,timed_endpoints,17636
ulc_pol_revd,wire_length_um,181876
ulc_pol_reve,bench_cycles_per_snapshot,18
ulc_pol_reve,cell_area_um2,3882.61
ulc_pol_reve,cells_touched,0
ulc_pol_reve,core_area_um2,12751
ulc_pol_reve,die_area_um2,13244.8
ulc_pol_reve,excepted_endpoints,244
ulc_pol_reve,exceptions,9
ulc_pol_reve,hold_slack_ns,0.009189
ulc_pol_reve,max_delays_ns,1
ulc_pol_reve,period_ns,0.96969
ulc_pol_reve,power_mw,10.4899
ulc_pol_reve,setup_slack_ns,0.042908
ulc_pol_reve,snapshot_rate_msps,57.2921
ulc_pol_reve,synth_cells,22130
ulc_pol_reve,timed_endpoints,17636
ulc_pol_reve,wire_length_um,181976
ulc_top,bench_cycles_per_sample,18
ulc_top,cell_area_um2,5592.45
ulc_top,core_area_um2,74334.2
ulc_top,die_area_um2,75773.1
ulc_top,excepted_endpoints,340
ulc_top,exceptions,9
ulc_top,hold_slack_ns,0.00949
ulc_top,max_delays_ns,1
ulc_top,period_ns,1.01725
ulc_top,power_mw,91.4551
ulc_top,sample_rate_msps,54.6135
ulc_top,setup_slack_ns,0.073759
ulc_top,synth_cells,29932
ulc_top,timed_endpoints,23738
ulc_top,wire_length_um,295849
ulc_top_revb,bench_cycles_per_sample,18
ulc_top_revb,cell_area_um2,5592.61
ulc_top_revb,core_area_um2,74334.2
ulc_top_revb,die_area_um2,75773.1
ulc_top_revb,excepted_endpoints,340
ulc_top_revb,exceptions,9
ulc_top_revb,hold_slack_ns,0.010517
ulc_top_revb,max_delays_ns,1
ulc_top_revb,period_ns,0.96969
ulc_top_revb,power_mw,94.7643
ulc_top_revb,sample_rate_msps,57.2921
ulc_top_revb,setup_slack_ns,0.048217
ulc_top_revb,synth_cells,29932
ulc_top_revb,timed_endpoints,23738
ulc_top_revb,touched_cells_share,0.00055232
ulc_top_revb,wire_length_um,295851
ulc_top_revc,bench_cycles_per_sample,18
ulc_top_revc,cell_area_um2,5595.73
ulc_top_revc,core_area_um2,74334.2
ulc_top_revc,die_area_um2,75773.1
ulc_top_revc,excepted_endpoints,340
ulc_top_revc,exceptions,9
ulc_top_revc,hold_slack_ns,0.01032
ulc_top_revc,max_delays_ns,1
ulc_top_revc,period_ns,0.96969
ulc_top_revc,power_mw,55.9116
ulc_top_revc,sample_rate_msps,57.2921
ulc_top_revc,setup_slack_ns,0.04723
ulc_top_revc,synth_cells,30451
ulc_top_revc,timed_endpoints,23750
ulc_top_revc,touched_cells_share,0.000502084
ulc_top_revc,wire_length_um,296261
ulc_top_revd,bench_cycles_per_sample,18
ulc_top_revd,cell_area_um2,5672.74
ulc_top_revd,core_area_um2,74334.2
ulc_top_revd,die_area_um2,75773.1
ulc_top_revd,excepted_endpoints,340
ulc_top_revd,exceptions,9
ulc_top_revd,hold_slack_ns,0.010306
ulc_top_revd,max_delays_ns,1
ulc_top_revd,period_ns,0.96969
ulc_top_revd,power_mw,55.9154
ulc_top_revd,rev_c_cells_changed,0
ulc_top_revd,sample_rate_msps,57.2921
ulc_top_revd,setup_slack_ns,0.047231
ulc_top_revd,synth_cells,30451
ulc_top_revd,timed_endpoints,23750
ulc_top_revd,wire_length_um,296592
ulc_top_reve,bench_cycles_per_sample,18
ulc_top_reve,cell_area_um2,5672.74
ulc_top_reve,cells_touched,0
ulc_top_reve,core_area_um2,74334.2
ulc_top_reve,die_area_um2,75773.1
ulc_top_reve,excepted_endpoints,340
ulc_top_reve,exceptions,9
ulc_top_reve,hold_slack_ns,0.010306
ulc_top_reve,max_delays_ns,1
ulc_top_reve,period_ns,0.96969
ulc_top_reve,power_mw,55.9153
ulc_top_reve,sample_rate_msps,57.2921
ulc_top_reve,setup_slack_ns,0.047231
ulc_top_reve,synth_cells,30216
ulc_top_reve,timed_endpoints,23750
ulc_top_reve,wire_length_um,296763
