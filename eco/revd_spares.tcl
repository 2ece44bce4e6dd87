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

proc microns {value} { expr {$value / double($::dbu)} }
proc units {value} { expr {round($value * $::dbu)} }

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

# start cells, with master and place, fillers left out
set start {}
set filler_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} {
        incr filler_count
        continue
    }
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# each signal net's wire as rev C has it, to hold it during the route and compare after it
source [file join [file dirname [info script]] revd_wires.tcl]
set records {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    dict set records [$net getName] [wire_record $net]
}

# fillers by master name, since decaps are spacers too and a later stage must keep them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $filler_masters} { odb::dbInst_destroy $inst }
}

# the region: the core, or at the top the band below the partitions
set core [$block getCoreArea]
set region [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
if {$lattice_region eq "band"} {
    set band_top [lindex $region 3]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $band_below} { set band_top [expr {min($band_top, [microns [[$inst getBBox] yMin]])}] }
    }
    lset region 3 $band_top
}
lassign $region region_x1 region_y1 region_x2 region_y2

# SRAM keep-outs, each macro grown by its halo
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    set box [$inst getBBox]
    lappend keepouts [list [$inst getName] [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
}
proc keepout_at {x y} {
    foreach keepout $::keepouts {
        lassign $keepout name x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return $keepout }
    }
    return ""
}

# a square lattice centred on the region, so that no site lies farther than half a pitch from the outer lines
set columns [expr {int(ceil(($region_x2 - $region_x1) / $lattice_pitch))}]
set rows [expr {int(ceil(($region_y2 - $region_y1) / $lattice_pitch))}]
set first_x [expr {($region_x1 + $region_x2 - ($columns - 1) * $lattice_pitch) / 2}]
set first_y [expr {($region_y1 + $region_y2 - ($rows - 1) * $lattice_pitch) / 2}]
set points {}
set moved_points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $lattice_pitch}]
        set y [expr {$first_y + $row * $lattice_pitch}]
        set keepout [keepout_at $x $y]
        if {$keepout eq ""} {
            lappend points [list x${column}y${row} $x $y]
            continue
        }

        # a point in a keep-out goes to the nearer end of that SRAM, north or south, inside the region
        lassign $keepout sram x1 y1 x2 y2
        set ends {}
        foreach end [list [expr {$y2 + $lattice_end_gap}] [expr {$y1 - $lattice_end_gap}]] {
            if {$end > $region_y1 + $lattice_end_gap && $end < $region_y2 - $lattice_end_gap} { lappend ends [list [expr {abs($end - $y)}] $end] }
        }
        if {![llength $ends]} { error "revd: lattice point x${column}y${row} lies in $sram, which has no free end" }
        lappend moved_points [list x${column}y${row} $x [lindex [lsort -real -index 0 $ends] 0 1] $sram]
    }
}

# a moved point that lands within half a pitch of another point adds no cover and is dropped
set dropped {}
foreach point $moved_points {
    lassign $point name x y sram
    set near ""
    foreach other $points {
        if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) < $lattice_pitch / 2} { set near [lindex $other 0] }
    }
    if {$near ne ""} {
        lappend dropped "$name (from $sram, beside $near)"
    } else {
        lappend points [list $name $x $y]
    }
}
puts "revd: lattice of $columns x $rows at $lattice_pitch um, [llength $moved_points] points moved out of SRAMs,\
    [llength $dropped] dropped, [llength $points] clusters"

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

# one cluster at each point: the spares, and a tie-low cell whose net takes every spare input, the flops' clocks
# too; the spares are placed on the cells alone, nearest their point, and the wires give way where they must
set spares {}
foreach point $points {
    lassign $point cluster x y
    set cells [list [odb::dbInst_create $block [$db findMaster $tie_cell] spare_${cluster}_tie]]
    foreach {kind master count} $cluster_cells {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$index]
        }
    }
    foreach inst $cells {
        $inst setLocation [units $x] [units $y]
        $inst setPlacementStatus PLACED
        lappend spares $inst
    }
}
global_connect
place_new $spares

# rev C's slack at each net's loads, setup at SS and hold at FF
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
proc load_slacks {} {
    set slacks {}
    foreach pin [get_pins -hierarchical * -filter "direction == input"] {
        # the spares' pins are not connected yet
        if {[string match spare_* [get_full_name $pin]]} continue
        set name [get_full_name [get_nets -of_objects $pin]]
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        # an unconstrained load counts as far from any limit
        if {![string is double -strict $setup] || abs($setup) > 1e29} { set setup 1e30 }
        if {![string is double -strict $hold] || abs($hold) > 1e29} { set hold 1e30 }
        if {[dict exists $slacks $name]} {
            lassign [dict get $slacks $name] worst_setup worst_hold
            set setup [expr {min($setup, $worst_setup)}]
            set hold [expr {min($hold, $worst_hold)}]
        }
        dict set slacks $name [list $setup $hold]
    }
    return $slacks
}
set slacks_before [load_slacks]

# a net with no load pin, such as one that drives a port alone, counts as far from any limit
proc net_slacks {slacks name} {
    expr {[dict exists $slacks $name] ? [dict get $slacks $name] : {1e30 1e30}}
}

# clock nets and nets near a timing limit are held as special wiring, which the router neither moves nor
# routes again; the rest may make way for the tie nets
set held {}
set movable {}
dict for {name record} $records {
    set net [$block findNet $name]
    lassign [net_slacks $slacks_before $name] setup hold
    if {[$net getSigType] eq "CLOCK" || [lsearch -index 0 $record rule] >= 0 || $setup < $setup_guard || $hold < $hold_guard} {
        wire_hold $net
        lappend held $name
    } else {
        lappend movable $name
    }
}
puts "revd: [llength $held] nets held, [llength $movable] free to make way"

global_route -start_incremental
set tie_nets {}
foreach tie [lmap inst $spares { expr {[string match *_tie [$inst getName]] ? $inst : [continue]} }] {
    set cluster [regsub {^spare_([^_]+)_tie$} [$tie getName] {\1}]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_low]
    [$tie findITerm [lindex $tie_pin 0]] connect $tie_net
    foreach inst $spares {
        if {![string match spare_${cluster}_* [$inst getName]] || $inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} { $iterm connect $tie_net }
        }
    }
    lappend tie_nets $tie_net
}
foreach inst $spares { $inst setDoNotTouch 1 }
global_connect

# decaps in every gap that one fits, before the route so that it sees their Metal1
# The placer stops on a gap that its masters can't fill, so it fills with decaps and fillers together, widest
# first, and the fillers leave until after the route.
proc place_decaps {} {
    filler_placement -prefix DECAP_ [concat $::decap_masters $::filler_masters]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] in $::filler_masters} { odb::dbInst_destroy $inst }
    }
    global_connect
}
place_decaps

# router markers, each with its box in microns
proc route_markers {file} {
    set report [open $file]
    set text [read $report]
    close $report
    set markers {}
    foreach {match kind sources x1 y1 x2 y2} [regexp -all -inline -line \
        {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend markers [list $kind $sources $x1 $y1 $x2 $y2]
    }
    if {[llength $markers] != [regexp -all -line {^violation type} $text]} { error "revd: $file has markers that can't be read" }
    return $markers
}

# the spares that a marker touches
proc spares_at {marker} {
    lassign $marker kind sources x1 y1 x2 y2
    set found {}
    foreach inst $::spares {
        set box [$inst getBBox]
        if {[microns [$box xMin]] > $x2 + 0.3 || [microns [$box xMax]] < $x1 - 0.3 ||
            [microns [$box yMin]] > $y2 + 0.3 || [microns [$box yMax]] < $y1 - 0.3} continue
        regexp {^spare_([^_]+)_} [$inst getName] -> cluster
        if {[string match *inst:[$inst getName]* $sources] || [string match *net:spare_${cluster}_tie_low* $sources]} {
            lappend found $inst
        }
    }
    return $found
}

# The tie nets are routed around every other net, held as special wiring, so no rev C wire moves. A spare whose
# shapes meet a held wire, or whose pins the router can't reach, gives way to a place nearby, and the route runs
# again.
set relocated {}
set barred {}
set restored {}
set round 0
while {1} {
    for {incr round} {1} {incr round} {
        global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
        set route_log ""
        set stopped [catch {with_output_to_variable route_log {
            detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_routing_layer \
                -top_routing_layer $max_routing_layer -verbose 1
        }} message]
        puts -nonewline $route_log

        # a spare pin that held wires shut in stops the router, which names the pins first
        set moving {}
        set markers {}
        if {$stopped} {
            foreach {match name} [regexp -all -inline -line {No access point for (\S+)/\S+} $route_log] {
                set inst [$block findInst $name]
                if {$inst eq "NULL" || $inst ni $spares} { error "revd: the router stopped at $name, which is no spare: $message" }
                if {$inst ni $moving} { lappend moving $inst }
            }
            if {![llength $moving]} { error "revd: the router stopped: $message" }
            set reason "[llength $moving] spares without pin access"
        } else {
            set markers [route_markers $reports/5_2_route_drc.rpt]
            if {![llength $markers]} break
            foreach marker $markers {
                set found [spares_at $marker]
                if {![llength $found]} { error "revd: router marker $marker lies beside no spare" }
                foreach inst $found { if {$inst ni $moving} { lappend moving $inst } }
            }
            set reason "[llength $markers] markers"
        }
        if {$round > $route_rounds} { error "revd: $reason left after $route_rounds route rounds" }
        puts "revd: route round $round left $reason, [llength $moving] spares move: [lmap inst $moving { $inst getName }]"
        # every place that a spare has failed at stays barred to it, so that it moves on rather than back
        global_route -start_incremental
        foreach inst $moving {
            set box [$inst getBBox]
            dict lappend barred $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set room [units $relocation_room]
            foreach other [$block getInsts] {
                if {[[$other getMaster] getName] ni $decap_masters} continue
                set near [$other getBBox]
                if {[$near xMax] < [$box xMin] - $room || [$near xMin] > [$box xMax] + $room ||
                    [$near yMax] < [$box yMin] - $room || [$near yMin] > [$box yMax] + $room} continue
                odb::dbInst_destroy $other
            }
            set tie_net [$block findNet [regsub {^(spare_[^_]+)_.*$} [$inst getName] {\1_tie_low}]]
            if {[$tie_net getWire] ne "NULL"} { odb::dbWire_destroy [$tie_net getWire] }
            lappend relocated [$inst getName]
        }
        set blockages {}
        dict for {inst boxes} $barred {
            foreach box $boxes { lappend blockages [odb::dbBlockage_create $block {*}$box] }
        }
        place_new $moving
        foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
        place_decaps
    }

    foreach name $held { wire_release [$block findNet $name] [dict get $records $name] }

    # the nets that made way, timed on their own parasitics; one that comes near a limit and lost more than a
    # trace gets rev C's wire back, and the spares beside it give way in another round
    set moved_nets {}
    foreach name $movable {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL" || [wire_shapes [wire_record $net]] ne [wire_shapes [dict get $records $name]]} {
            lappend moved_nets $name
        }
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/route.spef
    foreach corner {slow fast} { read_spef -corner $corner $out_dir/route.spef }
    set slacks_after [load_slacks]
    set moved_table [open $reports/moved_nets.txt w]
    puts $moved_table "net\tsetup_rev_c\tsetup\thold_rev_c\thold\tverdict"
    foreach name $moved_nets {
        lassign [net_slacks $slacks_before $name] setup_before hold_before
        lassign [net_slacks $slacks_after $name] setup_after hold_after
        set lost [expr {($setup_after < $setup_guard && $setup_after < $setup_before - $timing_loss_limit) ||
            ($hold_after < $hold_guard && $hold_after < $hold_before - $timing_loss_limit)}]
        puts $moved_table [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $name $setup_before $setup_after $hold_before $hold_after \
            [expr {$lost ? "rev C wire back" : "kept"}]]
        if {$lost && $name ni $restored} { lappend restored $name }
    }
    close $moved_table
    set lost [lmap name $moved_nets { expr {$name in $restored ? $name : [continue]} }]
    if {![llength $lost]} break

    # rev C's wire back, held with the others for another route, and the tie nets across it routed again
    global_route -start_incremental
    set boxes {}
    foreach name $lost {
        set net [$block findNet $name]
        wire_restore $net [dict get $records $name]
        set box [[$net getWire] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set movable [lsearch -all -inline -not -exact $movable $name]
        lappend held $name
    }
    foreach name $held { wire_hold [$block findNet $name] }
    foreach tie_net $tie_nets {
        if {[$tie_net getWire] eq "NULL"} continue
        set box [[$tie_net getWire] getBBox]
        foreach other $boxes {
            lassign $other x1 y1 x2 y2
            if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
            odb::dbWire_destroy [$tie_net getWire]
            break
        }
    }
    puts "revd: [llength $lost] nets lost timing and get rev C's wires back: $lost"
}

set setup_losses [lmap name $moved_nets { expr {[lindex [net_slacks $slacks_before $name] 0] - [lindex [net_slacks $slacks_after $name] 0]} }]
set hold_losses [lmap name $moved_nets { expr {[lindex [net_slacks $slacks_before $name] 1] - [lindex [net_slacks $slacks_after $name] 1]} }]
puts [format "revd: %d nets made way, at most %.1f ps of setup and %.1f ps of hold lost at a load" [llength $moved_nets] \
    [tcl::mathfunc::max 0 {*}$setup_losses] [tcl::mathfunc::max 0 {*}$hold_losses]]

# the held nets keep rev C's wires exactly
set changed_held {}
foreach name $held {
    if {[wire_shapes [wire_record [$block findNet $name]]] ne [wire_shapes [dict get $records $name]]} { lappend changed_held $name }
}

# cells per cluster at their final places
set cluster_table [open $reports/spare_cells.tsv w]
puts $cluster_table "cluster\tinstance\tcell\tx\ty"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    regexp {^spare_([^_]+)_} [$inst getName] -> cluster
    lassign [$inst getLocation] x y
    puts $cluster_table [format "%s\t%s\t%s\t%.3f\t%.3f" $cluster [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $cluster_table

# the decap count that later stages are held to
set decaps {}
set decap_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $decap_masters} continue
    dict incr decaps [$master getName]
    set decap_area [expr {$decap_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set count_file [open $reports/decaps.txt w]
set total 0
foreach master [lsort [dict keys $decaps]] {
    puts $count_file "decap $master [dict get $decaps $master]"
    incr total [dict get $decaps $master]
}
puts $count_file "decaps $total"
puts $count_file [format "decap_area_um2 %.1f" $decap_area]
close $count_file

# fill the rest
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supplies

# every start cell in its place
set removed {}
set changed {}
dict for {name place} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        lappend changed $name
    }
}
set added 0
foreach inst $spares { incr added }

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

set summary [open $reports/eco_spares.txt w]
puts $summary "lattice columns $columns rows $rows pitch $lattice_pitch first $first_x $first_y"
foreach point $points { puts $summary "cluster [lindex $point 0] at [format %.3f [lindex $point 1]] [format %.3f [lindex $point 2]]" }
foreach name $dropped { puts $summary "dropped $name" }
puts $summary "clusters [llength $points] spares $added fillers_removed $filler_count decaps $total decap_area [format %.1f $decap_area]"
puts $summary "start cells [dict size $start] removed [llength $removed] changed [llength $changed]"
puts $summary "nets held [llength $held] changed [llength $changed_held] free [llength $movable] moved [llength $moved_nets] restored [llength $restored]"
puts $summary "route rounds $round relocated [llength $relocated] [join $relocated]"
puts $summary "eco drc markers $markers antenna $antennas open [llength $open]"
close $summary
if {[llength $removed] || [llength $changed]} {
    error "revd: start cells removed {[lrange $removed 0 9]} or changed {[lrange $changed 0 9]}"
}
if {[llength $changed_held] || $markers || $antennas || [llength $open]} {
    error "revd: [llength $changed_held] held nets changed, $markers router markers, $antennas antenna violations,\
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
