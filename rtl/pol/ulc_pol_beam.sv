module ulc_pol_beam
  import ulc_pol_pkg::*;
#(
  parameter int N_CMUL = 3
) (
  input  logic                 clk,
  input  logic                 reset_pin_n,  // assertions only, off until the first reset has acted
  input  logic                 rst_sync_n,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  input  logic                 frame_go,
  input  logic [5:0]           snap_sb,
  input  logic [3:0]           snap_sym,
  input  logic [N_CMUL*66-1:0] products,
  output logic                 out_room,
  output logic [31:0]          bm_data,
  output logic                 bm_valid,
  input  logic                 bm_ready,
  output logic [5:0]           bm_sb,
  output logic [3:0]           bm_sym
);

  localparam int FirstArrival = op_cycle(N_CMUL, OpBeam, 0) + 3;
  localparam int LastArrival = op_cycle(N_CMUL, OpBeam, 7) + 3;

  // phase in the frame, one-hot from compute start to the push
  logic [LastArrival+1:0] phase;
  logic                   phase_clk;

  ulc_clkgate u_phase_gate (
    .clk    (clk),
    .enable (frame_go || phase != '0 || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!core_rst_n)
      phase <= '0;
    else
      phase <= {phase[LastArrival:0], frame_go};
  end

  // tags of the frame's snapshot
  logic [5:0] tag_sb;
  logic [3:0] tag_sym;

  always_ff @(posedge clk) begin
    if (frame_go) begin
      tag_sb <= snap_sb;
      tag_sym <= snap_sym;
    end
  end

  // B = sum of conj(wf_i) x_i, started at 2^14 for the rounding
  logic [N_CMUL-1:0]  take;
  logic               accumulate;
  logic               sum_clk;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic signed [34:0] next_re;
  logic signed [34:0] next_im;

  always_comb begin
    take = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < N_CMUL; j++) begin
        if (op_slot(N_CMUL, OpBeam, i) == j && phase[op_cycle(N_CMUL, OpBeam, i) + 3])
          take[j] = 1'b1;
      end
    end
    accumulate = take != '0;
    next_re = phase[FirstArrival] ? 35'sh4000 : sum_re;
    next_im = phase[FirstArrival] ? 35'sh4000 : sum_im;
    for (int j = 0; j < N_CMUL; j++) begin
      if (take[j]) begin
        next_re += 35'($signed(products[66*j+:33]));
        next_im += 35'($signed(products[66*j+33+:33]));
      end
    end
  end

  ulc_clkgate u_sum_gate (
    .clk    (clk),
    .enable (accumulate),
    .scan_en(scan_en),
    .gclk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= next_re;
    sum_im <= next_im;
  end

  function automatic logic [15:0] round_part(input logic signed [34:0] sum);
    logic signed [19:0] shifted;
    shifted = 20'(sum >>> 15);
    if (shifted > 20'sh07FFF)
      return 16'h7FFF;
    if (shifted < -20'sh08000)
      return 16'h8000;
    return 16'(shifted);
  endfunction

  // output register and skid register
  logic        push;
  logic        pop;
  logic [41:0] result;
  logic        out_valid;
  logic [41:0] out_word;
  logic        skid_valid;
  logic [41:0] skid_word;

  assign push = phase[LastArrival+1];
  assign pop = out_valid && bm_ready;
  assign result = {tag_sym, tag_sb, round_part(sum_im), round_part(sum_re)};

  always_ff @(posedge clk) begin
    if (!rst_sync_n || !core_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || pop) begin
        out_valid <= skid_valid || push;
        skid_valid <= skid_valid && push;
      end else begin
        skid_valid <= skid_valid || push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!out_valid || pop) && (skid_valid || push))
      out_word <= skid_valid ? skid_word : result;
    if (push && (skid_valid || (out_valid && !pop)))
      skid_word <= result;
  end

  assign out_room = !(out_valid && skid_valid);
  // the synchronized reset drops the valid at once, like the input's ready
  assign bm_valid = out_valid && rst_sync_n;
  assign bm_data = out_word[31:0];
  assign bm_sb = out_word[37:32];
  assign bm_sym = out_word[41:38];

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(push && out_valid && skid_valid && !pop));

endmodule
