set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc instances_of {master_name} {
    lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        $inst getName
    }]
}

# partitions in a row under the edge rows, u_pol0 at the west end
set partitions [instances_of $partition]
if {[llength $partitions] != $partition_count} { error "expected $partition_count $partition, found [llength $partitions]" }
set master [[$block findInst [lindex $partitions 0]] getMaster]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
# partitions and SRAMs stand on the M4 and M5 track grid (2.16 um in y, 0.432 um in x), or their pins
# lose router access
set block_y [expr {floor(($core_top - $edge_rows * 0.27 - $block_height) / 2.16) * 2.16}]
set first_x [expr {ceil($core_left / 0.432) * 0.432}]
set core_right [expr {[$core xMax] / double($dbu)}]
set pitch [expr {floor(($core_right - $first_x - $block_width) / ($partition_count - 1) / 0.432) * 0.432}]
set index 0
foreach name $partitions {
    place_macro -macro_name $name -orientation R0 -exact \
        -location [list [expr {$first_x + $index * $pitch}] $block_y]
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# three SRAMs of each group on the core's south edge, group 0 under u_pol1 and group 1 under u_pol2
set srams [instances_of $macro_master]
if {[llength $srams] != 6} { error "expected six $macro_master, found [llength $srams]" }
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set row_width [expr {3 * $sram_width + 2 * $macro_gap}]
foreach group {0 1} column {1 2} {
    set centre [expr {$core_left + $column * ($block_width + $channel) + $block_width / 2}]
    set left [expr {floor(($centre - $row_width / 2) / 0.054) * 0.054}]
    foreach slot {0 1 2} name [lrange $srams [expr {3 * $group}] [expr {3 * $group + 2}]] {
        # the first SRAM is mirrored so that the first two face each other across the logic between them
        set orient [expr {$slot == 0 ? "MY" : "R0"}]
        set x [expr {$left + $slot * ($sram_width + $macro_gap)}]
        set x [expr {round($x / 0.054) * 0.054}]
        place_macro -macro_name $name -orientation $orient -exact -location [list $x [expr {ceil($core_bottom / 2.16) * 2.16}]]
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        hold_room $inst
    }
}
