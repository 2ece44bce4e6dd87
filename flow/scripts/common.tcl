set level $::env(LEVEL)
set out_dir $::env(LEVEL_OUT)
set platform $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/config/$level.tcl
set_thread_count $::env(NUM_THREADS)

proc library_files {corner} {
    set lib_dir $::platform/lib/NLDM
    set code [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    }
    foreach macro $::env(MACRO_NAMES) { lappend files $lib_dir/$macro.lib }
    foreach block $::env(BLOCK_LIBS) { lappend files [string map [list CORNER $corner] $block] }
    return $files
}

proc read_views {corners} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} { read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    foreach macro $::env(MACRO_NAMES) { read_lef $::platform/lef/$macro.lef }
    foreach block $::env(BLOCK_LEFS) { read_lef $block }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [library_files $corner] { read_liberty -corner $corner $file }
        }
    } else {
        foreach file [library_files [lindex $corners 0]] { read_liberty $file }
    }
}

# the constraints must match: a query that finds nothing stops the stage
proc read_constraints {} {
    set ::ulc_mode func
    with_output_to_variable text { read_sdc $::env(SDC_FILE) }
    puts -nonewline $text
    set unmatched [regexp -all -inline -line {^.*not found.*$} $text]
    if {[llength $unmatched]} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

proc load_stage {name corners} {
    read_views $corners
    read_db $::out_dir/$name.odb
}

proc save_stage {name} {
    write_db $::out_dir/$name.odb
    write_def $::out_dir/$name.def
}

proc set_layer_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# thin placement along an SRAM's pin face leaves room for the hold buffers of its inputs
proc hold_room {inst} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    set halo [expr {round($::macro_halo * $dbu)}]
    set depth [expr {round($::hold_room * $dbu)}]
    if {[$inst getOrient] in {MY R180}} {
        set x1 [expr {[$box xMax] + $halo}]
        set x2 [expr {$x1 + $depth}]
    } else {
        set x2 [expr {[$box xMin] - $halo}]
        set x1 [expr {$x2 - $depth}]
    }
    set room [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $room setMaxDensity [expr {100 * $::hold_room_density}]
}

# every supply pin on its net, and each supply net a clean grid
proc check_supplies {} {
    foreach net {VDD VSS} { check_power_grid -net $net }
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins left open, such as [lrange $open 0 4]" }
}
