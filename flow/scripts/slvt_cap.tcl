# SLVT cells with the most setup slack go back to LVT until the share is under the cap
set block [ord::get_db_block]
set db [ord::get_db]
set logic {}
set slvt {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    lappend logic $inst
    if {[string match *_ASAP7_75t_SL $master]} { lappend slvt $inst }
}
set allowed [expr {int($slvt_cap * [llength $logic])}]
set excess [expr {[llength $slvt] - $allowed}]
puts "slvt: [llength $slvt] of [llength $logic] cells, $allowed allowed"

if {$excess > 0} {
    set ranked {}
    foreach inst $slvt {
        set slack 1e30
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $slack $inst]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry slack inst
        if {$swapped >= $excess || $slack < $slvt_swap_slack} break
        set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
    }
    puts "slvt: $swapped cells back to LVT"
    estimate_parasitics -placement
    if {$swapped < $excess} {
        puts "slvt: share over the cap, [expr {$excess - $swapped}] cells have too little slack to change"
    }
}
