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

# REV bit 0 at the D pin of u_ring.ring_out[0], in rev D's netlist:
#   _17692_  not (selected, byte 2, read frame) or sof, ring reset, a dropped frame or byte 1
#   _17496_ and _17632_  address[0] and address[1]
#   _04854_ to _04857_  address[2] to address[5] low (the flops' QN)
#   _17705_  bit 0 of the outgoing byte with its clear, inverted; _43229_ inverts it onto D
# The D pin moves from _43229_'s output to the new gate, which leaves _43229_ without a load. The AOI22 and OAI22
# serve as NAND2s with their inputs paired, so that one cluster's NAND2s are not all taken.
set rev_anchor {u_ring.ring_out[0]$_SDFF_PP0_}
set rev_gates {
    address_low_n nand2 {A _17496_ B _17632_}
    address_middle nand2 {A _04854_ B _04855_}
    address_top nand2 {A _04856_ B _04857_}
    read_low nor2 {A address_low_n B _17692_}
    address_zero nor2 {A address_middle B address_top}
    read_rev_n aoi22 {A1 read_low A2 address_zero B1 read_low B2 address_zero}
    byte_rev oai22 {A1 _17705_ A2 _17705_ B1 read_rev_n B2 read_rev_n}
}
set rev_moves {
    {u_ring.ring_out[0]$_SDFF_PP0_} D byte_rev
}

# the top layer of the change's wires, and the layers on which a new branch may join a tapped net
set route_top_layer M3
set branch_layers {M2 M3}

source [file join [file dirname [info script]] reve_rewire.tcl]
