module ulc_ring_ret (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  input  logic       ring_in_sof,
  output logic [7:0] ring_out,
  output logic       ring_out_sof
);

  logic ring_reset_n;

  ulc_sync u_ring_reset_sync (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_reset_n)
  );

  logic [7:0] out_byte;
  logic       out_sof;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_byte <= 8'h00;
      out_sof <= 1'b0;
    end else begin
      out_byte <= ring_in;
      out_sof <= ring_in_sof;
    end
  end

  // the synchronized reset also masks the outputs, so that they are low from the second edge
  // after ring_rst_n falls, one edge before the register itself is cleared
  assign ring_out = out_byte & {8{ring_reset_n}};
  assign ring_out_sof = out_sof & ring_reset_n;

endmodule
