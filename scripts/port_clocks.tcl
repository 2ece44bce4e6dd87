set corner $::env(PORT_CORNER)
set ulc_mode func
source [file join [file dirname [info script]] flat_design.tcl]

# a deliberate fault, for the check's own test
if {$::env(PORT_INJECT) ne ""} {
    source $::env(PORT_INJECT)
}

# rising-edge registers by clock, macros left out
set clock_of {}
foreach clock {clk ring_clk} {
    foreach cell [all_registers -cells -edge_triggered -rise_clock $clock] {
        if {![get_property $cell is_macro]} { dict set clock_of [get_full_name $cell] $clock }
    }
}

# the scan ports are timed only in shift, and the reset paths ignore clock latency
set skipped {clk ring_clk rst_n ring_rst_n scan_en scan_in* scan_out*}

set out [open $::env(PORT_OUT) w]
puts $out "corner $corner"
puts $out "mode $ulc_mode"

proc write_cells {out instance direction side cells} {
    global clock_of
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name eq ""} continue
        set inside [string match $instance/* $name]
        if {($side eq "partition") != $inside} continue
        set pin {}
        if {[dict exists $clock_of $name]} { set pin [get_pins -of_objects $cell -filter "is_register_clock"] }
        if {[llength $pin] != 1} {
            puts $out "other $instance $direction $side [get_property $cell ref_name] $name"
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        puts $out "register $instance [dict get $clock_of $name] $direction $side $early $late $name"
    }
}

# port registers of each instance and the registers across its pins
foreach index {0 1 2 3} {
    set instance u_pol$index
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set name [get_property $pin name]
        if {1 in [lmap pattern $skipped { string match $pattern $name }]} continue
        lappend [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
    }
    puts $out "pins $instance [llength $inputs] [llength $outputs]"

    write_cells $out $instance input partition [get_fanout -from $inputs -flat -only_cells -endpoints_only]
    write_cells $out $instance input outside [get_fanin -to $inputs -flat -only_cells -startpoints_only]
    write_cells $out $instance output partition [get_fanin -to $outputs -flat -only_cells -startpoints_only]
    write_cells $out $instance output outside [get_fanout -from $outputs -flat -only_cells -endpoints_only]
}
puts $out "end"
close $out

report_clock_latency -digits 1
report_parasitic_annotation
