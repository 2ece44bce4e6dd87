# two state SRAMs on the west and east edges, pin faces towards the centre
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set srams [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    $inst getName
}]]
if {[llength $srams] != 2} { error "expected two $macro_master, found [llength $srams]" }

set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
# the SRAM pins lose router access off the M4 track grid, so y is a multiple of 2.16 um,
# the least common multiple of the 0.27 um row and the 0.048 um M4 pitch
set sram_y [expr {round(($core_low + $core_high - $sram_height) / 2 / 2.16) * 2.16}]

# the west SRAM is mirrored so that its pin edge faces east
place_macro -macro_name [lindex $srams 0] -orientation MY -exact \
    -location [list [expr {[$core xMin] / double($dbu)}] $sram_y]
set east_x [expr {floor(([$core xMax] / double($dbu) - $sram_width) / 0.054) * 0.054}]
place_macro -macro_name [lindex $srams 1] -orientation R0 -exact -location [list $east_x $sram_y]

foreach name $srams {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    hold_room $inst
}
