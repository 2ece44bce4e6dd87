# each named net's load and its driver's setup and hold slack on a routed database, both corners loaded as in the
# rev E stage: for the run record's comparison of a rev E route with rev D's
source $::env(FLOW_DIR)/scripts/common.tcl
read_views {slow fast}
read_db $::env(NETS_DB)
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $::env(NETS_SPEF) }

set table [open $::env(NETS_OUT) w]
puts $table "net\tload_fF\tsetup_slack_ps\thold_slack_ps"
foreach name $::env(NETS) {
    with_output_to_variable text { report_net -corner slow -digits 4 [get_nets $name] }
    if {![regexp -line {Total capacitance: *([0-9.]+(?:e[-+]?[0-9]+)?)} $text -> load]} { error "nets: no capacitance for $name:\n$text" }
    set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $drivers] != 1} { error "nets: $name has [llength $drivers] drivers" }
    puts $table [format "%s\t%.3f\t%.1f\t%.1f" $name $load [get_property $drivers slack_max] [get_property $drivers slack_min]]
}
close $table
