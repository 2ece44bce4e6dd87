# A routed net's wire taken apart into its elements, one for each path of the wire: the router writes each segment,
# via and patch as a path of its own. Elements meet at nodes, a layer and a point. From them the stage finds the
# branch that leads only to a pin that the net gives up, and the segment that a new branch joins. Uses wire_record
# from revd_wires.tcl.

# the record's paths, each from its path item up to the next
proc record_paths {record} {
    set paths {}
    set path {}
    foreach item $record {
        if {[lindex $item 0] in {path junction short vwire} && [llength $path]} {
            lappend paths $path
            set path {}
        }
        lappend path $item
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

# a record again from paths; a path that starts from another's junction can't stand alone
proc paths_record {paths} {
    set record {}
    foreach path $paths {
        if {[lindex $path 0 0] ne "path"} { error "reve: a wire path starts with [lindex $path 0 0], not a path of its own" }
        lappend record {*}$path
    }
    return $record
}

# the boxes of a via at a point, each as {layer x1 y1 x2 y2}
proc via_boxes {via x y} {
    lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
}

# {paths boxes kinds}: each path of the net's wire, its shapes as {layer x1 y1 x2 y2} and its kind (segment, via or
# patch); a shape that no path owns, or a path without a shape, stops the stage
proc wire_elements {net} {
    set record [wire_record $net]
    set paths [record_paths $record]
    set owner {}
    set kinds {}
    set index 0
    foreach path $paths {
        set points 0
        set kind ""
        foreach item $path {
            switch [lindex $item 0] {
                point - point_ext { dict set owner [lindex $item end] $index; incr points }
                via - tech_via { dict set owner [lindex $item end] $index; set kind via }
                rect { set kind patch }
            }
        }
        if {$kind eq ""} { set kind [expr {$points == 2 ? "segment" : "path"}] }
        if {$kind in {via patch} && $points != 1} { set kind path }
        lappend kinds $kind
        incr index
    }
    set boxes [lrepeat [llength $paths] {}]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        # a patch's id is its own, after the id of its path's point
        set id [$shapes getShapeId]
        set path_index ""
        dict for {owned index} $owner {
            if {$owned <= $id && ($path_index eq "" || $owned > $best)} {
                set best $owned
                set path_index $index
            }
        }
        if {$path_index eq ""} { error "reve: [$net getName] has a shape (id $id) that no path owns" }
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set found [via_boxes $via {*}[$shape getViaXY]]
        } else {
            set box [$shape getBox]
            set found [list [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        lset boxes $path_index [concat [lindex $boxes $path_index] $found]
    }
    odb::delete_dbWireShapeItr $shapes
    foreach path_boxes $boxes path $paths {
        if {![llength $path_boxes]} { error "reve: [$net getName] has a wire path without a shape: $path" }
    }
    list $paths $boxes $kinds
}

# the shapes of a pin of a cell or of the block, as {layer x1 y1 x2 y2}
proc pin_boxes {term} {
    if {[string match *dbITerm* $term]} {
        return [lmap pair [$term getGeometries] {
            lassign $pair layer rect
            list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }]
    }
    set boxes {}
    foreach bpin [$term getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# two lists of boxes touch where two boxes on one layer overlap or abut
proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} { return 1 }
        }
    }
    return 0
}

# the gap between two boxes, along x plus along y
proc box_gap {a b} {
    lassign $a - ax1 ay1 ax2 ay2
    lassign $b - bx1 by1 bx2 by2
    expr {max(0, $bx1 - $ax2, $ax1 - $bx2) + max(0, $by1 - $ay2, $ay1 - $by2)}
}

# the point of a path item, and the layers of a via
proc item_point {item} { lrange $item 1 2 }
proc via_layers {via} { list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] }

# each element's nodes, {layer x y}: a segment's two ends, a via's point on its two layers, a patch's point; a
# node that lies inside another segment on its layer is that segment's too
proc element_nodes {paths kinds} {
    set nodes {}
    foreach path $paths kind $kinds {
        set layer [[lindex $path 0 1] getName]
        set points [lmap item $path { expr {[lindex $item 0] in {point point_ext} ? [item_point $item] : [continue]} }]
        switch $kind {
            segment { lappend nodes [list [list $layer {*}[lindex $points 0]] [list $layer {*}[lindex $points 1]]] }
            via {
                set via_item [lsearch -inline -index 0 -regexp $path {^(via|tech_via)$}]
                lassign [via_layers [lindex $via_item 1]] bottom top
                lappend nodes [list [list $bottom {*}[lindex $points 0]] [list $top {*}[lindex $points 0]]]
            }
            patch { lappend nodes [list [list $layer {*}[lindex $points 0]]] }
            default { error "reve: a wire path of [llength $points] points can't be taken apart: $path" }
        }
    }
    # nodes inside a segment
    set all [lsort -unique [concat {*}$nodes]]
    set index 0
    foreach path $paths kind $kinds {
        if {$kind eq "segment"} {
            lassign [lindex $nodes $index] first second
            lassign $first layer x1 y1
            lassign $second - x2 y2
            foreach node $all {
                lassign $node other x y
                if {$other ne $layer || $node in [list $first $second]} continue
                if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                    lset nodes $index [concat [lindex $nodes $index] [list $node]]
                }
            }
        }
        incr index
    }
    return $nodes
}

# whether a node lies on a pin
proc node_on {node pin} {
    lassign $node layer x y
    foreach box $pin {
        lassign $box other x1 y1 x2 y2
        if {$other eq $layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}

# how many of an element's nodes hold a terminal or another element still on the wire
proc live_nodes {i nodes at terminal removed} {
    set live 0
    foreach node [lindex $nodes $i] {
        if {$node in $terminal} { incr live; continue }
        foreach j [dict get $at $node] {
            if {$j != $i && $j ni $removed} { incr live; break }
        }
    }
    return $live
}

# The elements to take off a wire that gives up the pins in lost: from each lost pin, every element that leads only
# to it, up to where the branch joins the part that the kept pins and the target elements still use. An element
# is live at a node that holds a kept pin or a target, or another element still on the wire; an element live at one
# node or none is taken off, and the search goes on from its nodes. Where the branch reaches a held layer it stops:
# the held element and the element of the top layer of the change under it stay, and are named as left on the
# branch with what follows them. Every element that touches a lost pin must go, or the stage stops.
# Returns {removed left}, each a list of element numbers.
proc trim_elements {paths kinds boxes kept lost targets held_layers top_layer} {
    set nodes [element_nodes $paths $kinds]
    set count [llength $paths]
    # elements at each node, and terminal nodes
    set at {}
    set index 0
    foreach element_nodes $nodes {
        foreach node $element_nodes { dict lappend at $node $index }
        incr index
    }
    set terminal {}
    dict for {node elements} $at {
        dict for {name pin} $kept { if {[node_on $node $pin]} { lappend terminal $node } }
    }
    foreach target $targets { lappend terminal {*}[lindex $nodes $target] }
    # elements on a held layer, and top-layer elements that meet them
    set high {}
    for {set i 0} {$i < $count} {incr i} {
        foreach box [lindex $boxes $i] { if {[lindex $box 0] in $held_layers} { lappend high $i; break } }
    }
    foreach i [lsort -unique $high] {
        foreach node [lindex $nodes $i] {
            foreach j [dict get $at $node] {
                if {[lindex $kinds $j] eq "segment" && [lindex $nodes $j 0 0] eq $top_layer} { lappend high $j }
            }
        }
    }
    set high [lsort -unique -integer $high]
    # the search: from the elements on a lost pin; once with the held layers kept, once without, for the report
    set start {}
    dict for {node elements} $at {
        dict for {name pin} $lost { if {[node_on $node $pin]} { lappend start {*}$elements } }
    }
    foreach barred [list $high {}] result {removed all} {
        set gone {}
        set queue [lsort -unique -integer $start]
        while {[llength $queue]} {
            set queue [lassign $queue i]
            if {$i in $gone || $i in $barred} continue
            if {[lindex $kinds $i] eq "patch"} continue
            if {[live_nodes $i $nodes $at $terminal $gone] > 1} continue
            lappend gone $i
            foreach node [lindex $nodes $i] { lappend queue {*}[dict get $at $node] }
        }
        # a patch goes with the last element at its node
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $kinds $i] ne "patch" || $i in $barred} continue
            set node [lindex $nodes $i 0]
            set others [lmap j [dict get $at $node] { expr {$j == $i || $j in $gone ? [continue] : $j} }]
            if {![llength $others] && [llength [dict get $at $node]] > 1 && $node ni $terminal} { lappend gone $i }
        }
        set $result [lsort -integer $gone]
    }
    set left [lmap i $all { expr {$i in $removed ? [continue] : $i} }]
    # nothing that stays may touch a lost pin, and everything that stays must reach a kept pin or a target
    set lost_boxes [concat {*}[dict values $lost]]
    for {set i 0} {$i < $count} {incr i} {
        if {$i ni $removed && [boxes_touch [lindex $boxes $i] $lost_boxes]} {
            error "reve: element e$i ([lindex $boxes $i 0]) still touches a pin that the net gives up"
        }
    }
    set reached {}
    set queue [lmap node $terminal { expr {[dict exists $at $node] ? [dict get $at $node] : [continue]} }]
    set queue [concat {*}$queue]
    while {[llength $queue]} {
        set queue [lassign $queue i]
        if {$i in $reached || $i in $removed} continue
        lappend reached $i
        foreach node [lindex $nodes $i] { lappend queue {*}[dict get $at $node] }
    }
    set floating {}
    for {set i 0} {$i < $count} {incr i} {
        if {$i ni $removed && $i ni $reached} { lappend floating e$i }
    }
    if {[llength $floating]} { error "reve: trimming would leave [llength $floating] elements joined to no pin: $floating" }
    list $removed $left
}

# a path's length along its segments, from its record's points
proc segment_length {path} {
    set points [lmap item $path { expr {[lindex $item 0] in {point point_ext} ? [lrange $item 1 2] : [continue]} }]
    set length 0
    foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $second 0] - [lindex $first 0]) + abs([lindex $second 1] - [lindex $first 1])}]
    }
    return $length
}

# the layer of a path: its own for a segment or patch, the cut layer for a via
proc element_layer {boxes kind} {
    if {$kind eq "via"} {
        foreach box $boxes {
            if {[[ord::get_db_tech] findLayer [lindex $box 0]] ne "NULL" && [[[ord::get_db_tech] findLayer [lindex $box 0]] getType] eq "CUT"} {
                return [lindex $box 0]
            }
        }
    }
    lindex $boxes 0 0
}

# a branch's record joined to a kept record; its junction numbers made its own
proc join_records {kept branch} {
    set renamed [lmap item $branch {
        switch [lindex $item 0] {
            point - point_ext - via - tech_via { lreplace $item end end b[lindex $item end] }
            junction - short - vwire { lreplace $item 1 1 b[lindex $item 1] }
            default { set item }
        }
    }]
    concat $kept $renamed
}
