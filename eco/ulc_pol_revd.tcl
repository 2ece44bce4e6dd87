# the flow's fillers and the kit's decaps, of the three thresholds
set filler_masters {}
set decap_masters {}
foreach flavour {L R SL} {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    foreach size {x10 x6 x4 x2 x1} { lappend decap_masters DECAP${size}_ASAP7_75t_$flavour }
}

# a cluster: twelve LVT spares and the tie cell of their inputs
set cluster_cells {
    inv INVx2_ASAP7_75t_L 2
    nand2 NAND2x2_ASAP7_75t_L 2
    nor2 NOR2x2_ASAP7_75t_L 2
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2 XOR2x2_ASAP7_75t_L 1
    buf BUFx2_ASAP7_75t_L 1
    flop SDFHx2_ASAP7_75t_L 2
}
set tie_cell TIELOx1_ASAP7_75t_L
set tie_pin L

# lattice over the whole core
set lattice_region core
set lattice_pitch 25
set lattice_end_gap 1.0

# nets within these slacks of a limit at a load (ps, the worse of SS and FF) keep their wires; a net that made way
# and ends within them, more than the last figure down, has lost timing
set setup_guard 60
set hold_guard 25
set timing_loss_limit 0.5

# route rounds, and the decaps cleared around a spare that must give way
set route_rounds 12
set relocation_room 8.0

source [file join [file dirname [info script]] revd_spares.tcl]
