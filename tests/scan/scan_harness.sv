module scan_harness;
  parameter string LEVEL = "pol";
  parameter int PORTS = 4;
  parameter int CYCLES = 100;
  parameter real PERIOD = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;
  logic [PORTS-1:0] stimulus [CYCLES];

  // both clocks at the shift period and in phase, so every chain moves once a cycle
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  if (LEVEL == "pol") begin : g_pol
    ulc_pol dut (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(1'b0),
      .ring_rst_n(1'b0),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : g_top
    ulc_top dut (
      .clk(clk),
      .ring_clk(ring_clk),
      .rst_n(1'b0),
      .ring_rst_n(1'b0),
      .scan_en(1'b1),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  initial begin
    string stimulus_file;
    string trace_file;
    int trace;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "give +stimulus= and +trace=");
    end
    $readmemh(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");

    // sample each scan_out in the low phase, then drive the next scan_in bit for the coming edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      $fwrite(trace, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD - 1);
    end
    $fclose(trace);
    $finish;
  end
endmodule
