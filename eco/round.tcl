source $::env(FLOW_DIR)/scripts/common.tcl
read_views {slow fast}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $out_dir/reports
file mkdir $reports

# rev B constraints on the start's own extraction
set ::clock_tree_built 1
read_constraints
set_layer_values
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_before.txt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_before.txt

# the clock tree stays as rev A has it
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set_dont_touch [get_cells [[$iterm getInst] getName]] }
    }
}

# data inputs of the macros, which have hold checks too
set macro_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend macro_inputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}

remove_fillers

# start cells, with master and place
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# setup, with scan_en low as in func
# The repair may size, swap thresholds and buffer, but copies no register or gate, rebuilds no logic and moves
# no cell of its own accord, so that the round keeps rev A's logic and placement.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves \
    -copy_registers off
report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_setup_after.txt

# hold, by the start's timing with the fast corner alone
# repair_timing -hold added 266 buffers in the partition without lifting the worst end, a port path into the ring
# node, so each end under the margin gets one buffer in front of its pin instead.
# The ends come from sessions of one corner, as sign-off times them, because with both corners loaded the port
# budgets count from a register that suits both at once. At the top that register lies 5 ps early at the fast
# corner, so that 22 partition pins behind the top's ports read under the margin with +14 ps alone.
set hold_buffer BUFx2_ASAP7_75t_R
set start_hold {}
foreach path $::env(ECO_HOLD_ENDS) {
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] name setup hold
        if {$hold eq "INF"} continue
        if {![dict exists $start_hold $name] || $hold < [dict get $start_hold $name]} { dict set start_hold $name $hold }
    }
    close $file
}

# The register data pins include the pins of macros with timing checks, so each pin is taken once.
set ends {}
foreach pin [concat [all_registers -data_pins] [get_pins $macro_inputs]] { dict set ends [get_full_name $pin] $pin }
set short {}
dict for {name pin} $ends {
    if {[dict exists $start_hold $name] && [dict get $start_hold $name] < $hold_margin} {
        lappend short $name [dict get $start_hold $name]
    }
}
foreach {pin slack} $short {
    puts "eco: hold [format %.1f $slack] at $pin"
    insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
}
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/eco_hold_after.txt

# added and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed 0
foreach name [dict keys $start] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
set touched [expr {[llength $added] + [llength $resized] + $removed}]
if {$touched > $cell_budget} { error "eco: $touched cells touched, over the round's budget of $cell_budget" }

# only added and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added || $inst in $resized || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 1 end]} { incr moved }
}
puts "eco: [llength $added] added, [llength $resized] resized, $removed removed, $moved moved"

# nets on added cells and on cells of another size are routed again
# A threshold swap keeps the footprint and its pins, so its wires stay.
set rerouted {}
foreach inst [concat $added $resized] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        set before [regsub {_ASAP7_75t_(L|R|SL)$} [lindex [dict get $start $name] 0] {}]
        if {$before eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$net ni $rerouted} { lappend rerouted $net }
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
global_connect
check_placement -verbose
check_supplies

# a clean round has no router marker, no antenna violation and no signal net without wires
set report [open $reports/5_2_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/5_2_antenna.txt]
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}
set summary [open $reports/eco_round.txt w]
puts $summary "eco added [llength $added] resized [llength $resized] removed $removed moved $moved nets [llength $rerouted]"
puts $summary "eco drc markers $markers antenna $antennas open [llength $open]"
close $summary
if {$markers || $antennas || [llength $open]} {
    error "eco: $markers router markers, $antennas antenna violations, [llength $open] nets without wires"
}
save_stage 5_route
