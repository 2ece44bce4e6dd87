source $::env(FLOW_DIR)/scripts/common.tcl
read_views {slow fast}
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out_dir/reports
file mkdir $reports

set ::clock_tree_built 1
read_constraints
set_layer_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_wire_layer-$max_routing_layer

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the output of the enable logic, behind the buffers and hold cells that stand before the SRAM's pin
proc enable_source {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# each SRAM's clock branch: a buffer that drives the SRAM's clock pin and nothing else
set branches {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    set macro [$inst getName]
    if {![regexp {^(.*)\.u_ram$} $macro -> wrapper]} { error "revc: $macro is not an SRAM wrapper's u_ram" }
    set clock_net [[$inst findITerm clk] getNet]
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    set driver [driver_of $clock_net]
    if {$sinks ne [list $macro/clk] || [llength [$clock_net getBTerms]] || $driver eq ""} {
        error "revc: clock net [$clock_net getName] of $macro has sinks {$sinks}, not the SRAM's pin alone"
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "revc: $macro is clocked by [$buffer getName], a [[$buffer getMaster] getName], not a buffer"
    }
    set enable_net [enable_source [[$inst findITerm ce_in] getNet]]
    lappend branches [dict create macro $macro wrapper $wrapper buffer $buffer clock_net $clock_net \
        feed [[$buffer findITerm A] getNet] enable_net $enable_net]
}
if {[llength $branches] != $sram_count} { error "revc: [llength $branches] SRAM branches, expected $sram_count" }

# arrival at each SRAM's clock pin with the buffer, on the placement's wire estimate: late at the slow corner,
# early at the fast one
estimate_parasitics -placement
proc arrivals {macro} {
    set pin [get_pins $macro/clk]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
set before {}
foreach branch $branches {
    dict set before [dict get $branch macro] [arrivals [dict get $branch macro]]
}

remove_fillers

# start cells, with master and place
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -start_incremental

# each buffer gives way to a clock gate in its place, named as in the RTL, with the test enable tied low
# The gated net keeps the buffer's wires until it is routed again, and takes the RTL's name.
set tie_master [$db findMaster $tie_cell]
set gates {}
foreach branch $branches {
    set buffer [dict get $branch buffer]
    set wrapper [dict get $branch wrapper]
    lassign [$buffer getLocation] x y
    dict set branch place [list $x $y]
    dict set branch replaced "[$buffer getName] [[$buffer getMaster] getName]"

    # rev B's round held the clock tree with dont_touch, which the branch's cells and nets leave here
    foreach object [list $buffer [dict get $branch feed] [dict get $branch clock_net] [dict get $branch enable_net]] {
        $object setDoNotTouch 0
    }
    odb::dbInst_destroy $buffer

    set clock_net [dict get $branch clock_net]
    $clock_net rename $wrapper.ram_clk
    set gate [odb::dbInst_create $block [$db findMaster [lindex $gate_masters 0]] $wrapper.u_clk_gate.u_icg]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [dict get $branch feed]
    [$gate findITerm GCLK] connect $clock_net
    [$gate findITerm ENA] connect [dict get $branch enable_net]

    dict set branch gate $gate
    lappend gates $branch
}
global_connect

# only the given cells move in legalization, to the legal place nearest their own
proc place_new {cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $cells || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc shift {macro} {
    lassign [dict get $::before $macro] late early
    lassign [arrivals $macro] gate_late gate_early
    return [list [expr {$gate_late - $late}] [expr {$gate_early - $early}]]
}

# the gate's drive and threshold that keep the SRAM's clock arrival nearest to the buffer's at both corners
# Gates on one feed load each other, so every drive is first tried with the gate in the buffer's place and the
# other gates as last chosen, and the nearest few are then tried again at their legal places.
set choice [open $reports/eco_gate_choice.txt w]
foreach pass {rough legal} {
    foreach branch $gates {
        set gate [dict get $branch gate]
        set macro [dict get $branch macro]
        set trials {}
        foreach master [expr {$pass eq "rough" ? $gate_masters : [dict get $shortlist $macro]}] {
            $gate swapMaster [$db findMaster $master]
            $gate setLocation {*}[dict get $branch place]
            if {$pass eq "legal"} { place_new [list $gate] }
            estimate_parasitics -placement
            lassign [shift $macro] late early
            puts $choice [format "%s %s %s late %+.1f early %+.1f" $pass $macro $master $late $early]
            lappend trials [list $master [expr {max(abs($late), abs($early))}]]
        }
        set trials [lsort -real -index 1 $trials]
        dict set shortlist $macro [lmap trial [lrange $trials 0 $shortlist_length-1] { lindex $trial 0 }]
        $gate swapMaster [$db findMaster [lindex $trials 0 0]]
        $gate setLocation {*}[dict get $branch place]
        if {$pass eq "legal"} {
            place_new [list $gate]
            puts "revc: $macro gated by [lindex $trials 0 0], arrival within [format %.1f [lindex $trials 0 1]] ps of the buffer's"
        }
    }
}
close $choice

# the tie cells come last, beside their gates, so that they take no place that a gate could have
set ties {}
foreach branch $gates {
    set gate [dict get $branch gate]
    set name [regsub {\.u_icg$} [$gate getName] {}]
    set tie [odb::dbInst_create $block $tie_master $name.u_tie]
    $tie setLocation {*}[$gate getLocation]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block $name.test_en]
    [$tie findITerm L] connect $tie_net
    [$gate findITerm SE] connect $tie_net
    lappend ties $tie
}
global_connect
place_new $ties

# An enable whose logic lies far from its gates gets a buffer beside its driver for the gates' pins. Group 1's
# correlation enable comes from an INVx1 140 um away, which gave the two gates 0.40 ns of slew at SS against
# Liberty's 0.32 ns.
estimate_parasitics -placement
set enable_buffers {}
foreach enable [lsort -unique [lmap branch $gates { dict get $branch enable_net }]] {
    set pins {}
    set slew 0
    foreach branch $gates {
        if {[dict get $branch enable_net] ne $enable} continue
        set pin [get_pins [[dict get $branch gate] getName]/ENA]
        lappend pins $pin
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set driver [driver_of $enable]
    puts [format "revc: enable %s from %s, %.1f ps of slew at the gates" [$enable getName] \
        [[$driver getInst] getName] $slew]
    if {$slew <= $enable_slew_limit} continue
    lassign [$driver getAvgXY] found x y
    set name [regsub {\.u_icg/ENA$} [get_full_name [lindex $pins 0]] {}]
    insert_buffer -buffer_cell $enable_buffer -load_pins $pins -buffer_name $name.enable_buffer \
        -net_name $name.enable -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach inst [$block getInsts] {
    if {[string match *.enable_buffer* [$inst getName]] && ![dict exists $start [$inst getName]]} {
        lappend enable_buffers $inst
    }
}
if {[llength $enable_buffers]} { place_new $enable_buffers }

estimate_parasitics -placement
foreach branch $gates {
    set macro [dict get $branch macro]
    dict set after $macro [shift $macro]
}

# added, removed and moved cells
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} { lappend added $inst }
}
set removed {}
set moved 0
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 1 end]} {
        incr moved
    }
}
set touched [expr {[llength $added] + [llength $removed] + $moved}]
if {$touched > $cell_budget} { error "revc: $touched cells touched, over the budget of $cell_budget" }

# the nets of the new cells are routed again: each gated clock, enable and tie
# A feed keeps its wires, which the router extends to the gate's clock pin. Routed anew, one feed came out 12%
# longer and moved its SRAM's clock by 3 ps more than the gate itself did.
set feeds [lmap branch $gates { dict get $branch feed }]
set rerouted {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $rerouted || $net in $feeds} continue
        lappend rerouted $net
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
global_connect
check_placement -verbose
check_supplies

# a clean ECO has no router marker, no antenna violation and no signal net without wires
set report [open $reports/5_2_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/5_2_antenna.txt]
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}

set summary [open $reports/eco_gates.txt w]
foreach branch $gates {
    set gate [dict get $branch gate]
    set enable [dict get $branch enable_net]
    set enable_driver [driver_of $enable]
    lassign [dict get $after [dict get $branch macro]] late early
    puts $summary [format "gate %s replaces %s as %s, enable %s from %s, feed %s, estimated shift late %+.1f early %+.1f ps" \
        [$gate getName] [dict get $branch replaced] [[$gate getMaster] getName] [$enable getName] \
        [expr {$enable_driver eq "" ? "a port" : "[[$enable_driver getInst] getName]/[[$enable_driver getMTerm] getName]"}] \
        [[dict get $branch feed] getName] $late $early]
}
puts $summary "eco added [llength $added] removed [llength $removed] moved $moved nets [llength $rerouted] feeds extended [llength [lsort -unique $feeds]]"
puts $summary "eco drc markers $markers antenna $antennas open [llength $open]"
close $summary
if {$markers || $antennas || [llength $open]} {
    error "revc: $markers router markers, $antennas antenna violations, [llength $open] nets without wires"
}
save_stage 5_route
