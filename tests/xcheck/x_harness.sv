module x_harness;
  parameter bit TOP = 1'b0;
  parameter real CLK_PERIOD = 1.01725;
  parameter real RING_PERIOD = 10.0;
  parameter int CORE_RESET_CYCLES = 8;
  parameter int RING_RESET_CYCLES = 4;
  parameter int RUN_CYCLES = 400;
  // a routed netlist drives each scan_out from the last flop of its chain, which holds data until the first shift
  parameter bit CHECK_SCAN = 1'b1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  int clk_edges = 0;
  int ring_edges = 0;
  int failures = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // control outputs by clock: {fh1_valid, fh0_valid, fe3_ready .. fe0_ready} or {bm_valid, fe_ready}
  logic [5:0] clk_controls;
  logic ring_controls;
  logic [19:0] scan_controls;

  if (!TOP) begin : g_pol
    logic fe_ready;
    logic bm_valid;
    logic ring_out_sof;
    logic [3:0] scan_out;

    ulc_pol dut (
      .fe_data('0),
      .fe_valid(1'b0),
      .fe_ready(fe_ready),
      .fe_first(1'b0),
      .fe_sb('0),
      .fe_sym('0),
      .bm_data(),
      .bm_valid(bm_valid),
      .bm_ready(1'b1),
      .bm_sb(),
      .bm_sym(),
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out),
      .ring_in('0),
      .ring_in_sof(1'b0),
      .ring_out(),
      .ring_out_sof(ring_out_sof)
    );

    assign clk_controls = {4'b0000, bm_valid, fe_ready};
    assign ring_controls = ring_out_sof;
    assign scan_controls = {16'h0000, scan_out};
  end else begin : g_top
    logic [3:0] fe_ready;
    logic [1:0] fh_valid;
    logic ring_out_sof;
    logic [19:0] scan_out;

    ulc_top dut (
      .fe0_data('0),
      .fe0_valid(1'b0),
      .fe0_ready(fe_ready[0]),
      .fe0_first(1'b0),
      .fe0_sb('0),
      .fe0_sym('0),
      .fe1_data('0),
      .fe1_valid(1'b0),
      .fe1_ready(fe_ready[1]),
      .fe1_first(1'b0),
      .fe1_sb('0),
      .fe1_sym('0),
      .fe2_data('0),
      .fe2_valid(1'b0),
      .fe2_ready(fe_ready[2]),
      .fe2_first(1'b0),
      .fe2_sb('0),
      .fe2_sym('0),
      .fe3_data('0),
      .fe3_valid(1'b0),
      .fe3_ready(fe_ready[3]),
      .fe3_first(1'b0),
      .fe3_sb('0),
      .fe3_sym('0),
      .fh0_data(),
      .fh0_valid(fh_valid[0]),
      .fh0_ready(1'b1),
      .fh0_sb(),
      .fh0_sym(),
      .fh1_data(),
      .fh1_valid(fh_valid[1]),
      .fh1_ready(1'b1),
      .fh1_sb(),
      .fh1_sym(),
      .clk(clk),
      .rst_n(rst_n),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_rst_n),
      .ring_in('0),
      .ring_in_sof(1'b0),
      .ring_out(),
      .ring_out_sof(ring_out_sof),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out)
    );

    assign clk_controls = {fh_valid, fe_ready};
    assign ring_controls = ring_out_sof;
    assign scan_controls = scan_out;
  end

  // resets at their minimum, both low from the start
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // each reset has acted from the second edge of its own clock
  always @(negedge clk) begin
    if (clk_edges < 2) $display("before reset acts, clk edge %0d: clk controls %b scan_out %b", clk_edges, clk_controls, scan_controls);
    if (clk_edges >= 2 && ($isunknown(clk_controls) || (CHECK_SCAN && $isunknown(scan_controls)))) begin
      failures++;
      if (failures <= 10) $display("x at clk edge %0d: clk controls %b scan_out %b", clk_edges, clk_controls, scan_controls);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 2 && $isunknown(ring_controls)) begin
      failures++;
      if (failures <= 10) $display("x at ring_clk edge %0d: ring_out_sof %b", ring_edges, ring_controls);
    end
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (failures) $error("X CHECK FAIL: %0d samples with an unknown control output", failures);
    else $display("X CHECK PASS after %0d clk and %0d ring_clk edges", clk_edges, ring_edges);
    $finish;
  end
endmodule
