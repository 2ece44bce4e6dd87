rtl/common/ulc_sync.sv
rtl/common/ulc_clkgate.sv
rtl/common/ulc_sram_64x256.sv
rtl/common/ulc_cmul.sv
rtl/common/ulc_recip.sv
rtl/common/ulc_ring_node.sv
rtl/pol/ulc_pol_pkg.sv
rtl/pol/ulc_pol_in.sv
rtl/pol/ulc_pol_seq.sv
rtl/pol/ulc_pol_state.sv
rtl/pol/ulc_pol_track.sv
rtl/pol/ulc_pol_beam.sv
rtl/pol/ulc_pol.sv
