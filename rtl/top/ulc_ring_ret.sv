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

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out <= 8'h00;
      ring_out_sof <= 1'b0;
    end else begin
      ring_out <= ring_in;
      ring_out_sof <= ring_in_sof;
    end
  end

endmodule
