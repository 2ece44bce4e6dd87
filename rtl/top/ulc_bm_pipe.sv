module ulc_bm_pipe #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int Stages = 2;

  logic [WIDTH-1:0] stage_data [Stages+1];
  logic [Stages:0]  stage_valid;
  logic [Stages:0]  stage_ready;

  assign stage_data[0] = in_data;
  assign stage_valid[0] = in_valid;
  assign out_data = stage_data[Stages];
  assign out_valid = stage_valid[Stages];
  assign stage_ready[Stages] = out_ready;

  // port ready, cleared in the first cycle of reset and held low until the top is initialized
  logic port_ready;

  assign in_ready = port_ready && rst_n;
  assign stage_ready[0] = in_ready;

  // each stage takes a beam only while empty, so its ready is a register; one beam in two cycles is
  // far above the rate of one in 18
  for (genvar s = 0; s < Stages; s++) begin : g_stage
    logic             full;
    logic [WIDTH-1:0] data;
    logic             take;
    logic             full_next;

    assign take = stage_valid[s] && stage_ready[s];
    assign full_next = take || (full && !stage_ready[s+1]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        full <= 1'b0;
      else
        full <= full_next;
    end

    always_ff @(posedge clk) begin
      if (take)
        data <= stage_data[s];
    end

    assign stage_data[s+1] = data;
    assign stage_valid[s+1] = full;

    if (s > 0) begin : g_inner_ready
      assign stage_ready[s] = !full;
    end else begin : g_port_ready
      always_ff @(posedge clk) begin
        if (!rst_n)
          port_ready <= 1'b0;
        else
          port_ready <= enable && !full_next;
      end
    end
  end

endmodule
