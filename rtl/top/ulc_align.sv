module ulc_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [41:0] pol0_beam,
  input  logic        pol0_valid,
  output logic        pol0_ready,
  input  logic [41:0] pol1_beam,
  input  logic        pol1_valid,
  output logic        pol1_ready,
  output logic [31:0] pair_z0,
  output logic [31:0] pair_z1,
  output logic [5:0]  pair_sb,
  output logic [3:0]  pair_sym,
  output logic        pair_valid,
  input  logic        pair_ready,
  output logic [15:0] drops
);

  localparam int Depth = 8;

  // beam word: {sym[3:0], sb[5:0], data[31:0]}
  logic [41:0] in_beam [2];
  logic [1:0]  in_valid;
  logic [1:0]  in_ready;
  logic [41:0] head [2];
  logic [1:0]  head_valid;
  logic [1:0]  pop;

  assign in_beam[0] = pol0_beam;
  assign in_beam[1] = pol1_beam;
  assign in_valid = {pol1_valid, pol0_valid};
  assign pol0_ready = in_ready[0];
  assign pol1_ready = in_ready[1];

  // one queue per polarization
  for (genvar p = 0; p < 2; p++) begin : g_queue
    logic [41:0] entry [Depth];
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [3:0]  count;
    logic [3:0]  count_next;
    logic        push;
    logic        not_full;

    assign push = in_valid[p] && not_full;
    assign count_next = count + 4'(push) - 4'(pop[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
        count <= '0;
        not_full <= 1'b0;
      end else begin
        if (push)
          write_index <= write_index + 1'b1;
        if (pop[p])
          read_index <= read_index + 1'b1;
        count <= count_next;
        not_full <= count_next != 4'(Depth);
      end
    end

    // each entry on its own gated clock, in place of a load enable on every bit
    for (genvar i = 0; i < Depth; i++) begin : g_entry
      logic        entry_clk;
      logic [41:0] word;

      ulc_clkgate u_entry_gate (
        .clk    (clk),
        .enable (push && write_index == 3'(i)),
        .scan_en(scan_en),
        .gclk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= in_beam[p];
      end

      assign entry[i] = word;
    end

    assign in_ready[p] = not_full;
    assign head[p] = entry[read_index];
    assign head_valid[p] = count != '0;
  end

  // head tags
  logic [3:0] sym0;
  logic [3:0] sym1;
  logic [5:0] sb0;
  logic [5:0] sb1;

  assign sym0 = head[0][41:38];
  assign sym1 = head[1][41:38];
  assign sb0 = head[0][37:32];
  assign sb1 = head[1][37:32];

  // pol 0 head is earlier when (sym1 - sym0) mod 14 lies in 1 to 6, or is 0 with the lower subband
  logic [4:0] sym_step;
  logic [3:0] sym_distance;
  logic       both;
  logic       equal;
  logic       pol0_earlier;

  assign sym_step = {1'b0, sym1} - {1'b0, sym0};
  assign sym_distance = sym_step[4] ? 4'(sym_step + 5'd14) : sym_step[3:0];
  assign both = head_valid[0] && head_valid[1];
  assign equal = sym0 == sym1 && sb0 == sb1;
  assign pol0_earlier = sym_distance == 4'd0 ? sb0 < sb1 : sym_distance <= 4'd6;

  // matched pair out, else drop the earlier head
  logic mismatch;

  assign pair_valid = both && equal;
  assign mismatch = both && !equal;
  assign pop[0] = (pair_valid && pair_ready) || (mismatch && pol0_earlier);
  assign pop[1] = (pair_valid && pair_ready) || (mismatch && !pol0_earlier);

  assign pair_z0 = head[0][31:0];
  assign pair_z1 = head[1][31:0];
  assign pair_sb = sb0;
  assign pair_sym = sym0;

  // drop counter, saturating
  always_ff @(posedge clk) begin
    if (!rst_n)
      drops <= '0;
    else if (mismatch && drops != 16'hFFFF)
      drops <= drops + 1'b1;
  end

endmodule
