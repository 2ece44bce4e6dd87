set level $::env(HANDOFF_LEVEL)

# each corner's view alone, with every message of the reader taken as a fault
# with_output_to_variable runs its body in a frame of its own and hides errors, so the body only records them
foreach corner {slow typical fast} {
    set ::liberty_file $::env(HANDOFF_LIB_$corner)
    with_output_to_variable text { set ::read_status [catch {read_liberty $::liberty_file} ::read_message] }
    puts -nonewline $text
    if {$::read_status} {
        error "$::liberty_file: $::read_message"
    }
    if {[regexp -nocase -line {^.*(warning|error).*$} $text line]} {
        error "$::liberty_file: $line"
    }

    set library [file rootname [file tail $::liberty_file]]
    set cells [get_lib_cells -quiet $library/*]
    puts "liberty $corner $library cells [llength $cells] [get_name [lindex $cells 0]]"
    foreach port [get_lib_pins -quiet $library/$level/*] {
        puts "liberty_pin $corner [get_name $port] [get_property $port direction]"
    }
}
