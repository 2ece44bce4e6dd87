set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners {slow typical fast}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}

# libraries of every corner
define_corners {*}$corners
foreach corner $corners {
    set code [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    }
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# routed layout and the sign-off's parasitics
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
report_parasitic_annotation

# the mode's constraints against the built tree
# with three corners in one session, the port delays take the register nearest the mean clock arrival at all of them
foreach {name value} $::env(HANDOFF_VARS) {
    set ::$name $value
}
set ::clock_tree_built 1

# a name that matches nothing stops the session, as in the flow; the strict reading is the read-back's
# with_output_to_variable runs its body in a frame of its own and hides errors, so the body only records them
foreach sdc $::env(HANDOFF_SDC) {
    set ::quiet_script [list read_sdc $sdc]
    with_output_to_variable text { set ::quiet_status [catch {uplevel #0 $::quiet_script} ::quiet_message] }
    puts -nonewline $text
    if {$::quiet_status} {
        error "$sdc: $::quiet_message"
    }
    if {[regexp -line {^.*(not found|\[ERROR|Error).*$} $text line]} {
        error "$sdc: $line"
    }
}
write_sdc -digits 6 $::env(HANDOFF_OUT)
