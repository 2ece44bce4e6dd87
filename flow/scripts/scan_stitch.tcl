# scan chains by location, per clock, after the first placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
        set driver "NULL"
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $edge [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach clock [dict keys $flops] {
    if {![dict exists $scan_chains $clock]} { error "scan: flops on clock '$clock', which has no chains" }
}

set port $scan_first_port
foreach {clock count} $scan_chains {
    if {![dict exists $flops $clock]} { error "scan: no flops on $clock" }
    set members [dict get $flops $clock]

    # one vertical stripe a chain, equal counts, then rows of two microns walked in turn
    set members [lsort -real -index 2 $members]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set stripe [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set rows {}
        foreach flop $stripe { dict lappend rows [expr {int([lindex $flop 3] / 2.0)}] $flop }
        set order {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -real -index 2 [dict get $rows $row]]
            if {$turn} { set line [lreverse $line] }
            lappend order {*}$line
            set turn [expr {!$turn}]
        }
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan: no ports for chain $port" }

        # the chain ends next to its scan output, whose path is timed in functional mode too
        lassign [$scan_out getFirstPinLocation] found pin_x pin_y
        set pin_x [expr {$pin_x / double($dbu)}]
        set pin_y [expr {$pin_y / double($dbu)}]
        lassign [lindex $order 0] - - first_x first_y
        lassign [lindex $order end] - - last_x last_y
        if {hypot($first_x - $pin_x, $first_y - $pin_y) < hypot($last_x - $pin_x, $last_y - $pin_y)} {
            set order [lreverse $order]
        }

        # falling-edge flops lead, so no lockup is needed
        set order [concat [lsearch -all -inline -index 1 $order L] [lsearch -all -inline -index 1 $order H]]
        set previous [$scan_in getNet]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # the chain's last flop takes over the scan output from the tie cell that held it
        set held [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$held ne "NULL" && [llength [$held getBTerms]] == 0} {
            foreach iterm [$held getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[llength [lmap i [$driver getITerms] { expr {[$i getNet] ne "NULL" && [[$i getMTerm] getSigType] eq "SIGNAL" ? $i : [continue]} }]] == 0} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $held
        }
        puts "scan: chain $port on $clock, [llength $order] flops"
        incr port
    }
}
