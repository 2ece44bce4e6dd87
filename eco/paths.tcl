source $::env(FLOW_DIR)/scripts/common.tcl
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set reports $::env(PATHS_OUT)
file mkdir $reports
read_views $corner
read_db $::env(PATHS_DB)

# one mode and one corner a session, as sign-off times them
set ::ulc_mode $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(PATHS_SPEF)

set tag ${mode}_$corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_$tag.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold_$tag.txt

# slack of every timed endpoint, for the bands and the comparison of extractions
set ends [open $reports/ends_$tag.tsv w]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set inputs [get_pins -of_objects [all_registers] -filter "direction == input"]
if {[llength $macros]} { lappend inputs {*}[get_pins -of_objects [get_cells $macros] -filter "direction == input"] }
foreach pin $inputs {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" && $hold eq "INF"} continue
    puts $ends "[get_full_name $pin]\t$setup\t$hold"
}
foreach port [all_outputs] {
    puts $ends "[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}
close $ends

set summary [open $reports/summary_$tag.txt w]
puts $summary [format "%s %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary
