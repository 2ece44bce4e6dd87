# inputs from tools.mk
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir $out_dir/stages

# libraries, slow corner, LVT first
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) { read_lef $lef }

# DFFHQx4 has no scan twin, scan flops come from the flow and clock gates from the RTL alone
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_THREADS)

# sources from the file list, paths from the repository root
set sources {}
set includes {}
set list_file [open $::env(SYNTH_FILELIST)]
foreach line [split [read $list_file] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend includes {*}[split [string trimright $dir +] +]
    } elseif {[regexp {^-I(.+)$} $line -> dir]} {
        lappend includes $dir
    } else {
        lappend sources $line
    }
}
close $list_file
set rtl_options {}
foreach dir $includes { lappend rtl_options -include $dir }
# a hardened block stays an instance, read as its timing view where the sources lack its module
foreach box $::env(SYNTH_BLACKBOXES) {
    foreach source $sources {
        set file [open $source]
        set declared [regexp "module\\s+$box\\M" [read $file]]
        close $file
        if {$declared} { lappend rtl_options -blackbox $box; break }
    }
}
read_rtl -top $top {*}$rtl_options {*}$sources

# registers stay as written for sign-off's register checks and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# synchronizers stay a module of their own, so the scan step can leave their flops plain
set_keep_hierarchy ulc_sync

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/checks_end.txt
report_checks -path_count 5 > $out_dir/checks.txt
write_netlist $out_dir/netlist.v
