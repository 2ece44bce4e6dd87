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

proc worst {delay args} {
    set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] 0]
    if {$path eq ""} { return [list INF -] }
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

# per SRAM: clock arrival late and early, the worst paths into and out of it, and the gating checks of its
# clock gate where it has one
set table [open $reports/srams_$corner.tsv w]
puts $table "sram\tarrival_late\tarrival_early\tin_setup\tin_hold\tout_setup\tout_hold\tgate\tgate_setup\tgate_hold\tworst_in\tworst_out"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    set name [$inst getName]
    set clock [get_pins $name/clk]
    set inputs [get_pins $name/* -filter "direction == input && name != clk"]
    set outputs [get_pins $name/* -filter "direction == output"]
    lassign [worst max -to $inputs] in_setup worst_in
    lassign [worst min -to $inputs] in_hold
    lassign [worst max -through $outputs] out_setup worst_out
    lassign [worst min -through $outputs] out_hold
    set gate -
    set gate_setup -
    set gate_hold -
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
        if {![$iterm isOutputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
        set gate [[$iterm getInst] getName]
        set gate_setup [lindex [worst max -to [get_pins $gate/ENA]] 0]
        set gate_hold [lindex [worst min -to [get_pins $gate/ENA]] 0]
    }
    puts $table [join [list $name [format %.1f [get_property $clock arrival_max_rise]] \
        [format %.1f [get_property $clock arrival_min_rise]] $in_setup $in_hold $out_setup $out_hold \
        $gate $gate_setup $gate_hold $worst_in $worst_out] \t]
}
close $table

# the worst paths of each SRAM in full
set paths [open $reports/paths_$corner.txt w]
close $paths
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
    set name [$inst getName]
    set inputs [get_pins $name/* -filter "direction == input && name != clk"]
    set outputs [get_pins $name/* -filter "direction == output"]
    foreach delay {max min} {
        report_checks -path_delay $delay -to $inputs -fields {slew cap fanout} -digits 1 >> $reports/paths_$corner.txt
        report_checks -path_delay $delay -through $outputs -fields {slew cap fanout} -digits 1 >> $reports/paths_$corner.txt
    }
}

set summary [open $reports/summary_$corner.txt w]
puts $summary [format "func %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $summary
