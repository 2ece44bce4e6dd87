module ulc_pol_tb;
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
  logic [31:0] bm_data [2];
  logic        bm_valid [2];
  logic        bm_ready [2];
  logic [5:0]  bm_sb [2];
  logic [3:0]  bm_sym [2];
  logic [7:0]  ring_in;
  logic        ring_in_sof;
  logic [7:0]  ring_out;
  logic        ring_out_sof;
  logic [3:0]  scan_out;

  ulc_pol dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fe_data     (fe_data[0]),
    .fe_valid    (fe_valid[0]),
    .fe_ready    (fe_ready[0]),
    .fe_first    (fe_first[0]),
    .fe_sb       (fe_sb[0]),
    .fe_sym      (fe_sym[0]),
    .bm_data     (bm_data[0]),
    .bm_valid    (bm_valid[0]),
    .bm_ready    (bm_ready[0]),
    .bm_sb       (bm_sb[0]),
    .bm_sym      (bm_sym[0]),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_in_sof (ring_in_sof),
    .ring_out    (ring_out),
    .ring_out_sof(ring_out_sof),
    .scan_en     (1'b0),
    .scan_in     (4'h0),
    .scan_out    (scan_out)
  );

  // unused streams and group
  for (genvar s = 1; s < 4; s++) begin : idle_stream
    assign fe_ready[s] = 1'b0;
  end
  assign bm_data[1] = 32'h0;
  assign bm_valid[1] = 1'b0;
  assign bm_sb[1] = 6'h0;
  assign bm_sym[1] = 4'h0;

  ulc_tb_core u_core (
    .top_level   (1'b0),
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
    .out_data    (bm_data),
    .out_valid   (bm_valid),
    .out_ready   (bm_ready),
    .out_sb      (bm_sb),
    .out_sym     (bm_sym),
    .ring_in     (ring_in),
    .ring_in_sof (ring_in_sof),
    .ring_out    (ring_out),
    .ring_out_sof(ring_out_sof)
  );

endmodule
