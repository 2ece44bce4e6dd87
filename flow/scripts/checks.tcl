set reports $out_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macros inside the core, on the grid, apart
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] is not placed inside the die"
    }
    if {[$box xMin] % round(0.054 * $dbu) || [$box yMin] % round(0.27 * $dbu)} {
        error "macro [$inst getName] is off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# supplies of the cells that repair added
global_connect
check_supplies

# every endpoint and input constrained
with_output_to_variable setup_text { check_setup -verbose }
set report [open $reports/check_setup.txt w]
puts $report $setup_text
close $report
if {[string trim $setup_text] ne ""} { error "check_setup is not clean:\n$setup_text" }

# slack at the repair period and at the sign-off period
proc timing_summary {label} {
    set file [open $::reports/timing_$label.txt w]
    foreach corner {slow fast} {
        foreach {check side} {setup max hold min} {
            set wns [worst_slack -corner $corner -$side]
            set tns [total_negative_slack -corner $corner -$side]
            puts $file [format "%s %s %s wns %.1f tns %.1f" $label $corner $check $wns $tns]
        }
    }
    close $file
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -format end > $::reports/setup_end_$label.txt
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 5 -fields {fanout cap slew} > $::reports/setup_paths_$label.txt

    # worst register paths with their depth in cells
    set file [open $::reports/worst_paths_$label.txt w]
    puts $file "slack_ps depth startpoint endpoint"
    foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
        set start [[[$path_end path] start_path] pin]
        set pins [lreverse [[$path_end path] pins]]
        set data [lrange $pins [lsearch -exact $pins $start] end]
        set cells [lsort -unique [lmap pin $data { get_full_name [$pin instance] }]]
        puts $file [format "%.1f %d %s %s" [expr {[$path_end slack] * 1e12}] [expr {[llength $cells] - 2}] \
            [get_full_name $start] [get_full_name [$path_end pin]]]
    }
    close $file
}
timing_summary $repair_period
set ::env(ULC_CLK_PERIOD) $signoff_period
read_constraints
estimate_parasitics -placement
timing_summary $signoff_period

# cells, threshold flavours and utilization
set counts {L 0 R 0 SL 0}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}]; continue }
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour
    dict incr counts $flavour
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set report [open $reports/cells.txt w]
puts $report "cells $cells"
foreach {flavour count} $counts { puts $report "cells_$flavour $count [format %.1f [expr {100.0 * $count / $cells}]]%" }
puts $report "cell_area [format %.1f $cell_area]"
puts $report "macro_area [format %.1f $macro_area]"
puts $report "utilization [format %.3f [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]"
close $report
