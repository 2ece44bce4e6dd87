source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 3_2_place {slow fast}

set ::env(ULC_CLK_PERIOD) $repair_period
read_constraints
set_layer_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}
set block [ord::get_db_block]

# port buffers
buffer_ports

# the tree builder would give the SRAMs a macro tree of their own, clocked well before the registers, so their
# clock pins stay off it and are hung on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}

# clock trees, one for clk and one for ring_clk, with the tool's limits on skew and slew from the make include
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers {*}$tree_options

# nets of the tree below a root, through buffers only, with the registers that they clock
proc register_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                foreach out [[$load getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers && $net ne $root} { lappend leaves $net }
    }
    return $leaves
}

# each SRAM gets a buffer fed like the leaf buffer nearest to its pin, because the pin's 25 fF on that leaf
# would slow the edges at its registers
set dbu [$block getDbUnitsPerMicron]
foreach {pin root} $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set nearest_distance 1e30
    foreach net [register_leaves $root] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [$driver getAvgXY] found dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $nearest_distance} {
                set nearest [$driver getInst]
                set nearest_distance $distance
            }
        }
    }
    set feed [[$nearest findITerm A] getNet]
    $pin connect $feed
    set macro [[$pin getInst] getBBox]
    set side [expr {$x > ([$macro xMin] + [$macro xMax]) / 2 ? 2.5 : -2.5}]
    set name [[$pin getInst] getName]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name/clk] \
        -location [list [expr {$x / double($dbu) + $side}] [expr {$y / double($dbu)}]] -buffer_name sram_clkbuf
    puts "cts: $name/clk beside [$nearest getName] on [$feed getName]"
}

# port budgets count from the registers' mean clock arrival, which the tree has now set
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair against the rev B period
# scan_en is free for the design rules, so that its tree is repaired too, and for hold repair, to cover the
# shift paths, but held low for setup repair, which would otherwise spend itself on the enable at the
# functional period
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
source $::env(FLOW_DIR)/scripts/slvt_cap.tcl
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies
save_stage 4_cts

# slack as the functional mode of sign-off sees it, with scan_en held low, at both periods
set reports $out_dir/reports
file mkdir $reports
set summary [open $reports/4_cts_timing.txt w]
foreach period [list $repair_period $signoff_period] {
    set ::env(ULC_CLK_PERIOD) $period
    read_constraints
    estimate_parasitics -placement
    foreach corner {slow fast} {
        puts $summary [format "4_cts %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $period $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} > $reports/4_cts_setup_$period.txt
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} > $reports/4_cts_hold_$period.txt
}
close $summary
report_clock_latency -corner slow -digits 1 > $reports/4_cts_latency.txt
report_clock_latency -corner fast -digits 1 >> $reports/4_cts_latency.txt
report_design_area
