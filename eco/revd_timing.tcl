source $::env(FLOW_DIR)/scripts/common.tcl
set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_OUT)
file mkdir $reports
read_views $corner
read_db $::env(TIMING_DB)

# functional mode at the rev B period, one corner a session, as sign-off times it
set ::clock_tree_built 1
read_constraints
read_spef $::env(TIMING_SPEF)
set block [ord::get_db_block]

# registers only: SRAMs have rows of their own, and partitions are timed by their views
proc registers {cells} {
    lsort -unique [lmap cell $cells {
        if {[get_property $cell is_macro] || ![get_property $cell is_sequential]} continue
        get_full_name $cell
    }]
}

# clocks, resets and scan have no port registers
set skipped {clk ring_clk rst_n ring_rst_n scan_en scan_in* scan_out*}
proc interface {pins} {
    lmap pin $pins {
        set name [get_property $pin name]
        if {1 in [lmap pattern $::skipped { string match $pattern $name }]} continue
        set pin
    }
}

set table [open $reports/arrivals_$corner.tsv w]
puts $table "kind\tname\tpin\tarrival_late\tarrival_early"
proc row {kind name pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value {late early} {
        if {![string is double -strict [set $value]] || abs([set $value]) > 1e6} { set $value INF }
    }
    puts $::table [join [list $kind $name [get_full_name $pin] \
        [expr {$late eq "INF" ? $late : [format %.2f $late]}] [expr {$early eq "INF" ? $early : [format %.2f $early]}]] \t]
}

# each SRAM's clock pin
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    row sram [$inst getName] [get_pins [$inst getName]/clk]
}

# the level's port registers, and at the top the registers across each partition's pins
set inputs [interface [all_inputs]]
set outputs [interface [all_outputs]]
set port_registers [registers [concat [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
    [get_fanin -to $outputs -flat -only_cells -startpoints_only]]]
foreach block_inst [get_cells -quiet u_pol*] {
    set block_inputs {}
    set block_outputs {}
    foreach pin [interface [get_pins -of_objects $block_inst]] {
        lappend [expr {[get_property $pin direction] eq "input" ? "block_inputs" : "block_outputs"}] $pin
    }
    lappend port_registers {*}[registers [concat [get_fanin -to $block_inputs -flat -only_cells -startpoints_only] \
        [get_fanout -from $block_outputs -flat -only_cells -endpoints_only]]]
}
set port_registers [lsort -unique $port_registers]
if {![llength $port_registers]} { error "revd: no port register found" }
foreach name $port_registers {
    set pin [get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
    if {[llength $pin] != 1} { error "revd: port register $name has [llength $pin] clock pins" }
    row port $name $pin
}
close $table

set summary [open $reports/summary_$corner.txt w]
puts $summary [format "func %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/setup_$corner.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/hold_$corner.txt
