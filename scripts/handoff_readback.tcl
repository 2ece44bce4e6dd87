set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corners {slow typical fast}

# every warning or error of a step stops the read-back
# the step runs at global level, since with_output_to_variable runs its body in a frame of its own and hides errors
proc quiet {step script} {
    set ::quiet_script $script
    with_output_to_variable text { set ::quiet_status [catch {uplevel #0 $::quiet_script} ::quiet_message] }
    puts -nonewline $text
    if {$::quiet_status} {
        error "$step: $::quiet_message"
    }
    if {[regexp -nocase -line {^.*(not found|warning|error).*$} $text line]} {
        error "$step: $line"
    }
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

# the package's netlist, parasitics and constraints of one mode
quiet "read_verilog" { read_verilog $::env(HANDOFF_NETLIST) }
quiet "link_design" { link_design $::env(HANDOFF_LEVEL) }
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
report_parasitic_annotation
quiet "read_sdc" { read_sdc $::env(HANDOFF_SDC) }
puts "clocks [llength [all_clocks]]"

# worst slack at each corner, for comparison with the sign-off's
foreach corner $corners {
    foreach side {max min} {
        puts "slack $corner $side [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] $side] 4]"
    }
}
