// a clock gate's latch starts unknown and must have taken a known enable before the core reset ends
module sram_probe (
  input logic clk,
  input logic ce_in
);

  always @(clk or ce_in or x_harness.rst_n) begin
    if (x_harness.rst_n === 1'b1 && $isunknown({clk, ce_in})) begin
      x_harness.failures++;
      if (x_harness.failures <= 10)
        $display("x at sram clock, clk edge %0d: %m clk %b ce_in %b", x_harness.clk_edges, clk, ce_in);
    end
  end

endmodule

bind fakeram7_64x256 sram_probe u_probe (.clk(clk), .ce_in(ce_in));
bind fakeram7_128x64 sram_probe u_probe (.clk(clk), .ce_in(ce_in));
