# 60 ps more on the wire from the top's clock tree into the root buffer of u_pol0
set extra 60.0
set drivers {}
foreach pin [get_fanin -to [get_pins u_pol0/clk] -pin_levels 1] {
    if {[get_property $pin direction] eq "output"} { lappend drivers $pin }
}
if {[llength $drivers] != 1} { error "skewed.tcl: u_pol0/clk has [llength $drivers] drivers" }
set driver [lindex $drivers 0]

# the assigned delay replaces the calculated one, so every wire delay is read before the first is set
set delays {}
foreach load [get_pins -of_objects [get_nets u_pol0/clk]] {
    if {[get_property $load direction] ne "input"} continue
    foreach delay {min max} {
        foreach edge {rise fall} {
            set wire [expr {[get_property $load arrival_${delay}_$edge] - [get_property $driver arrival_${delay}_$edge]}]
            lappend delays $load $delay $edge $wire
        }
    }
}
if {![llength $delays]} { error "skewed.tcl: no load on u_pol0/clk" }

foreach {load delay edge wire} $delays {
    set_assigned_delay -net -$delay -$edge -from $driver -to $load [expr {$wire + $extra}]
}
report_edges -from $driver
