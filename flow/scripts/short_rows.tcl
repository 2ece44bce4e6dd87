# rows too short for the stock tap command get a tap at each end
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tap [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} { lappend tapped [lindex [$inst getLocation] 1] [$inst getBBox] }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box xMax] - [$box xMin]) >= $short_row * $dbu} continue
    set covered 0
    foreach {y taken} $tapped {
        if {$y == [$box yMin] && [$taken xMin] >= [$box xMin] && [$taken xMax] <= [$box xMax]} { set covered 1 }
    }
    if {$covered} continue
    set width [$tap getWidth]
    foreach x [list [$box xMin] [expr {[$box xMax] - $width}]] {
        set inst [odb::dbInst_create $block $tap SHORT_ROW_TAP_$added]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        incr added
        if {[$box xMax] - [$box xMin] < 2 * $width} break
    }
}
puts "short rows: $added taps added"
