set corner $::env(FLAT_CORNER)
set ulc_mode $::env(FLAT_MODE)
source [file join [file dirname [info script]] flat_design.tcl]

# figures, in the libraries' time unit (ps)
set out [open $::env(FLAT_OUT) w]
puts $out "corner $corner"
puts $out "mode $ulc_mode"
foreach {check delay} {setup max hold min} {
    with_output_to_variable slack { report_worst_slack -$delay -digits 3 }
    with_output_to_variable total { report_tns -$delay -digits 3 }
    puts $out "${check}_slack [lindex $slack end]"
    puts $out "${check}_tns [lindex $total end]"
}
close $out

report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_parasitic_annotation -report_unannotated
