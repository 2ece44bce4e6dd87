# mode and period
if {![info exists ulc_mode]} {
    set ulc_mode func
    if {[info exists ::env(SIGNOFF_MODE)]} { set ulc_mode $::env(SIGNOFF_MODE) }
}
if {$ulc_mode ni {func shift}} { error "ulc_pol.sdc: unknown mode $ulc_mode" }
set clk_period [expr {$ulc_mode eq "func" ? 1017.25 : 10000.0}]
# rev B sets the func period through the sign-off mode variable, the layout flow through the environment
if {$ulc_mode eq "func" && [info exists ulc_clk_period]} { set clk_period $ulc_clk_period }
if {$ulc_mode eq "func" && [info exists ::env(ULC_CLK_PERIOD)]} { set clk_period $::env(ULC_CLK_PERIOD) }
set ring_period 10000.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM view is typical only, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# drivers and loads
if {![info exists ::env(ULC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# scan enable
if {![info exists ::env(ULC_SCAN_EN_FREE)]} {
    # each mode holds the scan enable, low in func and high in shift, so it launches no path into either clock
    set_case_analysis [expr {$ulc_mode eq "shift"}] [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# front end, north edge
# the top's port buffer and wire to these pins take 25 ps of the top's budget
set fe_inputs [get_ports {fe_data[*] fe_valid fe_first fe_sb[*] fe_sym[*]}]
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period + 25}] $fe_inputs
set_input_delay {*}$at_clk -min 0 $fe_inputs
set_output_delay {*}$at_clk -max [expr {0.45 * $clk_period + 25}] [get_ports fe_ready]
set_output_delay {*}$at_clk -min 0 [get_ports fe_ready]

# beam output, south edge
# registers on both levels, so the period is shared evenly with the top's beam pipe
set bm_outputs [get_ports {bm_data[*] bm_valid bm_sb[*] bm_sym[*]}]
set_output_delay {*}$at_clk -max [expr {0.50 * $clk_period}] $bm_outputs
set_output_delay {*}$at_clk -min 0 $bm_outputs
set_input_delay {*}$at_clk -max [expr {0.50 * $clk_period}] [get_ports bm_ready]
set_input_delay {*}$at_clk -min 0 [get_ports bm_ready]

# control ring, east to west
# register to register across one channel, half of ring_clk on each side
set ring_inputs [get_ports {ring_in[*] ring_in_sof}]
set ring_outputs [get_ports {ring_out[*] ring_out_sof}]
set_input_delay {*}$at_ring -max 5000 $ring_inputs
set_input_delay {*}$at_ring -min 0 $ring_inputs
set_output_delay {*}$at_ring -max 5000 $ring_outputs
set_output_delay {*}$at_ring -min 0 $ring_outputs

# scan, chains 0 to 2 on clk and chain 3 on ring_clk
# the top carries scan and scan_en along the band from its east edge, up to 250 ps
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period + 250}] $scan_clk_in
set_input_delay {*}$at_clk -min 0 $scan_clk_in
set_output_delay {*}$at_clk -max [expr {0.45 * $clk_period + 250}] $scan_clk_out
set_output_delay {*}$at_clk -min 0 $scan_clk_out
set_input_delay {*}$at_ring -max [expr {0.40 * $ring_period + 250}] [get_ports {scan_in[3]}]
set_input_delay {*}$at_ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$at_ring -max [expr {0.45 * $ring_period + 250}] [get_ports {scan_out[3]}]
set_output_delay {*}$at_ring -min 0 [get_ports {scan_out[3]}]
set_input_delay {*}$at_clk -max [expr {0.40 * $clk_period + 250}] [get_ports scan_en]
set_input_delay {*}$at_clk -min 0 [get_ports scan_en]

# clock crossings
# two-flop synchronizers and the held words that they qualify, bounded so that a word settles before its qualifier
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold check between the asynchronous clocks, whose phase is arbitrary
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# two-flop synchronizers and the held words that they qualify, bounded so that a word settles before its qualifier
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold check between the asynchronous clocks, whose phase is arbitrary
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# asynchronous resets
# the bound below covers every path of a reset input, which is then not held to a port budget
set_input_delay {*}$at_clk 0 [get_ports rst_n]
set_input_delay {*}$at_ring 0 [get_ports ring_rst_n]
# rst_n reaches only the first stage of the core reset synchronizer, so it is bounded like a crossing
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches only the first stages of the ring node's reset synchronizer on ring_clk and of its
# release synchronizer on clk
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports ring_rst_n]
