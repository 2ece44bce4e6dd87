module ulc_pol_track
  import ulc_pol_pkg::*;
#(
  parameter int N_CMUL = 3
) (
  input  logic                  clk,
  input  logic                  reset_pin_n,  // assertions only, off until the first reset has acted
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  frame_go,
  input  logic                  track_go,
  input  logic [3:0]            k,
  input  logic [255:0]          x,
  input  logic [239:0]          beam_w,
  input  logic [239:0]          track_w,
  input  logic [15:0]           track_p,
  output logic [N_CMUL*66-1:0]  products,
  output logic [7:0]            w_write,
  output logic [239:0]          w_new,
  output logic                  p_write,
  output logic [15:0]           p_new
);

  localparam int LoopDone = loop_done(N_CMUL);
  localparam int LoopBudget = loop_budget(N_CMUL);
  localparam int BeamLast = op_cycle(N_CMUL, OpBeam, 7);
  localparam int YFirst = op_cycle(N_CMUL, OpY, 0) + 3;
  localparam int SyCycle = y_done(N_CMUL) + 1;
  localparam int QArrival = q_arrival(N_CMUL);
  localparam int SvCycle = v_done(N_CMUL) + 1;
  localparam int TCycle = t_cycle(N_CMUL);
  localparam int TArrival = t_arrival(N_CMUL);
  localparam int QmCycle = TArrival + 2;
  localparam int RReady = QmCycle + 8;
  localparam int ZArrival = z_arrival(N_CMUL);
  localparam int GShiftCycle = ZArrival + 1;

  // window phases, one-hot by cycle
  logic [LoopDone:0] phase;
  logic [BeamLast:0] beam_phase;
  logic              phase_clk;
  logic              beam_phase_clk;

  ulc_clkgate u_phase_gate (
    .clk    (clk),
    .enable (track_go || phase != '0 || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (phase_clk)
  );

  ulc_clkgate u_beam_phase_gate (
    .clk    (clk),
    .enable (frame_go || beam_phase != '0 || !core_rst_n),
    .scan_en(scan_en),
    .gclk   (beam_phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (!core_rst_n)
      phase <= '0;
    else
      phase <= {phase[LoopDone-1:0], track_go};
  end

  always_ff @(posedge beam_phase_clk) begin
    if (!core_rst_n)
      beam_phase <= '0;
    else
      beam_phase <= {beam_phase[BeamLast-1:0], frame_go};
  end

  // state under update
  logic [3:0]  k_track;
  logic        k_clk;
  logic [4:0]  e_old;
  logic [15:0] pm_old;

  ulc_clkgate u_k_gate (
    .clk    (clk),
    .enable (track_go),
    .scan_en(scan_en),
    .gclk   (k_clk)
  );

  always_ff @(posedge k_clk) begin
    k_track <= k;
  end

  assign e_old = track_p[15:11];
  assign pm_old = {4'h0, 1'b1, track_p[10:0]};

  function automatic logic [31:0] widen(input logic [29:0] w);
    return {w[29], w[29:15], w[14], w[14:0]};
  endfunction

  // pool
  logic [N_CMUL*66-1:0] pool_p;
  logic [31:0]          y16;
  logic [14:0]          q16;
  logic [14:0]          r;
  logic [14:0]          c;
  logic [65:0]          v_word [8];
  logic [4:0]           s_v;
  logic [N_CMUL-1:0]    beam_claim;
  logic [N_CMUL-1:0]    track_claim;

  for (genvar j = 0; j < N_CMUL; j++) begin : g_slot
    logic [31:0] a;
    logic [31:0] b;
    logic        conj;
    logic [65:0] v_selected;

    always_comb begin
      v_selected = '0;
      a = '0;
      b = '0;
      conj = 1'b0;
      beam_claim[j] = 1'b0;
      track_claim[j] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (op_slot(N_CMUL, OpBeam, i) == j && beam_phase[op_cycle(N_CMUL, OpBeam, i)]) begin
          a |= x[32*i+:32];
          b |= widen(beam_w[30*i+:30]);
          conj = 1'b1;
          beam_claim[j] = 1'b1;
        end
        if (op_slot(N_CMUL, OpY, i) == j && phase[op_cycle(N_CMUL, OpY, i)]) begin
          a |= x[32*i+:32];
          b |= widen(track_w[30*i+:30]);
          conj = 1'b1;
          track_claim[j] = 1'b1;
        end
        if (op_slot(N_CMUL, OpV, i) == j && phase[op_cycle(N_CMUL, OpV, i)]) begin
          a |= x[32*i+:32];
          b |= y16;
          conj = 1'b1;
          track_claim[j] = 1'b1;
        end
        if (op_slot(N_CMUL, OpA, i) == j && phase[op_cycle(N_CMUL, OpA, i)]) begin
          a |= widen(track_w[30*i+:30]);
          b |= {17'h0, c};
          track_claim[j] = 1'b1;
        end
        if (op_slot(N_CMUL, OpG, i) == j && phase[op_cycle(N_CMUL, OpG, i)]) begin
          v_selected |= v_word[i];
          b |= {16'h0, 4'h0, 1'b1, p_new[10:0]};
          track_claim[j] = 1'b1;
        end
      end
      a |= {16'($signed(v_selected[65:33]) >>> s_v), 16'($signed(v_selected[32:0]) >>> s_v)};
      if (op_slot(N_CMUL, OpQ, 0) == j && phase[op_cycle(N_CMUL, OpQ, 0)]) begin
        a |= y16;
        b |= y16;
        conj = 1'b1;
        track_claim[j] = 1'b1;
      end
      if (op_slot(N_CMUL, OpT, 0) == j && phase[op_cycle(N_CMUL, OpT, 0)]) begin
        a |= {16'h0, pm_old};
        b |= {17'h0, q16};
        track_claim[j] = 1'b1;
      end
      if (op_slot(N_CMUL, OpZ, 0) == j && phase[op_cycle(N_CMUL, OpZ, 0)]) begin
        a |= {16'h0, pm_old};
        b |= {17'h0, r};
        track_claim[j] = 1'b1;
      end
    end

    ulc_cmul u_cmul (
      .clk (clk),
      .conj(conj),
      .a   (a),
      .b   (b),
      .p   (pool_p[66*j+:66])
    );
  end

  assign products = pool_p;

  logic signed [32:0] part_re [N_CMUL];
  logic signed [32:0] part_im [N_CMUL];

  for (genvar j = 0; j < N_CMUL; j++) begin : g_part
    assign part_re[j] = pool_p[66*j+:33];
    assign part_im[j] = pool_p[66*j+33+:33];
  end

  // y = w^H x
  logic [N_CMUL-1:0]  y_take;
  logic               y_load;
  logic               y_clk;
  logic signed [34:0] y_re;
  logic signed [34:0] y_im;
  logic signed [34:0] y_sum_re;
  logic signed [34:0] y_sum_im;

  always_comb begin
    y_take = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < N_CMUL; j++) begin
        if (op_slot(N_CMUL, OpY, i) == j && phase[op_cycle(N_CMUL, OpY, i) + 3])
          y_take[j] = 1'b1;
      end
    end
    y_load = y_take != '0;
    y_sum_re = phase[YFirst] ? '0 : y_re;
    y_sum_im = phase[YFirst] ? '0 : y_im;
    for (int j = 0; j < N_CMUL; j++) begin
      if (y_take[j]) begin
        y_sum_re += 35'(part_re[j]);
        y_sum_im += 35'(part_im[j]);
      end
    end
  end

  ulc_clkgate u_y_gate (
    .clk    (clk),
    .enable (y_load),
    .scan_en(scan_en),
    .gclk   (y_clk)
  );

  always_ff @(posedge y_clk) begin
    y_re <= y_sum_re;
    y_im <= y_sum_im;
  end

  // y normalized to 16 bits
  logic [33:0] y_change;
  logic [4:0]  s_y_next;
  logic [4:0]  s_y;
  logic        s_y_clk;

  always_comb begin
    y_change = (y_re[34:1] ^ y_re[33:0]) | (y_im[34:1] ^ y_im[33:0]);
    s_y_next = '0;
    for (int bit_index = 15; bit_index <= 33; bit_index++) begin
      if (y_change[bit_index])
        s_y_next = 5'(bit_index - 14);
    end
  end

  ulc_clkgate u_s_y_gate (
    .clk    (clk),
    .enable (phase[SyCycle]),
    .scan_en(scan_en),
    .gclk   (s_y_clk)
  );

  always_ff @(posedge s_y_clk) begin
    s_y <= s_y_next;
  end

  // y and s_y hold until the next update, so Y16 is shifted on the way to the pool
  assign y16 = {16'(y_im >>> s_y), 16'(y_re >>> s_y)};

  // |y|^2 normalized to 15 bits
  logic [32:0] q_full;
  logic [4:0]  s_q_next;
  logic [4:0]  s_q;
  logic        s_q_clk;

  always_comb begin
    q_full = part_re[op_slot(N_CMUL, OpQ, 0)];
    s_q_next = '0;
    for (int bit_index = 15; bit_index <= 31; bit_index++) begin
      if (q_full[bit_index])
        s_q_next = 5'(bit_index - 14);
    end
  end

  ulc_clkgate u_s_q_gate (
    .clk    (clk),
    .enable (phase[QArrival]),
    .scan_en(scan_en),
    .gclk   (s_q_clk)
  );

  always_ff @(posedge s_q_clk) begin
    s_q <= s_q_next;
    q16 <= 15'(q_full >> s_q_next);
  end

  // scale of U, taken one cycle early. U' = floor(T x 2^(E + s_q + 2 s_y - 67)) is U / 2^14, below 2^46.
  logic signed [7:0] u_exponent;
  logic              u_left;
  logic [4:0]        u_left_shift;
  logic [4:0]        u_right_shift;
  logic              u_scale_clk;

  assign u_exponent = 8'(e_old) + 8'(s_q) + 8'({s_y, 1'b0}) - 8'sd67;

  ulc_clkgate u_u_scale_gate (
    .clk    (clk),
    .enable (phase[TCycle]),
    .scan_en(scan_en),
    .gclk   (u_scale_clk)
  );

  always_ff @(posedge u_scale_clk) begin
    u_left <= u_exponent >= 0;
    u_left_shift <= 5'(u_exponent);
    u_right_shift <= u_exponent < -8'sd27 ? 5'd27 : 5'(-u_exponent);
  end

  logic [26:0] t_value;
  logic [45:0] u;
  logic        u_clk;

  assign t_value = 27'(part_re[op_slot(N_CMUL, OpT, 0)]);

  ulc_clkgate u_u_gate (
    .clk    (clk),
    .enable (phase[TArrival]),
    .scan_en(scan_en),
    .gclk   (u_clk)
  );

  always_ff @(posedge u_clk) begin
    if (u_left)
      u <= 46'(t_value) << u_left_shift;
    else
      u <= 46'(t_value >> u_right_shift);
  end

  // q' = floor(q / 2^14), beta + P |y|^2
  logic [46:0] q_scaled;
  logic [16:0] beta_scaled;
  logic        q_scaled_clk;

  assign beta_scaled = 17'h1_0000 - (17'h1 << (5'd16 - 5'(k_track)));

  ulc_clkgate u_q_scaled_gate (
    .clk    (clk),
    .enable (phase[TArrival+1]),
    .scan_en(scan_en),
    .gclk   (q_scaled_clk)
  );

  always_ff @(posedge q_scaled_clk) begin
    q_scaled <= 47'(u) + 47'(beta_scaled);
  end

  // L and the reciprocal's input, with L' = L - 14
  logic [5:0]        l_scaled;
  logic [15:0]       qm_next;
  logic [15:0]       qm;
  logic [3:0]        c_shift;
  logic signed [6:0] e_base;
  logic              qm_clk;

  always_comb begin
    l_scaled = 6'd15;
    for (int bit_index = 16; bit_index <= 46; bit_index++) begin
      if (q_scaled[bit_index])
        l_scaled = 6'(bit_index);
    end
    qm_next = 16'(q_scaled >> (l_scaled - 6'd15));
  end

  ulc_clkgate u_qm_gate (
    .clk    (clk),
    .enable (phase[QmCycle]),
    .scan_en(scan_en),
    .gclk   (qm_clk)
  );

  always_ff @(posedge qm_clk) begin
    qm <= qm_next;
    c_shift <= l_scaled > 6'd30 ? 4'd15 : 4'(l_scaled - 6'd15);
    e_base <= 7'(e_old) - 7'(l_scaled) - 7'sd10;
  end

  ulc_recip u_recip (
    .clk(clk),
    .d  (qm),
    .r  (r)
  );

  // c = beta r, held while the reciprocal's input is held
  assign c = (r - (r >> k_track)) >> c_shift;

  // new P, where a rounding carry out of 12 bits leaves M = 0 and raises the exponent
  logic [26:0]       z;
  logic [11:0]       pm_round;
  logic              pm_carry;
  logic signed [7:0] e_new;
  logic              p_new_clk;

  always_comb begin
    z = 27'(part_re[op_slot(N_CMUL, OpZ, 0)]);
    if (z[26])
      pm_round = 12'((z + 27'h4000) >> 15);
    else
      pm_round = 12'((z + 27'h2000) >> 14);
    pm_carry = !pm_round[11];
    e_new = 8'(e_base) + (z[26] ? 8'sd26 : 8'sd25) + 8'(pm_carry);
  end

  ulc_clkgate u_p_new_gate (
    .clk    (clk),
    .enable (phase[ZArrival]),
    .scan_en(scan_en),
    .gclk   (p_new_clk)
  );

  always_ff @(posedge p_new_clk) begin
    if (e_new < 0)
      p_new <= 16'h0000;
    else if (e_new > 8'sd31)
      p_new <= 16'hFFFF;
    else
      p_new <= {5'(e_new), pm_round[10:0]};
  end

  // v = conj(y16) x, normalized to 16 bits over all sixteen parts
  logic [31:0] v_change;
  logic [4:0]  s_v_next;
  logic        s_v_clk;

  always_comb begin
    v_change = '0;
    for (int i = 0; i < 8; i++) begin
      v_change |= (v_word[i][32:1] ^ v_word[i][31:0]) | (v_word[i][65:34] ^ v_word[i][64:33]);
    end
    s_v_next = '0;
    for (int bit_index = 15; bit_index <= 31; bit_index++) begin
      if (v_change[bit_index])
        s_v_next = 5'(bit_index - 14);
    end
  end

  ulc_clkgate u_s_v_gate (
    .clk    (clk),
    .enable (phase[SvCycle]),
    .scan_en(scan_en),
    .gclk   (s_v_clk)
  );

  always_ff @(posedge s_v_clk) begin
    s_v <= s_v_next;
  end

  // V is kept whole and shifted to V16 on the way to the pool
  for (genvar i = 0; i < 8; i++) begin : v_selected
    localparam int Slot = op_slot(N_CMUL, OpV, i);
    localparam int Arrival = op_cycle(N_CMUL, OpV, i) + 3;

    logic        v_clk;
    logic [65:0] product;

    ulc_clkgate u_v_gate (
      .clk    (clk),
      .enable (phase[Arrival]),
      .scan_en(scan_en),
      .gclk   (v_clk)
    );

    always_ff @(posedge v_clk) begin
      product <= pool_p[66*Slot+:66];
    end

    assign v_word[i] = product;
  end

  // a = c w
  logic signed [29:0] a_re [8];
  logic signed [29:0] a_im [8];

  for (genvar i = 0; i < 8; i++) begin : g_a
    localparam int Slot = op_slot(N_CMUL, OpA, i);
    localparam int Arrival = op_cycle(N_CMUL, OpA, i) + 3;

    logic               a_clk;
    logic signed [29:0] product_re;
    logic signed [29:0] product_im;

    ulc_clkgate u_a_gate (
      .clk    (clk),
      .enable (phase[Arrival]),
      .scan_en(scan_en),
      .gclk   (a_clk)
    );

    always_ff @(posedge a_clk) begin
      product_re <= 30'(part_re[Slot]);
      product_im <= 30'(part_im[Slot]);
    end

    assign a_re[i] = product_re;
    assign a_im[i] = product_im;
  end

  // scale of G, 2^(E_n + s_y + s_v - 43), kept as a right shift of G x 2^24
  logic [6:0] g_exponent;
  logic [5:0] g_shift;
  logic       g_scale_clk;

  assign g_exponent = 7'd67 - 7'(p_new[15:11]) - 7'(s_y) - 7'(s_v);

  ulc_clkgate u_g_scale_gate (
    .clk    (clk),
    .enable (phase[GShiftCycle]),
    .scan_en(scan_en),
    .gclk   (g_scale_clk)
  );

  always_ff @(posedge g_scale_clk) begin
    g_shift <= g_exponent > 7'd52 ? 6'd52 : 6'(g_exponent);
  end

  // w' = c w + (P' conj(y)) x, one unit for each slot
  logic [29:0] slot_w [N_CMUL];

  function automatic logic signed [14:0] weight_part(input logic signed [27:0] g, input logic signed [29:0] a_part, input logic [5:0] shift);
    logic signed [51:0] g_wide;
    logic signed [30:0] g_scaled;
    logic signed [32:0] sum;
    logic signed [18:0] rounded;
    // a scaled G beyond 31 bits saturates W' whatever A is, so it is clamped there
    g_wide = $signed({g, 24'h000000}) >>> shift;
    if (g_wide > 52'sh3FFF_FFFF)
      g_scaled = 31'sh3FFF_FFFF;
    else if (g_wide < -52'sh4000_0000)
      g_scaled = -31'sh4000_0000;
    else
      g_scaled = 31'(g_wide);
    sum = 33'(a_part) + 33'(g_scaled) + 33'sh2000;
    rounded = 19'(sum >>> 14);
    if (rounded > 19'sh3FFF)
      return 15'sh3FFF;
    if (rounded < -19'sh4000)
      return -15'sh4000;
    return 15'(rounded);
  endfunction

  for (genvar j = 0; j < N_CMUL; j++) begin : g_unit
    logic signed [29:0] unit_a_re;
    logic signed [29:0] unit_a_im;

    always_comb begin
      unit_a_re = '0;
      unit_a_im = '0;
      for (int i = 0; i < 8; i++) begin
        if (op_slot(N_CMUL, OpG, i) == j && phase[op_cycle(N_CMUL, OpG, i) + 3]) begin
          unit_a_re |= a_re[i];
          unit_a_im |= a_im[i];
        end
      end
      slot_w[j] = {weight_part(28'(part_im[j]), unit_a_im, g_shift), weight_part(28'(part_re[j]), unit_a_re, g_shift)};
    end
  end

  // state writes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      w_write[i] = phase[op_cycle(N_CMUL, OpG, i) + 3];
      w_new[30*i+:30] = slot_w[op_slot(N_CMUL, OpG, i)];
    end
  end

  assign p_write = phase[LoopDone];

  // schedule checks
  // the state is written before the frame start that may take the next tracked snapshot,
  // the snapshot is read only within its own frame, and operands are ready when issued
  assert property (@(posedge clk) LoopDone < LoopBudget - 2);
  assert property (@(posedge clk) op_cycle(N_CMUL, OpV, 7) < FrameLength - 2 && BeamLast < FrameLength - 2);
  assert property (@(posedge clk) op_cycle(N_CMUL, OpZ, 0) >= RReady && op_cycle(N_CMUL, OpA, 0) >= RReady);
  assert property (@(posedge clk) op_cycle(N_CMUL, OpG, 0) > ZArrival && op_cycle(N_CMUL, OpG, 0) > SvCycle);
  assert property (@(posedge clk) op_cycle(N_CMUL, OpG, 0) + 3 > GShiftCycle && op_cycle(N_CMUL, OpA, 7) < op_cycle(N_CMUL, OpG, 7));

  // no update starts while another is in flight, and no slot is claimed twice
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(track_go && phase != '0));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) (beam_claim & track_claim) == '0);

endmodule
