# a net's wire as the decoder gives it, step by step
proc wire_record {net} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    set record {}
    while {1} {
        set op [$decoder next]
        switch $op {
            0 { lappend record [list path [$decoder getLayer] [$decoder getWireType]] }
            1 { lappend record [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
            2 { lappend record [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            3 { lappend record [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
            4 { lappend record [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
            5 { lappend record [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
            6 { lappend record [list via [$decoder getVia] [$decoder getJunctionId]] }
            7 { lappend record [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
            8 { lappend record [list rect {*}[$decoder getRect]] }
            9 { lappend record [list iterm [$decoder getITerm]] }
            10 { lappend record [list bterm [$decoder getBTerm]] }
            11 { lappend record [list rule [$decoder getRule]] }
            12 { break }
            default { error "wire of [$net getName]: opcode $op" }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $record
}

# the shapes of a record without the encoder's own junction numbers
proc wire_shapes {record} {
    lmap item $record {
        if {[lindex $item 0] in {point point_ext via tech_via}} { lrange $item 0 end-1 } else { set item }
    }
}

# the wire encoded again from a record; junction numbers are the encoder's own, so they are mapped
proc wire_restore {net record} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    foreach item $record next [lrange $record 1 end] {
        set values [lassign $item op]
        set rule [expr {[lindex $next 0] eq "rule" ? [lrange $next 1 1] : {}}]
        switch $op {
            path { $encoder newPath {*}$values {*}$rule }
            junction { $encoder newPath [dict get $ids [lindex $values 0]] [lindex $values 1] {*}$rule }
            rule {}
            short { $encoder newPathShort [dict get $ids [lindex $values 0]] {*}[lrange $values 1 end] }
            vwire { $encoder newPathVirtualWire [dict get $ids [lindex $values 0]] {*}[lrange $values 1 end] }
            point { dict set ids [lindex $values 2] [$encoder addPoint {*}[lrange $values 0 1]] }
            point_ext { dict set ids [lindex $values 3] [$encoder addPoint {*}[lrange $values 0 2]] }
            via { dict set ids [lindex $values 1] [$encoder addVia [lindex $values 0]] }
            tech_via { dict set ids [lindex $values 1] [$encoder addTechVia [lindex $values 0]] }
            rect { $encoder addRect {*}$values }
            iterm { $encoder addITerm [lindex $values 0] }
            bterm { $encoder addBTerm [lindex $values 0] }
            default { error "wire of [$net getName]: a $op step can't be encoded again" }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# a net's wire held as special wiring, which the router neither moves nor routes again
proc wire_hold {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# the held net back to its own wire, from its record
proc wire_release {net record} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    wire_restore $net $record
}
