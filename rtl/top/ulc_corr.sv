module ulc_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [15:0]        phase,
  input  logic               frame_pair,
  input  logic               new_run,
  input  logic               run_end,
  input  logic               slot_start,
  input  logic [5:0]         pair_sb,
  input  logic [3:0]         pair_sym,
  input  logic [5:0]         end_sb,
  input  logic [3:0]         end_sym,
  input  logic [31:0]        z0,
  input  logic [31:0]        z1,
  output logic [31:0]        mul_a,
  output logic [31:0]        mul_b,
  output logic               mul_conj,
  input  logic [65:0]        product,
  output logic               solve_start,
  output logic               solve_bank,
  output logic [5:0]         solve_sb,
  output logic [63:0]        ac_word,
  output logic [63:0]        b_word,
  output logic               unit_request,
  output logic [6:0]         unit_address,
  input  logic               unit_accept,
  output logic [1:0]         bank_pending
);

  localparam int Subbands = 39;

  localparam int PhaseQueue = 2;
  localparam int PhaseExp = 2;
  localparam int PhaseNormalize = 3;
  localparam int PhaseStore = 4;
  localparam int PhaseFetch = 5;
  localparam int PhaseLoad = 6;
  localparam int PhaseIssueA = 5;
  localparam int PhaseIssueC = 6;
  localparam int PhaseIssueB = 7;
  localparam int PhaseAddA = 8;
  localparam int PhaseAddC = 9;
  localparam int PhaseAddB = 10;

  logic pair_bank;
  logic end_bank;

  assign pair_bank = pair_sym >= 4'd7;
  assign end_bank = end_sym >= 4'd7;

  // frame steps
  logic exp_step;
  logic normalize_step;
  logic read_step;
  logic fetch_step;
  logic load_step;
  logic add_a_step;
  logic add_c_step;
  logic add_b_step;

  assign exp_step = frame_pair && run_end && phase[PhaseExp];
  assign normalize_step = frame_pair && run_end && phase[PhaseNormalize];
  assign read_step = frame_pair && new_run && phase[PhaseStore];
  assign fetch_step = frame_pair && new_run && phase[PhaseFetch];
  assign load_step = frame_pair && new_run && phase[PhaseLoad];
  assign add_a_step = frame_pair && phase[PhaseAddA];
  assign add_c_step = frame_pair && phase[PhaseAddC];
  assign add_b_step = frame_pair && phase[PhaseAddB];

  // multiplier operands: |z0|^2, |z1|^2, z0 conj(z1)
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    mul_conj = 1'b0;
    if (frame_pair && phase[PhaseIssueA]) begin
      mul_a = z0;
      mul_b = z0;
      mul_conj = 1'b1;
    end
    if (frame_pair && phase[PhaseIssueC]) begin
      mul_a = z1;
      mul_b = z1;
      mul_conj = 1'b1;
    end
    if (frame_pair && phase[PhaseIssueB]) begin
      mul_a = z0;
      mul_b = z1;
      mul_conj = 1'b1;
    end
  end

  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  assign product_re = product[32:0];
  assign product_im = product[65:33];

  // sums of the run, on a gated clock
  logic               acc_clk;
  logic               acc_enable;
  logic [47:0]        acc_a;
  logic [47:0]        acc_c;
  logic signed [47:0] acc_bre;
  logic signed [47:0] acc_bim;

  assign acc_enable = normalize_step || load_step || add_a_step || add_c_step || add_b_step;

  ulc_clkgate u_acc_gate (
    .clk    (clk),
    .enable (acc_enable),
    .scan_en(scan_en),
    .gclk   (acc_clk)
  );

  // exponent of the ended run: a and c must clear bit 30 + exp, b must agree with its sign from bit 31 + exp
  logic [47:0] magnitude;
  logic [3:0]  exp_next;
  logic [3:0]  exp;

  assign magnitude = acc_a | acc_c | (48'(acc_bre ^ {48{acc_bre[47]}}) >> 1) | (48'(acc_bim ^ {48{acc_bim[47]}}) >> 1);

  always_comb begin
    exp_next = 4'd0;
    for (int i = 30; i < 48; i++) begin
      if (magnitude[i])
        exp_next = i > 44 ? 4'd15 : 4'(i - 29);
    end
  end

  always_ff @(posedge clk) begin
    if (exp_step)
      exp <= exp_next;
  end

  // mantissas, saturated where exp = 15 is not enough
  logic [47:0]        shifted_a;
  logic [47:0]        shifted_c;
  logic signed [47:0] shifted_bre;
  logic signed [47:0] shifted_bim;
  logic [29:0]        mant_a;
  logic [29:0]        mant_c;
  logic [31:0]        mant_bre;
  logic [31:0]        mant_bim;

  assign shifted_a = acc_a >> exp;
  assign shifted_c = acc_c >> exp;
  assign shifted_bre = acc_bre >>> exp;
  assign shifted_bim = acc_bim >>> exp;

  assign mant_a = shifted_a[47:30] != '0 ? '1 : shifted_a[29:0];
  assign mant_c = shifted_c[47:30] != '0 ? '1 : shifted_c[29:0];

  always_comb begin
    mant_bre = shifted_bre[31:0];
    if (shifted_bre > 48'sh7FFF_FFFF)
      mant_bre = 32'h7FFF_FFFF;
    else if (shifted_bre < -48'sh8000_0000)
      mant_bre = 32'h8000_0000;
    mant_bim = shifted_bim[31:0];
    if (shifted_bim > 48'sh7FFF_FFFF)
      mant_bim = 32'h7FFF_FFFF;
    else if (shifted_bim < -48'sh8000_0000)
      mant_bim = 32'h8000_0000;
  end

  // stored partial sums of the new run, as mantissa x 2^exp
  logic [3:0]         load_exp;
  logic [47:0]        load_a;
  logic [47:0]        load_c;
  logic signed [47:0] load_bre;
  logic signed [47:0] load_bim;
  logic               load_valid;

  assign load_exp = ac_word[63:60];
  assign load_a = {18'h0, ac_word[29:0]} << load_exp;
  assign load_c = {18'h0, ac_word[59:30]} << load_exp;
  assign load_bre = 48'(signed'(b_word[31:0])) <<< load_exp;
  assign load_bim = 48'(signed'(b_word[63:32])) <<< load_exp;

  // accumulate; a, c and b.re share one adder since their products arrive in turn
  logic [47:0] add_left;
  logic [47:0] add_sum;

  always_comb begin
    add_left = acc_bre;
    if (phase[PhaseAddA])
      add_left = acc_a;
    else if (phase[PhaseAddC])
      add_left = acc_c;
  end

  assign add_sum = add_left + 48'(product_re);

  always_ff @(posedge acc_clk) begin
    if (normalize_step) begin
      acc_a <= {18'h0, mant_a};
      acc_c <= {18'h0, mant_c};
      acc_bre <= 48'(signed'(mant_bre));
      acc_bim <= 48'(signed'(mant_bim));
    end
    if (load_step) begin
      acc_a <= load_valid ? load_a : '0;
      acc_c <= load_valid ? load_c : '0;
      acc_bre <= load_valid ? load_bre : '0;
      acc_bim <= load_valid ? load_bim : '0;
    end
    if (add_a_step)
      acc_a <= add_sum;
    if (add_c_step)
      acc_c <= add_sum;
    if (add_b_step) begin
      acc_bre <= add_sum;
      acc_bim <= acc_bim + 48'(product_im);
    end
  end

  // valid bits of each bank, cleared at the start of a slot in that bank and set when a run ends
  logic [Subbands-1:0] valid_bits [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits[0] <= '0;
      valid_bits[1] <= '0;
    end else begin
      if (frame_pair && slot_start && phase[1])
        valid_bits[pair_bank] <= '0;
      if (frame_pair && run_end && phase[PhaseQueue])
        valid_bits[end_bank][end_sb] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_step)
      load_valid <= valid_bits[pair_bank][pair_sb];
  end

  // solve triggers: the first run end in the last symbol of a slot, and every unsolved subband at the slot end
  logic [Subbands-1:0] queued;
  logic [Subbands-1:0] pending;
  logic [Subbands-1:0] present;
  logic [Subbands-1:0] absent;
  logic                pending_bank;
  logic                trigger;
  logic                trigger_now;
  logic [5:0]          present_first;
  logic [5:0]          absent_first;

  assign trigger_now = frame_pair && run_end && !slot_start && phase[PhaseQueue]
                    && (end_sym == 4'd6 || end_sym == 4'd13) && !queued[end_sb];
  assign present = pending & valid_bits[pending_bank];
  assign absent = pending & ~valid_bits[pending_bank];

  always_comb begin
    present_first = '0;
    absent_first = '0;
    for (int s = Subbands - 1; s >= 0; s--) begin
      if (present[s])
        present_first = 6'(s);
      if (absent[s])
        absent_first = 6'(s);
    end
  end

  // a run-end solve reads its sums in the frame of the run end, before a later run of the subband can store
  assign solve_start = phase[PhaseFetch] && (trigger || present != '0);
  assign solve_bank = trigger ? end_bank : pending_bank;
  assign solve_sb = trigger ? end_sb : present_first;

  // an absent subband needs no solve, its unit weights are written directly
  assign unit_request = absent != '0;
  assign unit_address = {!pending_bank, absent_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
      pending <= '0;
      pending_bank <= 1'b0;
      trigger <= 1'b0;
    end else begin
      if (trigger_now)
        queued[end_sb] <= 1'b1;
      if (frame_pair && slot_start && phase[PhaseQueue]) begin
        queued <= '0;
        if (run_end) begin
          pending <= ~queued;
          pending_bank <= end_bank;
        end
      end
      if (trigger_now)
        trigger <= 1'b1;
      if (phase[PhaseFetch]) begin
        trigger <= 1'b0;
        if (!trigger && present != '0)
          pending[present_first] <= 1'b0;
      end
      if (unit_accept)
        pending[absent_first] <= 1'b0;
    end
  end

  assign bank_pending[0] = pending != '0 && !pending_bank;
  assign bank_pending[1] = pending != '0 && pending_bank;

  // sram port: run-end store, run-start fetch, solver fetch, one phase each
  logic       ram_ce;
  logic       ram_we;
  logic [6:0] ram_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ram_ce <= 1'b0;
    else
      ram_ce <= normalize_step || read_step || solve_start;
  end

  always_ff @(posedge clk) begin
    if (normalize_step) begin
      ram_we <= 1'b1;
      ram_address <= {end_bank, end_sb};
    end else if (phase[PhaseStore]) begin
      ram_we <= 1'b0;
      ram_address <= {pair_bank, pair_sb};
    end else if (phase[PhaseFetch]) begin
      ram_we <= 1'b0;
      ram_address <= {solve_bank, solve_sb};
    end
  end

  ulc_sram_128x64 u_ac_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_address),
    .wdata({exp, acc_c[29:0], acc_a[29:0]}),
    .rdata(ac_word)
  );

  ulc_sram_128x64 u_b_ram (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_address),
    .wdata({acc_bim[31:0], acc_bre[31:0]}),
    .rdata(b_word)
  );

endmodule
