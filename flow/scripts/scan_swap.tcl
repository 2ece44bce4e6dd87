source $::env(FLOW_DIR)/scripts/common.tcl
load_stage 2_2_pdn slow

# synchronizer flops stay plain
set sync_file [open $out_dir/sync_instances.txt]
set syncs [string trim [read $sync_file]]
close $sync_file

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# every other flop becomes its scan twin, same drive and threshold
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} continue
    set name [$inst getName]
    set plain 0
    foreach sync $syncs {
        if {[string first "$sync/" $name] == 0 || [string first "$sync." $name] == 0} { set plain 1 }
    }
    if {$plain} { incr kept; continue }
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept synchronizer flops kept"
if {$kept == 0} { error "no synchronizer flop found; check the names in sync_instances.txt" }

save_stage 2_3_scan
