module ulc_comb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_first_n,
  input  logic [15:0] phase,
  input  logic        start,
  output logic        init_done,
  input  logic        take,
  input  logic        frame_pair,
  input  logic        new_run,
  input  logic        slot_start,
  input  logic [5:0]  pair_sb,
  input  logic [3:0]  pair_sym,
  input  logic [31:0] z0,
  input  logic [31:0] z1,
  output logic        busy,
  output logic [31:0] mul_a,
  output logic [31:0] mul_b,
  output logic        mul_conj,
  input  logic [65:0] product,
  input  logic        write_request,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        unit_request,
  input  logic [6:0]  unit_address,
  output logic        unit_accept,
  output logic [31:0] fh_data,
  output logic [5:0]  fh_sb,
  output logic [3:0]  fh_sym,
  output logic        fh_valid,
  input  logic        fh_ready
);

  localparam int Subbands = 39;

  localparam int PhaseSolveWrite = 2;
  localparam int PhaseFetch = 1;
  localparam int PhaseIssue0 = 3;
  localparam int PhaseIssue1 = 4;
  localparam int PhaseSum0 = 6;
  localparam int PhaseSum1 = 7;
  localparam int PhaseOut = 8;

  // v0 = 16384 + 0j, v1 = 0
  localparam logic [63:0] UnitWeights = 64'h0000_0000_0000_4000;

  logic pair_bank;

  assign pair_bank = pair_sym >= 4'd7;

  // initialization: unit weights into all 128 words
  logic       init_writing;
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_writing <= 1'b0;
      init_done <= 1'b0;
      init_address <= '0;
    end else if (init_writing) begin
      init_address <= init_address + 1'b1;
      if (init_address == 7'd127) begin
        init_writing <= 1'b0;
        init_done <= 1'b1;
      end
    end else if (start && !init_done) begin
      init_writing <= 1'b1;
    end
  end

  // ready bits of each weight bank
  logic [Subbands-1:0] ready_bits [2];
  logic                weights_ready;

  assign weights_ready = ready_bits[pair_bank][pair_sb];

  // pair state: busy until its products issue, weights_loaded while rdata holds the run's weights
  logic fetch;
  logic weights_loaded;
  logic room;
  logic issue;
  logic combining;

  assign fetch = busy && phase[PhaseFetch] && (!weights_loaded || (frame_pair && new_run)) && weights_ready;
  assign issue = busy && phase[PhaseIssue0] && weights_loaded && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      weights_loaded <= 1'b0;
      combining <= 1'b0;
    end else begin
      if (take)
        busy <= 1'b1;
      else if (issue)
        busy <= 1'b0;
      if (busy && phase[PhaseFetch] && frame_pair && new_run)
        weights_loaded <= fetch;
      else if (fetch)
        weights_loaded <= 1'b1;
      if (issue)
        combining <= 1'b1;
      else if (phase[PhaseOut])
        combining <= 1'b0;
    end
  end

  // weight sram: combiner read decided in phase 1, solver write in phase 2, unit weights of absent subbands in any other phase
  logic        solve_write;
  logic        ram_ce;
  logic        ram_we;
  logic        ram_unit;
  logic [6:0]  ram_address;
  logic [63:0] ram_rdata;

  assign solve_write = write_request && phase[PhaseSolveWrite];
  assign unit_accept = unit_request && init_done && !phase[PhaseFetch] && !phase[PhaseSolveWrite];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_unit <= 1'b0;
    end else begin
      ram_ce <= init_writing || fetch || solve_write || unit_accept;
      ram_unit <= init_writing || unit_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (init_writing) begin
      ram_we <= 1'b1;
      ram_address <= init_address;
    end else if (phase[PhaseFetch]) begin
      ram_we <= 1'b0;
      ram_address <= {pair_bank, pair_sb};
    end else if (phase[PhaseSolveWrite]) begin
      ram_we <= 1'b1;
      ram_address <= write_address;
    end else begin
      ram_we <= 1'b1;
      ram_address <= unit_address;
    end
  end

  ulc_sram_128x64 u_weight_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_address),
    .wdata(ram_unit ? UnitWeights : write_data),
    .rdata(ram_rdata)
  );

  // a slot start clears the bank that its solves will write; a write marks its word ready as it is issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_bits[0] <= '0;
      ready_bits[1] <= '0;
    end else begin
      if (init_writing && init_address == 7'd127) begin
        ready_bits[0] <= '1;
        ready_bits[1] <= '1;
      end
      if (frame_pair && slot_start && phase[PhaseFetch])
        ready_bits[!pair_bank] <= '0;
      if (solve_write)
        ready_bits[write_address[6]][write_address[5:0]] <= 1'b1;
      if (unit_accept)
        ready_bits[unit_address[6]][unit_address[5:0]] <= 1'b1;
    end
  end

  // out = conj(v0) z0 + conj(v1) z1
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    mul_conj = 1'b0;
    if (issue) begin
      mul_a = z0;
      mul_b = ram_rdata[31:0];
      mul_conj = 1'b1;
    end
    if (combining && phase[PhaseIssue1]) begin
      mul_a = z1;
      mul_b = ram_rdata[63:32];
      mul_conj = 1'b1;
    end
  end

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  assign product_re = product[32:0];
  assign product_im = product[65:33];

  always_ff @(posedge clk) begin
    if (combining && phase[PhaseSum0]) begin
      sum_re <= 34'(product_re);
      sum_im <= 34'(product_im);
    end
    if (combining && phase[PhaseSum1]) begin
      sum_re <= sum_re + 34'(product_re);
      sum_im <= sum_im + 34'(product_im);
    end
  end

  // round half up and saturate
  logic signed [20:0] round_re;
  logic signed [20:0] round_im;
  logic [15:0]        out_re;
  logic [15:0]        out_im;
  logic               result_valid;
  logic [41:0]        result;

  assign round_re = 21'($signed(sum_re[33:14])) + 21'(sum_re[13]);
  assign round_im = 21'($signed(sum_im[33:14])) + 21'(sum_im[13]);
  assign out_re = round_re > 21'sd32767 ? 16'h7FFF : round_re < -21'sd32768 ? 16'h8000 : round_re[15:0];
  assign out_im = round_im > 21'sd32767 ? 16'h7FFF : round_im < -21'sd32768 ? 16'h8000 : round_im[15:0];
  assign result_valid = combining && phase[PhaseOut];
  assign result = {pair_sym, pair_sb, out_im, out_re};

  // output queue of two; fh_ready is registered, so a word is offered again only after the ready of its last cycle is known
  logic        head_valid;
  logic        second_valid;
  logic [41:0] head;
  logic [41:0] second;
  logic        ready_seen;
  logic        offered;
  logic        sent;
  logic        head_free;

  assign sent = offered && ready_seen;
  assign head_free = !head_valid || sent;
  assign room = !(head_valid && second_valid);

  always_ff @(posedge clk) begin
    if (!reset_first_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      offered <= 1'b0;
    end else begin
      offered <= fh_valid;
      if (head_free) begin
        head_valid <= second_valid || result_valid;
        second_valid <= second_valid && result_valid;
      end else if (result_valid) begin
        second_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ready_seen <= fh_ready;
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (second_valid)
        head <= second;
      else if (result_valid)
        head <= result;
    end
    if (result_valid && !(head_free && !second_valid))
      second <= result;
  end

  assign fh_valid = head_valid && !sent && reset_first_n;
  assign fh_data = head[31:0];
  assign fh_sb = head[37:32];
  assign fh_sym = head[41:38];

endmodule
