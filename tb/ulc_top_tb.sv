module ulc_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic [63:0] fe_data [4];
  logic        fe_valid [4];
  logic        fe_ready [4];
  logic        fe_first [4];
  logic [5:0]  fe_sb [4];
  logic [3:0]  fe_sym [4];
  logic [31:0] fh_data [2];
  logic        fh_valid [2];
  logic        fh_ready [2];
  logic [5:0]  fh_sb [2];
  logic [3:0]  fh_sym [2];
  logic [7:0]  ring_in;
  logic        ring_in_sof;
  logic [7:0]  ring_out;
  logic        ring_out_sof;
  logic [19:0] scan_out;

  ulc_top dut (
    .fe0_data    (fe_data[0]),
    .fe0_valid   (fe_valid[0]),
    .fe0_ready   (fe_ready[0]),
    .fe0_first   (fe_first[0]),
    .fe0_sb      (fe_sb[0]),
    .fe0_sym     (fe_sym[0]),
    .fe1_data    (fe_data[1]),
    .fe1_valid   (fe_valid[1]),
    .fe1_ready   (fe_ready[1]),
    .fe1_first   (fe_first[1]),
    .fe1_sb      (fe_sb[1]),
    .fe1_sym     (fe_sym[1]),
    .fe2_data    (fe_data[2]),
    .fe2_valid   (fe_valid[2]),
    .fe2_ready   (fe_ready[2]),
    .fe2_first   (fe_first[2]),
    .fe2_sb      (fe_sb[2]),
    .fe2_sym     (fe_sym[2]),
    .fe3_data    (fe_data[3]),
    .fe3_valid   (fe_valid[3]),
    .fe3_ready   (fe_ready[3]),
    .fe3_first   (fe_first[3]),
    .fe3_sb      (fe_sb[3]),
    .fe3_sym     (fe_sym[3]),
    .fh0_data    (fh_data[0]),
    .fh0_valid   (fh_valid[0]),
    .fh0_ready   (fh_ready[0]),
    .fh0_sb      (fh_sb[0]),
    .fh0_sym     (fh_sym[0]),
    .fh1_data    (fh_data[1]),
    .fh1_valid   (fh_valid[1]),
    .fh1_ready   (fh_ready[1]),
    .fh1_sb      (fh_sb[1]),
    .fh1_sym     (fh_sym[1]),
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_in_sof (ring_in_sof),
    .ring_out    (ring_out),
    .ring_out_sof(ring_out_sof),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  ulc_tb_core u_core (
    .top_level   (1'b1),
    .clk         (clk),
    .ring_clk    (ring_clk),
    .rst_n       (rst_n),
    .ring_rst_n  (ring_rst_n),
    .fe_data     (fe_data),
    .fe_valid    (fe_valid),
    .fe_ready    (fe_ready),
    .fe_first    (fe_first),
    .fe_sb       (fe_sb),
    .fe_sym      (fe_sym),
    .out_data    (fh_data),
    .out_valid   (fh_valid),
    .out_ready   (fh_ready),
    .out_sb      (fh_sb),
    .out_sym     (fh_sym),
    .ring_in     (ring_in),
    .ring_in_sof (ring_in_sof),
    .ring_out    (ring_out),
    .ring_out_sof(ring_out_sof)
  );

endmodule
