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


source [file join [file dirname [info script]] reve_wires.tcl]

# the spares of the gates, each the nearest free one of its kind to the change
set used {}
set gate_spares {}
foreach {name kind pins} $rev_gates {
    set inst [pick_spare $kind {}]
    lappend used $inst
    dict set gate_spares $name $inst
}

# what each net gains and gives up: a spare's input leaves its tie net for its source, and a moved pin leaves its
# net for a gate's output
proc net_of {name} { expr {[dict exists $::gate_spares $name] ? "reve_$name" : $name} }
proc term_name {term} {
    if {[string match *dbITerm* $term]} { return [[$term getInst] getName]/[[$term getMTerm] getName] }
    $term getName
}
proc pin_dict {terms} {
    set pins {}
    foreach term $terms { dict set pins [term_name $term] [pin_boxes $term] }
    return $pins
}
set gains {}
set losses {}
foreach {name kind pins} $rev_gates {
    set inst [dict get $gate_spares $name]
    dict for {pin source} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} { error "reve: [term_name $iterm] is on no tie net" }
        dict lappend losses [[$iterm getNet] getName] $iterm
        dict lappend gains [net_of $source] $iterm
    }
}
foreach {inst_name pin gate} $rev_moves {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    dict lappend losses [[$iterm getNet] getName] $iterm
    dict lappend gains reve_$gate $iterm
}

# the layers that the change keeps: every layer above the top layer of its new wires
set layer_order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { lappend layer_order [$layer getName] }
}
set held_layers [lrange $layer_order [expr {[lsearch -exact $layer_order $route_top_layer] + 1}] end]

# each rev D net that the change touches keeps its wire but for the branch to a pin that it gives up; a net that
# gains a spare's input keeps the segment nearest to that input, for the new branch to join
set plans {}
foreach name [lsort -unique [concat [dict keys $gains] [dict keys $losses]]] {
    if {![dict exists $records $name]} continue
    set net [$block findNet $name]
    lassign [wire_elements $net] paths boxes kinds
    set lost_terms [expr {[dict exists $losses $name] ? [dict get $losses $name] : {}}]
    set gained_terms [expr {[dict exists $gains $name] ? [dict get $gains $name] : {}}]
    set kept_terms [concat [lmap iterm [$net getITerms] { expr {$iterm in $lost_terms ? [continue] : $iterm} }] [$net getBTerms]]
    set lost [pin_dict $lost_terms]
    set kept [pin_dict $kept_terms]
    set lost_boxes [concat {*}[dict values $lost]]
    set target ""
    if {[llength $gained_terms]} {
        set gained_boxes [concat {*}[lmap term $gained_terms { pin_boxes $term }]]
        set best {}
        set index 0
        foreach element $boxes kind $kinds {
            if {$kind eq "segment" && [lindex $element 0 0] in $branch_layers && ![boxes_touch $element $lost_boxes]} {
                set gap [tcl::mathfunc::min {*}[concat {*}[lmap a $gained_boxes { lmap b $element { box_gap $a $b } }]]]
                if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $index] }
            }
            incr index
        }
        if {![llength $best]} { error "reve: $name has no segment on [join $branch_layers ,] for a branch to join" }
        set target [lindex $best 1]
    }
    set removed {}
    set kept_on_branch {}
    if {[llength $lost_terms]} {
        lassign [trim_elements $paths $kinds $boxes $kept $lost [expr {$target eq "" ? {} : [list $target]}] \
            $held_layers $route_top_layer] removed kept_on_branch
    }
    set record [dict get $records $name]
    if {[llength $removed]} {
        set kept_paths {}
        set index 0
        foreach path $paths {
            if {$index ni $removed} { lappend kept_paths $path }
            incr index
        }
        set record [paths_record $kept_paths]
    }
    # each element of the net's wire, what it touches and what becomes of it
    set dump [open $reports/elements_[string map {/ _} $name].txt w]
    set index 0
    foreach element $boxes kind $kinds {
        set touches [lmap {pin pin_boxes} [dict merge $kept $lost] { expr {[boxes_touch $element $pin_boxes] ? $pin : [continue]} }]
        set fate [expr {$index in $removed ? "removed" : ($index in $kept_on_branch ? "left" : ($index eq $target ? "joined" : "kept"))}]
        puts $dump "e$index\t$kind\t$fate\t[lindex $element 0]\t[join $touches ,]"
        incr index
    }
    close $dump
    dict set plans $name [dict create paths $paths boxes $boxes kinds $kinds removed $removed \
        kept_on_branch $kept_on_branch target $target gains $gained_terms record $record]
    puts "reve: $name keeps [expr {[llength $paths] - [llength $removed]}] of [llength $paths] wire elements, removes\
        [llength $removed], leaves [llength $kept_on_branch] on the branch\
        [expr {$target eq "" ? "" : "; a branch joins e$target at [lindex $boxes $target 0]"}]"
}
set tapped [lmap name [dict keys $plans] { expr {[llength [dict get $plans $name gains]] ? $name : [continue]} }]
set new_nets [lmap name [dict keys $gains] { expr {[dict exists $records $name] ? [continue] : $name} }]
set changed_names [lsort [concat [dict keys $plans] $new_nets]]

# rev D's shapes of the changed nets, and the tapped nets' load and slack before the change
set shapes_before {}
foreach name [dict keys $plans] { dict set shapes_before $name [layer_shapes [$block findNet $name]] }
foreach corner {slow fast} { read_spef -corner $corner $::env(REVD_SPEF) }
proc net_load {name} {
    with_output_to_variable text { report_net -corner slow -digits 4 [get_nets $name] }
    if {![regexp -line {Total capacitance: *([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> total]} { error "reve: no capacitance for $name:\n$text" }
    return $total
}
proc driver_slack {name kind} {
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} { error "reve: $name has [llength $drivers] drivers" }
    get_property $drivers $kind
}
set loads_before {}
foreach name $tapped {
    dict set loads_before $name [list [net_load $name] [driver_slack $name slack_max] [driver_slack $name slack_min]]
}

# fillers by master name, since decaps are spacers too and must stay
foreach name [dict keys $fillers] { odb::dbInst_destroy [$block findInst $name] }

# Every net but the changed ones is held as special wiring, so that no other wire moves; the trimmed nets are held
# in their trimmed form, and each tapped net holds its own wire and stays open to the router, which routes only its
# new branch. The router's top layer is the top layer of the change.
set held {}
foreach name [dict keys $records] {
    set net [$block findNet $name]
    if {[dict exists $plans $name]} { wire_restore $net [dict get $plans $name record] }
    wire_hold $net
    if {$name in $tapped} { $net clearSpecial } else { lappend held $name }
}

# The clock nets' wires on the change's layers are kept clear by a track on each side while the change routes, so
# that no new wire runs beside a clock wire and adds its coupling to the clock's arrival.
set keepouts {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $changed_names} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getName] ni $branch_layers} continue
            set pitch [$layer getPitch]
            lappend keepouts [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
                [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
        }
    }
}
puts "reve: [llength $keepouts] clock keep-outs on [join $branch_layers ,]"

set_routing_layers -signal $min_routing_layer-$route_top_layer -clock $clock_wire_layer-$max_routing_layer
global_route -start_incremental
# the gates on spares: inputs off the tie net onto their sources, the output onto a net of its own, and the moved
# pins onto the gates
foreach name $new_nets { odb::dbNet_create $block $name }
foreach {name kind pins} $rev_gates {
    set inst [dict get $gate_spares $name]
    $inst setDoNotTouch 0
    [output_of $inst] connect [$block findNet reve_$name]
    dict for {pin source} $pins { [$inst findITerm $pin] connect [$block findNet [net_of $source]] }
    $inst setDoNotTouch 1
}
foreach {inst_name pin gate} $rev_moves { [[$block findInst $inst_name] findITerm $pin] connect [$block findNet reve_$gate] }
# a tapped net's own pins are set aside while its branch routes from the new inputs to a block pin laid over the
# segment that it joins
set set_aside {}
set taps {}
foreach name $tapped {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} { error "reve: $name reaches a port, which can't be set aside" }
    set gained [dict get $plans $name gains]
    dict set set_aside $name {}
    foreach iterm [$net getITerms] {
        if {$iterm in $gained} continue
        dict lappend set_aside $name $iterm
        $iterm disconnect
    }
    set target [dict get $plans $name target]
    lassign [lindex [dict get $plans $name boxes] $target 0] layer x1 y1 x2 y2
    set bterm [odb::dbBTerm_create $net reve_tap_$name]
    $bterm setIoType INOUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict set taps $name $bterm
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_log ""
set stopped [catch {with_output_to_variable route_log {
    detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $route_top_layer -verbose 1
}} message]
puts -nonewline $route_log
if {$stopped} { error "reve: the router stopped: $message" }

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# each branch joined to its net's kept wire, the set-aside pins back on it, and every held net back on its wire
set branches {}
foreach name $tapped {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} { error "reve: the branch of $name was not routed" }
    set branch [lmap item [wire_record $net] { expr {[lindex $item 0] in {iterm bterm} ? [continue] : $item} }]
    dict set branches $name $branch
    odb::dbBTerm_destroy [dict get $taps $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    wire_restore $net [join_records [dict get $plans $name record] $branch]
    foreach iterm [dict get $set_aside $name] { $iterm connect $net }
}
foreach name $held {
    wire_release [$block findNet $name] [expr {[dict exists $plans $name] ? [dict get $plans $name record] : [dict get $records $name]}]
}

# the held nets keep rev D's wires exactly, or their trimmed form
set changed_held {}
foreach name $held {
    set expected [expr {[dict exists $plans $name] ? [dict get $plans $name record] : [dict get $records $name]}]
    if {[wire_shapes [wire_record [$block findNet $name]]] ne [wire_shapes $expected]} { lappend changed_held $name }
}
set changed_nets [lmap name $changed_names { $block findNet $name }]

# wire added and removed by layer: segments' length along their axis in um, vias and patches counted
proc tally {table layer kind amount} {
    upvar $table counts
    set key [expr {$kind eq "segment" ? "$layer um" : "$layer ${kind}s"}]
    dict set counts $key [expr {([dict exists $counts $key] ? [dict get $counts $key] : 0) + $amount}]
}
set wire_added {}
set removed_wire {}
set new_wires {}
foreach name $changed_names {
    set net [$block findNet $name]
    set plan [expr {[dict exists $plans $name] ? [dict get $plans $name] : {}}]
    if {[dict exists $plan removed]} {
        foreach index [dict get $plan removed] {
            set kind [lindex [dict get $plan kinds] $index]
            set layer [element_layer [lindex [dict get $plan boxes] $index] $kind]
            tally removed_wire $layer $kind [expr {$kind eq "segment" ? [microns [segment_length [lindex [dict get $plan paths] $index]]] : 1}]
        }
    }
    if {$name ni $new_nets && ![dict exists $branches $name]} continue
    # the new wire: the whole of a new net, the branch of a tapped one
    set record [expr {$name in $new_nets ? [wire_record $net] : [dict get $branches $name]}]
    set length 0
    foreach path [record_paths $record] {
        set via_item [lsearch -inline -index 0 -regexp $path {^(via|tech_via)$}]
        if {[llength $via_item]} {
            foreach box [[lindex $via_item 1] getBoxes] {
                if {[[$box getTechLayer] getType] eq "CUT"} { set layer [[$box getTechLayer] getName] }
            }
            tally wire_added $layer via 1
        } elseif {[lsearch -index 0 -exact $path rect] >= 0} {
            tally wire_added [[lindex $path 0 1] getName] patch 1
        } else {
            set segment [microns [segment_length $path]]
            tally wire_added [[lindex $path 0 1] getName] segment $segment
            set length [expr {$length + $segment}]
        }
    }
    lappend new_wires [list $length $name]
}
set longest [lindex [lsort -real -index 0 -decreasing $new_wires] 0]

# the masks: each layer on which a changed net's shapes differ from rev D's
set masks {}
set net_table [open $reports/changed_nets.txt w]
puts $net_table "net\tpins\trole\telements_removed\telements_left_on_branch\tlayers_changed"
foreach net $changed_nets {
    set name [$net getName]
    set before [expr {[dict exists $shapes_before $name] ? [dict get $shapes_before $name] : {}}]
    set after [layer_shapes $net]
    set layers {}
    foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
        set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
        if {$old ne $new} { lappend layers $layer }
    }
    foreach layer $layers { if {$layer ni $masks} { lappend masks $layer } }
    set role [expr {$name in $new_nets ? "new" : [join [concat [expr {$name in $tapped ? "tapped" : ""}] \
        [expr {[llength [dict get $plans $name removed]] ? "trimmed" : ""}]] +]}]
    set removed_count [expr {[dict exists $plans $name] ? [llength [dict get $plans $name removed]] : 0}]
    set left_count [expr {[dict exists $plans $name] ? [llength [dict get $plans $name kept_on_branch]] : 0}]
    puts $net_table "$name\t[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]\t$role\t$removed_count\t$left_count\t[join $layers ,]"
}
close $net_table
set masks [lmap layer $layer_order { expr {$layer in $masks ? $layer : [continue]} }]
set kept [lmap layer $layer_order { expr {$layer in $masks ? [continue] : $layer} }]
set mask_file [open $reports/masks.txt w]
puts $mask_file "changed [join $masks { }]"
puts $mask_file "unchanged [join $kept { }]"
close $mask_file

set wire_file [open $reports/wire_by_layer.txt w]
puts $wire_file "layer\tkind\tadded\tremoved"
foreach layer $layer_order {
    foreach kind {um vias patchs} {
        set key "$layer $kind"
        if {![dict exists $wire_added $key] && ![dict exists $removed_wire $key]} continue
        puts $wire_file [format "%s\t%s\t%s\t%s" $layer [string map {patchs patches} $kind] \
            [expr {[dict exists $wire_added $key] ? [format %.3f [dict get $wire_added $key]] : 0}] \
            [expr {[dict exists $removed_wire $key] ? [format %.3f [dict get $removed_wire $key]] : 0}]]
    }
}
puts $wire_file [format "longest new wire %.3f um on %s" {*}$longest]
close $wire_file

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
# The router's markers. While a tapped net's own pins are set aside, its held wire meets them as shapes of no net,
# so markers that name only a tapped net and its set-aside pins are expected, and so are those at the clock
# keep-outs, which are gone once the change is routed; any other stops the stage. The router's checker reads the
# whole layout again once the pins are back and the keep-outs gone.
set report [open $reports/5_2_route_drc.rpt]
set text [read $report]
close $report
set entries [regexp -all -inline -line {^\s*srcs:.*$} $text]
if {[llength $entries] != [regexp -all -line {^violation type} $text]} { error "reve: route markers that can't be read" }
set markers 0
set aside_markers 0
set keepout_markers 0
foreach entry $entries {
    set sources [lrange [regexp -all -inline {\S+} [string map {\\ {}} $entry]] 1 end]
    set nets [lmap source $sources { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
    set terms [lmap source $sources { expr {[string match iterm:* $source] ? [string range $source 6 end] : [continue]} }]
    if {"obstruction:" in $sources} {
        incr keepout_markers
        continue
    }
    set expected [expr {[llength $nets] == 1 && [lindex $nets 0] in $tapped && [llength $sources] == [llength $nets] + [llength $terms]}]
    if {$expected} {
        set names [lmap iterm [dict get $set_aside [lindex $nets 0]] { string map {\\ {}} [term_name $iterm] }]
        foreach term $terms { if {$term ni $names} { set expected 0 } }
    }
    if {$expected} { incr aside_markers } else { incr markers }
}
set antennas [check_antennas -report_file $reports/5_2_antenna.txt]
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
}

set summary [open $reports/eco_rewire.txt w]
puts $summary "gates [llength $gate_names] spares [join [lmap {name inst} $gate_spares { $inst getName }]]"
puts $summary "route top layer $route_top_layer, nets new [llength $new_nets] tapped [llength $tapped] trimmed [llength [lmap name [dict keys $plans] { expr {[llength [dict get $plans $name removed]] ? $name : [continue]} }]]"
puts $summary "cells [dict size $start] added $added removed [llength $removed] changed [llength $changed] fillers [dict size $fillers]"
puts $summary "nets changed [llength $changed_nets] held [llength $held] held_changed [llength $changed_held]"
puts $summary "masks [join $masks { }]"
puts $summary "eco drc markers $markers, at set-aside pins $aside_markers, at clock keep-outs $keepout_markers; antenna $antennas open [llength $open]"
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
if {$markers} { error "reve: the router's checker finds $markers markers on the final layout" }

# each tapped net's load and its driver's slack, before and after the branch
set load_file [open $reports/tapped_nets.txt w]
puts $load_file "net\tload_before_fF\tload_after_fF\tadded_fF\tsetup_slack_before_ps\tsetup_slack_after_ps\thold_slack_before_ps\thold_slack_after_ps"
foreach name $tapped {
    lassign [dict get $loads_before $name] load setup hold
    set after [net_load $name]
    puts $load_file [format "%s\t%.3f\t%.3f\t%.3f\t%.1f\t%.1f\t%.1f\t%.1f" $name $load $after [expr {$after - $load}] \
        $setup [driver_slack $name slack_max] $hold [driver_slack $name slack_min]]
}
close $load_file
