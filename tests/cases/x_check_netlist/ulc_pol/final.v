module ulc_pol (bm_ready,
    bm_valid,
    clk,
    fe_first,
    fe_ready,
    fe_valid,
    ring_clk,
    ring_in_sof,
    ring_out_sof,
    ring_rst_n,
    rst_n,
    scan_en,
    bm_data,
    bm_sb,
    bm_sym,
    fe_data,
    fe_sb,
    fe_sym,
    ring_in,
    ring_out,
    scan_in,
    scan_out);
 input bm_ready;
 output bm_valid;
 input clk;
 input fe_first;
 output fe_ready;
 input fe_valid;
 input ring_clk;
 input ring_in_sof;
 output ring_out_sof;
 input ring_rst_n;
 input rst_n;
 input scan_en;
 output [31:0] bm_data;
 output [5:0] bm_sb;
 output [3:0] bm_sym;
 input [63:0] fe_data;
 input [5:0] fe_sb;
 input [3:0] fe_sym;
 input [7:0] ring_in;
 output [7:0] ring_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire one;
 wire zero;
 wire core_rst_n;
 wire gated_clk;
 wire ready_n;
 wire valid_d;
 wire valid_n;
 wire sof_d;
 wire sof_n;

 TIEHIx1_ASAP7_75t_L u_tie_high (.H(one));
 TIELOx1_ASAP7_75t_L u_tie_low (.L(zero));
 BUFx2_ASAP7_75t_R input1 (.A(rst_n),
    .Y(core_rst_n));
 ICGx1_ASAP7_75t_R \u_beam.u_gate  (.CLK(clk),
    .ENA(one),
    .GCLK(gated_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \u_in.ready$_DFF_P_  (.CLK(clk),
    .D(core_rst_n),
    .QN(ready_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 AND2x2_ASAP7_75t_SL \u_beam.valid_reset  (.A(core_rst_n),
    .B(valid_n),
    .Y(valid_d));
 SDFHx1_ASAP7_75t_SL \u_beam.valid$_SDFF_PP0_  (.CLK(gated_clk),
    .D(valid_d),
    .QN(valid_n),
    .SE(scan_en),
    .SI(ready_n));
 AND2x2_ASAP7_75t_L \u_ring.sof_reset  (.A(ring_rst_n),
    .B(ring_in_sof),
    .Y(sof_d));
 SDFHx1_ASAP7_75t_L \u_ring.ring_out_sof$_SDFF_PP0_  (.CLK(ring_clk),
    .D(sof_d),
    .QN(sof_n),
    .SE(scan_en),
    .SI(scan_in[3]));
 INVx1_ASAP7_75t_R output1 (.A(ready_n),
    .Y(fe_ready));
 INVx1_ASAP7_75t_SL output2 (.A(valid_n),
    .Y(bm_valid));
 INVx1_ASAP7_75t_L output3 (.A(sof_n),
    .Y(ring_out_sof));
 BUFx2_ASAP7_75t_R output4 (.A(valid_n),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output5 (.A(zero),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output6 (.A(zero),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L output7 (.A(zero),
    .Y(scan_out[3]));
endmodule
