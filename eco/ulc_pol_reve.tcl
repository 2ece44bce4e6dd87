# the flow's fillers, of the three thresholds
set filler_masters {}
foreach flavour {L R SL} { lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# spare kinds by master, and the pins of each
set spare_kinds {
    inv INVx2_ASAP7_75t_L
    nand2 NAND2x2_ASAP7_75t_L
    nor2 NOR2x2_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
}

# REV bit 0 at the D side of u_ring.ring_out[0], in rev D's netlist:
#   _23323_  not (selected, byte 2, read frame), sof excluded
#   _23327_  no sof, and not (selected, byte 1)
#   _22103_  address[5:2] zero
#   _03965_ and _03964_  address[1] and address[0] low (the flops' QN)
#   _23339_  bit 0 of the outgoing byte, low active; _41024_ (NOR2) clears it on ring reset or a dropped frame
# The term enters at the NOR2's second input, so the clear holds it too.
set rev_anchor _41024_
set rev_gates {
    address_low nor2 {A _03965_ B _03964_}
    address_n nand2 {A address_low B _22103_}
    read_rev nor2 {A _23323_ B address_n}
    byte_high inv {A _23339_}
    byte_rev_n aoi22 {A1 read_rev A2 _23327_ B1 byte_high B2 byte_high}
}
set rev_moves {
    _41024_ B byte_rev_n
}

# the top layer of the change's wires, and the layers on which a new branch may join a tapped net
set route_top_layer M3
set branch_layers {M2 M3}

source [file join [file dirname [info script]] reve_rewire.tcl]
