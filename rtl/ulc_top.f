rtl/common/ulc_sync.sv
rtl/common/ulc_clkgate.sv
rtl/common/ulc_sram_64x256.sv
rtl/common/ulc_sram_128x64.sv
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
rtl/top/ulc_bm_pipe.sv
rtl/top/ulc_align.sv
rtl/top/ulc_corr.sv
rtl/top/ulc_solve.sv
rtl/top/ulc_comb.sv
rtl/top/ulc_group.sv
rtl/top/ulc_ring_ret.sv
rtl/top/ulc_top.sv
