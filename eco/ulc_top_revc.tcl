set sram_count 6

# the kit's clock gates of at least four times the drive, tried against the buffer's arrival
set gate_masters {}
foreach size {x4 x4DC x5 x5p33DC x6p67DC x8DC} {
    foreach flavour {L SL} { lappend gate_masters ICG${size}_ASAP7_75t_$flavour }
}
lappend gate_masters ICGx8DC_ASAP7_75t_R
set shortlist_length 4
set tie_cell TIELOx1_ASAP7_75t_R

# an enable buffer above half of Liberty's 320 ps slew limit at SS, on the placement's estimate
set enable_slew_limit 160
set enable_buffer BUFx4f_ASAP7_75t_R

# 1% of rev B's 39,834 routed standard cells
set cell_budget 398

source [file join [file dirname [info script]] revc_gates.tcl]
