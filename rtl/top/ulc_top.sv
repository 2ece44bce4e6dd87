module ulc_top (
  input  logic [63:0] fe0_data,
  input  logic        fe0_valid,
  output logic        fe0_ready,
  input  logic        fe0_first,
  input  logic [5:0]  fe0_sb,
  input  logic [3:0]  fe0_sym,
  input  logic [63:0] fe1_data,
  input  logic        fe1_valid,
  output logic        fe1_ready,
  input  logic        fe1_first,
  input  logic [5:0]  fe1_sb,
  input  logic [3:0]  fe1_sym,
  input  logic [63:0] fe2_data,
  input  logic        fe2_valid,
  output logic        fe2_ready,
  input  logic        fe2_first,
  input  logic [5:0]  fe2_sb,
  input  logic [3:0]  fe2_sym,
  input  logic [63:0] fe3_data,
  input  logic        fe3_valid,
  output logic        fe3_ready,
  input  logic        fe3_first,
  input  logic [5:0]  fe3_sb,
  input  logic [3:0]  fe3_sym,
  output logic [31:0] fh0_data,
  output logic        fh0_valid,
  input  logic        fh0_ready,
  output logic [5:0]  fh0_sb,
  output logic [3:0]  fh0_sym,
  output logic [31:0] fh1_data,
  output logic        fh1_valid,
  input  logic        fh1_ready,
  output logic [5:0]  fh1_sb,
  output logic [3:0]  fh1_sym,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_sof,
  output logic [7:0]  ring_out,
  output logic        ring_out_sof,
  input  logic        scan_en,
  // scan_in[19:16] reach the top's own chains, which the layout inserts
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // core reset: the first synchronized cycle clears the port readies and valids, the rest follows a cycle later
  logic reset_first_n;
  logic core_reset_n;

  ulc_sync u_reset_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (reset_first_n)
  );

  always_ff @(posedge clk) begin
    core_reset_n <= reset_first_n;
  end

  // control ring: top node, partitions 3 to 0, return register
  logic [7:0]  ring_byte [6];
  logic [5:0]  ring_sof;
  logic [15:0] rho;
  logic        rho_valid;
  logic [1:0]  group_ready;
  logic [15:0] drops [2];
  logic        ready_all;

  assign ready_all = group_ready == 2'b11;

  ulc_ring_node #(
    .ID       (16'h0C00),
    .HOLDOFF  (8),
    .NCFG     (1),
    .CFG_RESET(16'd3277),
    .CFG_MIN  (16'd128),
    .CFG_MAX  (16'd32767),
    .NSTAT    (3)
  ) u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_in_sof (ring_in_sof),
    .ring_out    (ring_byte[0]),
    .ring_out_sof(ring_sof[0]),
    .clk         (clk),
    .core_rst_n  (core_reset_n),
    .cfg         (rho),
    .cfg_valid   (rho_valid),
    .stat        ({15'h0, ready_all, drops[1], drops[0]})
  );

  // beams of the partitions
  logic [31:0] bm_data [4];
  logic [5:0]  bm_sb [4];
  logic [3:0]  bm_sym [4];
  logic [3:0]  bm_valid;
  logic [3:0]  bm_ready;

  ulc_pol u_pol0 (
    .fe_data     (fe0_data),
    .fe_valid    (fe0_valid),
    .fe_ready    (fe0_ready),
    .fe_first    (fe0_first),
    .fe_sb       (fe0_sb),
    .fe_sym      (fe0_sym),
    .bm_data     (bm_data[0]),
    .bm_valid    (bm_valid[0]),
    .bm_ready    (bm_ready[0]),
    .bm_sb       (bm_sb[0]),
    .bm_sym      (bm_sym[0]),
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .ring_in     (ring_byte[3]),
    .ring_in_sof (ring_sof[3]),
    .ring_out    (ring_byte[4]),
    .ring_out_sof(ring_sof[4])
  );

  ulc_pol u_pol1 (
    .fe_data     (fe1_data),
    .fe_valid    (fe1_valid),
    .fe_ready    (fe1_ready),
    .fe_first    (fe1_first),
    .fe_sb       (fe1_sb),
    .fe_sym      (fe1_sym),
    .bm_data     (bm_data[1]),
    .bm_valid    (bm_valid[1]),
    .bm_ready    (bm_ready[1]),
    .bm_sb       (bm_sb[1]),
    .bm_sym      (bm_sym[1]),
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .ring_in     (ring_byte[2]),
    .ring_in_sof (ring_sof[2]),
    .ring_out    (ring_byte[3]),
    .ring_out_sof(ring_sof[3])
  );

  ulc_pol u_pol2 (
    .fe_data     (fe2_data),
    .fe_valid    (fe2_valid),
    .fe_ready    (fe2_ready),
    .fe_first    (fe2_first),
    .fe_sb       (fe2_sb),
    .fe_sym      (fe2_sym),
    .bm_data     (bm_data[2]),
    .bm_valid    (bm_valid[2]),
    .bm_ready    (bm_ready[2]),
    .bm_sb       (bm_sb[2]),
    .bm_sym      (bm_sym[2]),
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .ring_in     (ring_byte[1]),
    .ring_in_sof (ring_sof[1]),
    .ring_out    (ring_byte[2]),
    .ring_out_sof(ring_sof[2])
  );

  ulc_pol u_pol3 (
    .fe_data     (fe3_data),
    .fe_valid    (fe3_valid),
    .fe_ready    (fe3_ready),
    .fe_first    (fe3_first),
    .fe_sb       (fe3_sb),
    .fe_sym      (fe3_sym),
    .bm_data     (bm_data[3]),
    .bm_valid    (bm_valid[3]),
    .bm_ready    (bm_ready[3]),
    .bm_sb       (bm_sb[3]),
    .bm_sym      (bm_sym[3]),
    .clk         (clk),
    .rst_n       (rst_n),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .ring_in     (ring_byte[0]),
    .ring_in_sof (ring_sof[0]),
    .ring_out    (ring_byte[1]),
    .ring_out_sof(ring_sof[1])
  );

  ulc_ring_ret u_ring_ret (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_byte[4]),
    .ring_in_sof (ring_sof[4]),
    .ring_out    (ring_byte[5]),
    .ring_out_sof(ring_sof[5])
  );

  assign ring_out = ring_byte[5];
  assign ring_out_sof = ring_sof[5];

  // the top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'h0;

  // beam buses along the band
  logic [41:0] beam [4];
  logic [3:0]  beam_valid;
  logic [3:0]  beam_ready;

  ulc_bm_pipe u_bm_pipe0 (
    .clk      (clk),
    .rst_n    (reset_first_n),
    .enable   (ready_all),
    .in_data  ({bm_sym[0], bm_sb[0], bm_data[0]}),
    .in_valid (bm_valid[0]),
    .in_ready (bm_ready[0]),
    .out_data (beam[0]),
    .out_valid(beam_valid[0]),
    .out_ready(beam_ready[0])
  );

  ulc_bm_pipe u_bm_pipe1 (
    .clk      (clk),
    .rst_n    (reset_first_n),
    .enable   (ready_all),
    .in_data  ({bm_sym[1], bm_sb[1], bm_data[1]}),
    .in_valid (bm_valid[1]),
    .in_ready (bm_ready[1]),
    .out_data (beam[1]),
    .out_valid(beam_valid[1]),
    .out_ready(beam_ready[1])
  );

  ulc_bm_pipe u_bm_pipe2 (
    .clk      (clk),
    .rst_n    (reset_first_n),
    .enable   (ready_all),
    .in_data  ({bm_sym[2], bm_sb[2], bm_data[2]}),
    .in_valid (bm_valid[2]),
    .in_ready (bm_ready[2]),
    .out_data (beam[2]),
    .out_valid(beam_valid[2]),
    .out_ready(beam_ready[2])
  );

  ulc_bm_pipe u_bm_pipe3 (
    .clk      (clk),
    .rst_n    (reset_first_n),
    .enable   (ready_all),
    .in_data  ({bm_sym[3], bm_sb[3], bm_data[3]}),
    .in_valid (bm_valid[3]),
    .in_ready (bm_ready[3]),
    .out_data (beam[3]),
    .out_valid(beam_valid[3]),
    .out_ready(beam_ready[3])
  );

  // group g pairs partition g (polarization 0) with partition g + 2
  ulc_group u_group0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .reset_first_n(reset_first_n),
    .scan_en      (scan_en),
    .start        (rho_valid),
    .rho          (rho),
    .init_done    (group_ready[0]),
    .pol0_beam    (beam[0]),
    .pol0_valid   (beam_valid[0]),
    .pol0_ready   (beam_ready[0]),
    .pol1_beam    (beam[2]),
    .pol1_valid   (beam_valid[2]),
    .pol1_ready   (beam_ready[2]),
    .fh_data      (fh0_data),
    .fh_sb        (fh0_sb),
    .fh_sym       (fh0_sym),
    .fh_valid     (fh0_valid),
    .fh_ready     (fh0_ready),
    .drops        (drops[0])
  );

  ulc_group u_group1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .reset_first_n(reset_first_n),
    .scan_en      (scan_en),
    .start        (rho_valid),
    .rho          (rho),
    .init_done    (group_ready[1]),
    .pol0_beam    (beam[1]),
    .pol0_valid   (beam_valid[1]),
    .pol0_ready   (beam_ready[1]),
    .pol1_beam    (beam[3]),
    .pol1_valid   (beam_valid[3]),
    .pol1_ready   (beam_ready[3]),
    .fh_data      (fh1_data),
    .fh_sb        (fh1_sb),
    .fh_sym       (fh1_sym),
    .fh_valid     (fh1_valid),
    .fh_ready     (fh1_ready),
    .drops        (drops[1])
  );

endmodule
