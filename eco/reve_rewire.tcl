source $::env(FLOW_DIR)/scripts/common.tcl
read_views {slow fast}
read_db $::env(ECO_START)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $out_dir/reports
file mkdir $reports

set ::clock_tree_built 1
read_constraints
set_layer_values

proc microns {value} { expr {$value / double($::dbu)} }

# masters without a signal pin: fillers, taps and decaps, which no netlist holds
proc physical_masters {} {
    set names {}
    foreach lib [$::db getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
            }
            if {!$signal} { lappend names [$master getName] }
        }
    }
    return $names
}

# every cell as rev D has it, fillers and decaps included
set start {}
set fillers {}
foreach inst [$block getInsts] {
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    dict set start [$inst getName] $place
    if {[lindex $place 0] in $filler_masters} { dict set fillers [$inst getName] $place }
}

# each signal net's wire as rev D has it
source [file join [file dirname [info script]] revd_wires.tcl]
set records {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set records [$net getName] [wire_record $net]
}

# a net's shapes by layer, vias taken apart into their layers, for the mask count
proc layer_shapes {net} {
    set shapes {}
    if {[$net getWire] eq "NULL"} { return $shapes }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                dict lappend shapes [[$box getTechLayer] getName] \
                    [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        } else {
            set box [$shape getBox]
            dict lappend shapes [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    odb::delete_dbWireShapeItr $iterator
    dict map {layer boxes} $shapes { lsort $boxes }
}

# the rev D cells and nets that the change names must be there
proc must_find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} { error "reve: rev D's database has no [string tolower $kind] $name" }
    return $object
}
set anchor [must_find Inst $rev_anchor]
set gate_names [lmap {name kind pins} $rev_gates { set name }]
foreach {name kind pins} $rev_gates {
    dict for {pin source} $pins {
        if {$source ni $gate_names} { must_find Net $source }
    }
}
foreach {inst_name pin gate} $rev_moves {
    if {[[must_find Inst $inst_name] findITerm $pin] eq "NULL"} { error "reve: $inst_name has no pin $pin" }
}

# a spare is free while its output drives no net with a load
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    error "reve: [$inst getName] has no output"
}
proc is_free {inst} {
    set net [[output_of $inst] getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}
}
set free {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    foreach {kind kind_master} $spare_kinds {
        if {$master eq $kind_master && [is_free $inst]} { dict lappend free $kind $inst }
    }
}

# the nearest free spare of a kind to the change; between two at the same distance, one whose cluster keeps
# another of its kind free
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc cluster_of {inst} { regsub {^spare_([^_]+)_.*$} [$inst getName] {\1} }
proc pick_spare {kind barred} {
    lassign [centre $::anchor] anchor_x anchor_y
    set ranked {}
    foreach inst [dict get $::free $kind] {
        if {$inst in $barred || $inst in $::used} continue
        lassign [centre $inst] x y
        set left 0
        foreach other [dict get $::free $kind] {
            if {$other ne $inst && $other ni $::used && [cluster_of $other] eq [cluster_of $inst]} { set left 1 }
        }
        lappend ranked [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] [expr {1 - $left}] [$inst getName] $inst]
    }
    if {![llength $ranked]} { error "reve: no free $kind spare left" }
    lindex [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $ranked]]] 0 3
}

# the spares of the gates, and every net that the change touches: the sources, the tie nets of the spares, the
# nets that lose a moved pin and the gates' own nets
proc pick_gates {barred} {
    set ::used {}
    set ::gate_spares {}
    foreach {name kind pins} $::rev_gates {
        set inst [pick_spare $kind $barred]
        lappend ::used $inst
        dict set ::gate_spares $name $inst
    }
    set nets {}
    foreach {name kind pins} $::rev_gates {
        set inst [dict get $::gate_spares $name]
        dict for {pin source} $pins {
            lappend nets [[[$inst findITerm $pin] getNet] getName]
            if {$source ni [dict keys $::gate_spares]} { lappend nets $source }
        }
        lappend nets reve_$name
    }
    foreach {inst_name pin gate} $::rev_moves {
        set old [[[$::block findInst $inst_name] findITerm $pin] getNet]
        if {$old ne "NULL"} { lappend nets [$old getName] }
    }
    lsort -unique $nets
}

# the gates on spares: inputs off the tie net onto their sources, the output onto a net of its own, and the moved
# pins onto the gates
proc wire_gates {} {
    set ::moved_from {}
    foreach {name kind pins} $::rev_gates {
        set net [$::block findNet reve_$name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block reve_$name] }
    }
    foreach {name kind pins} $::rev_gates {
        set inst [dict get $::gate_spares $name]
        $inst setDoNotTouch 0
        [output_of $inst] connect [$::block findNet reve_$name]
        dict for {pin source} $pins {
            if {$source in [dict keys $::gate_spares]} { set source reve_$source }
            [$inst findITerm $pin] connect [$::block findNet $source]
        }
        $inst setDoNotTouch 1
    }
    foreach {inst_name pin gate} $::rev_moves {
        set iterm [[$::block findInst $inst_name] findITerm $pin]
        lappend ::moved_from $iterm [$iterm getNet]
        $iterm connect [$::block findNet reve_$gate]
    }
}

# the spares back on their tie nets and the moved pins back on their nets, so that another spare can be taken
proc unwire_gates {} {
    foreach {iterm net} $::moved_from { $iterm connect $net }
    dict for {name inst} $::gate_spares {
        $inst setDoNotTouch 0
        set tie [$::block findNet spare_[cluster_of $inst]_tie_low]
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $tie }
        }
        [output_of $inst] disconnect
        $inst setDoNotTouch 1
    }
}

# fillers by master name, since decaps are spacers too and must stay
foreach name [dict keys $fillers] { odb::dbInst_destroy [$block findInst $name] }

# router markers, each with its sources
proc route_markers {file} {
    set report [open $file]
    set text [read $report]
    close $report
    set markers [regexp -all -inline -line {^violation type: .*\n\s*srcs: .*} $text]
    if {[llength $markers] != [regexp -all -line {^violation type} $text]} { error "reve: $file has markers that can't be read" }
    return $markers
}

# Every net but the changed ones is held as special wiring, so that no other wire and no further mask moves.
# The changed nets are routed alone, with the top layer raised one step at a time until the route is clean. A
# spare whose pins held wires shut in gives way to the next nearest one.
set gate_spares {}
set barred {}
set shapes_before {}
set attempt 0
set layer_index 0
while {1} {
    incr attempt
    if {$attempt > $route_rounds} { error "reve: no clean route after $route_rounds attempts" }
    set top_layer [lindex $route_top_layers $layer_index]
    if {$top_layer eq ""} { error "reve: the changed nets did not route clean up to [lindex $route_top_layers end]" }

    set changed_names [pick_gates $barred]
    foreach name $changed_names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $shapes_before $name]} {
            dict set shapes_before $name [expr {[dict exists $records $name] ? [layer_shapes $net] : {}}]
        }
    }
    set held {}
    foreach name [dict keys $records] {
        if {$name in $changed_names} continue
        wire_hold [$block findNet $name]
        lappend held $name
    }

    set_routing_layers -signal $min_routing_layer-$top_layer -clock $clock_wire_layer-$max_routing_layer
    global_route -start_incremental
    wire_gates
    set changed_nets [lmap name $changed_names { $block findNet $name }]
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    set route_log ""
    set stopped [catch {with_output_to_variable route_log {
        detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $top_layer -verbose 1
    }} message]
    puts -nonewline $route_log

    set markers {}
    set blocked {}
    if {$stopped} {
        foreach {match name} [regexp -all -inline -line {No access point for (\S+)/\S+} $route_log] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || $inst ni [dict values $gate_spares]} { error "reve: the router stopped at $name, which is no spare in use: $message" }
            if {$inst ni $blocked} { lappend blocked $inst }
        }
        if {![llength $blocked]} { error "reve: the router stopped: $message" }
    } else {
        set markers [route_markers $reports/5_2_route_drc.rpt]
        if {![llength $markers]} break
    }

    # another try: every held net back to its own wire, the changed nets' wires taken off
    puts "reve: attempt $attempt up to $top_layer left [llength $markers] markers, [llength $blocked] spares without pin access:\
        [lmap inst $blocked { $inst getName }]"
    foreach name $held { wire_release [$block findNet $name] [dict get $records $name] }
    foreach net $changed_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    unwire_gates
    foreach net $changed_nets {
        if {[dict exists $records [$net getName]]} { wire_restore $net [dict get $records [$net getName]] }
    }
    if {[llength $blocked]} {
        lappend barred {*}$blocked
    } else {
        incr layer_index
    }
}
foreach name $held { wire_release [$block findNet $name] [dict get $records $name] }

# the held nets keep rev D's wires exactly
set changed_held {}
foreach name $held {
    if {[wire_shapes [wire_record [$block findNet $name]]] ne [wire_shapes [dict get $records $name]]} { lappend changed_held $name }
}

# the masks: each layer on which a changed net's shapes differ from rev D's
set masks {}
set net_table [open $reports/changed_nets.txt w]
puts $net_table "net\tpins\tlayers_changed"
foreach net $changed_nets {
    set before [expr {[dict exists $shapes_before [$net getName]] ? [dict get $shapes_before [$net getName]] : {}}]
    set after [layer_shapes $net]
    set layers {}
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
        if {$old ne $new} { lappend layers $layer }
    }
    foreach layer $layers { if {$layer ni $masks} { lappend masks $layer } }
    puts $net_table "[$net getName]\t[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]\t[join $layers ,]"
}
close $net_table
set layer_order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend layer_order [$layer getName] }
}
set masks [lmap layer $layer_order { expr {$layer in $masks ? $layer : [continue]} }]
set kept [lmap layer $layer_order { expr {$layer in $masks ? [continue] : $layer} }]
set mask_file [open $reports/masks.txt w]
puts $mask_file "changed [join $masks { }]"
puts $mask_file "unchanged [join $kept { }]"
close $mask_file

# the spares in use
set gate_table [open $reports/rev_gates.txt w]
puts $gate_table "gate\tkind\tspare\tcell\tx\ty\toutput\tinputs"
foreach {name kind pins} $rev_gates {
    set inst [dict get $gate_spares $name]
    lassign [$inst getLocation] x y
    set inputs [lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
        string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
    }]
    puts $gate_table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $kind [$inst getName] [[$inst getMaster] getName] \
        [microns $x] [microns $y] reve_$name [join $inputs ,]]
}
foreach {inst_name pin gate} $rev_moves { puts $gate_table "moved\t$inst_name/$pin\treve_$gate" }
close $gate_table

# the fillers back in their gaps, by name, master and place
foreach {name place} $fillers {
    lassign $place master x y orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}
global_connect
check_placement -verbose
check_supplies

# every cell as rev D has it
set removed {}
set changed {}
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
        lappend changed $name
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $start] + [llength $removed]}]

# a clean stage has no router marker, no antenna violation and no signal net without wires
set report [open $reports/5_2_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/5_2_antenna.txt]
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}

set summary [open $reports/eco_rewire.txt w]
puts $summary "gates [llength $gate_names] spares [join [lmap {name inst} $gate_spares { $inst getName }]]"
puts $summary "route attempts $attempt top layer $top_layer barred [llength $barred] [join [lmap inst $barred { $inst getName }]]"
puts $summary "cells [dict size $start] added $added removed [llength $removed] changed [llength $changed] fillers [dict size $fillers]"
puts $summary "nets changed [llength $changed_nets] held [llength $held] held_changed [llength $changed_held]"
puts $summary "masks [join $masks { }]"
puts $summary "eco drc markers $markers antenna $antennas open [llength $open]"
close $summary
if {$added || [llength $removed] || [llength $changed]} {
    error "reve: $added cells added, removed {[lrange $removed 0 9]} or changed {[lrange $changed 0 9]}"
}
if {[llength $changed_held] || $markers || $antennas || [llength $open]} {
    error "reve: [llength $changed_held] held nets changed, $markers router markers, $antennas antenna violations,\
        [llength $open] nets without wires"
}

save_stage 6_final
file copy -force $out_dir/6_final.def $out_dir/final.def
write_verilog -remove_cells [physical_masters] $out_dir/final.v

# the router's checker on the final wires, and the final parasitics
drt::check_drc -output_file $reports/6_final_drc.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $out_dir/6_final.spef }

set summary [open $reports/6_final_timing.txt w]
foreach corner {slow fast} {
    puts $summary [format "6_final %s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $::env(ULC_CLK_PERIOD) $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
set report [open $reports/6_final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts $summary "6_final drc markers $markers"
close $summary
