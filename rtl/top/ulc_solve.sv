module ulc_solve (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] phase,
  input  logic        slot_start,
  input  logic        slot_bank,
  input  logic [15:0] rho,
  input  logic        start,
  input  logic        start_bank,
  input  logic [5:0]  start_sb,
  input  logic [63:0] ac_word,
  input  logic [63:0] b_word,
  output logic [31:0] mul_a,
  output logic [31:0] mul_b,
  output logic        mul_conj,
  input  logic [63:0] product,
  output logic        write_request,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [1:0]  bank_busy
);

  // a solve starts in phase 5, overlaps the next one from phase 5 of the following frame and writes in phase 3 two frames later
  localparam int PhaseStart = 5;
  localparam int PhaseSelect = 7;
  localparam int PhaseScale = 8;
  localparam int PhaseRho = 9;
  localparam int PhaseAc = 10;
  localparam int PhaseBb = 11;
  localparam int PhaseD = 12;
  localparam int PhaseDd = 13;
  localparam int PhaseDb = 14;
  localparam int PhaseSum = 15;
  localparam int PhaseDen = 0;
  localparam int PhaseLead = 1;
  localparam int PhaseNormalize = 2;
  localparam int PhaseNr = 15;
  localparam int PhaseOr = 0;
  localparam int PhaseWrite = 2;
  localparam int PhaseStore = 3;

  localparam logic [15:0] Unit = 16'd16384;

  logic signed [32:0] product_re;
  logic signed [30:0] product_im;

  assign product_re = product[32:0];
  assign product_im = product[63:33];

  // rho of each bank, taken at the start of its slot
  logic [15:0] rho_bank [2];

  always_ff @(posedge clk) begin
    if (slot_start)
      rho_bank[slot_bank] <= rho;
  end

  // three stages in flight: read to normalize, reciprocal to products, products to write
  logic valid_a;
  logic valid_b;
  logic valid_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else begin
      if (phase[PhaseStart])
        valid_a <= start;
      if (phase[PhaseNormalize]) begin
        valid_b <= valid_a;
        valid_a <= 1'b0;
      end
      if (phase[PhaseOr]) begin
        valid_c <= valid_b;
        valid_b <= 1'b0;
      end
      if (phase[PhaseStore])
        valid_c <= 1'b0;
    end
  end

  // datapath on a gated clock
  logic solve_clk;

  ulc_clkgate u_solve_gate (
    .clk    (clk),
    .enable (start || valid_a || valid_b || valid_c),
    .scan_en(scan_en),
    .gclk   (solve_clk)
  );

  // stage a: tags
  logic       bank_a;
  logic [5:0] sb_a;

  always_ff @(posedge solve_clk) begin
    if (phase[PhaseStart]) begin
      bank_a <= start_bank;
      sb_a <= start_sb;
    end
  end

  // stronger polarization and the scale of the sums
  logic [29:0]        sum_a;
  logic [29:0]        sum_c;
  logic [3:0]         sum_exp;
  logic signed [31:0] sum_bre;
  logic signed [31:0] sum_bim;
  logic [4:0]         lead_a;
  logic [4:0]         lead_c;
  logic               k_a;
  logic [4:0]         lead;
  logic               trivial_a;

  assign sum_a = ac_word[29:0];
  assign sum_c = ac_word[59:30];
  assign sum_exp = ac_word[63:60];
  assign sum_bre = b_word[31:0];
  assign sum_bim = b_word[63:32];

  // a + c < 256 with exp = 0, the floor below which the unit vector is taken
  logic small_sum;

  assign small_sum = sum_a[29:8] == '0 && sum_c[29:8] == '0 && 9'(sum_a[7:0]) + 9'(sum_c[7:0]) < 9'd256;

  // floor(log2 max(a, c)) as the larger of the two leading ones, to keep the compare off the path
  always_comb begin
    lead_a = '0;
    lead_c = '0;
    for (int i = 0; i < 30; i++) begin
      if (sum_a[i])
        lead_a = 5'(i);
      if (sum_c[i])
        lead_c = 5'(i);
    end
  end

  always_ff @(posedge solve_clk) begin
    if (phase[PhaseSelect]) begin
      k_a <= sum_c > sum_a;
      lead <= lead_c > lead_a ? lead_c : lead_a;
      trivial_a <= (sum_a == '0 && sum_c == '0) || (sum_exp == '0 && small_sum);
    end
  end

  // scaled sums, max(a, c) in [2^13, 2^14)
  logic [14:0]        wide_a;
  logic [14:0]        wide_c;
  logic signed [15:0] wide_bre;
  logic signed [15:0] wide_bim;
  logic [14:0]        scaled_a;
  logic [14:0]        scaled_c;
  logic signed [15:0] scaled_bre;
  logic signed [15:0] scaled_bim;

  assign wide_a = 15'({sum_a, 13'h0} >> lead);
  assign wide_c = 15'({sum_c, 13'h0} >> lead);
  assign wide_bre = 16'($signed({sum_bre, 13'h0}) >>> lead);
  assign wide_bim = 16'($signed({sum_bim, 13'h0}) >>> lead);

  always_ff @(posedge solve_clk) begin
    if (phase[PhaseScale]) begin
      scaled_a <= wide_a;
      scaled_c <= wide_c;
      scaled_bre <= wide_bre;
      scaled_bim <= wide_bim;
    end
  end

  // d = rho (A' + C') / 2, taken straight from the product in its arrival phase
  logic [14:0] half_sum;
  logic [14:0] d_now;
  logic [14:0] d;

  assign half_sum = 15'((16'(scaled_a) + 16'(scaled_c)) >> 1);
  assign d_now = product_re[29:15];

  always_ff @(posedge solve_clk) begin
    if (phase[PhaseD])
      d <= d_now;
  end

  // F = max(A'C' - |B'|^2, 0), N and Den, all below 2^30 since A', C' and D lie below 2^14;
  // the A'D, C'D product carries the stronger polarization in its real part, so N needs no select
  logic [27:0]        ac;
  logic [27:0]        f;
  logic [29:0]        den_partial;
  logic [29:0]        numerator;
  logic [29:0]        den;
  logic signed [29:0] off_full_re;
  logic signed [29:0] off_full_im;

  always_ff @(posedge solve_clk) begin
    if (phase[PhaseDd])
      ac <= product_re[27:0];
    if (phase[PhaseDb])
      f <= 33'(ac) > product_re ? 28'(33'(ac) - product_re) : '0;
    if (phase[PhaseSum]) begin
      den_partial <= 30'(f) + product_re[29:0] + product_im[29:0];
      numerator <= 30'(f) + product_re[29:0];
    end
    if (phase[PhaseDen])
      den <= den_partial + product_re[29:0];
    if (phase[PhaseLead]) begin
      off_full_re <= product_re[29:0];
      off_full_im <= product_im[29:0];
    end
  end

  // L = floor(log2 Den), which lies in 17 to 29 unless the solve is trivial
  logic [4:0] den_lead;
  logic [3:0] shift;

  always_comb begin
    den_lead = '0;
    for (int i = 0; i < 30; i++) begin
      if (den[i])
        den_lead = 5'(i);
    end
  end

  always_ff @(posedge solve_clk) begin
    if (phase[PhaseLead])
      shift <= 4'(den_lead - 5'd14);
  end

  // stage b: Dn, Nk and O, scaled by 2^(15 - L) and 2^(14 - L)
  logic               bank_b;
  logic [5:0]         sb_b;
  logic               k_b;
  logic               trivial_b;
  logic [15:0]        den_norm;
  logic [14:0]        numerator_norm;
  logic signed [15:0] off_re;
  logic signed [15:0] off_im;
  logic [15:0]        den_shifted;
  logic [14:0]        numerator_shifted;
  logic signed [15:0] off_shifted_re;
  logic signed [15:0] off_shifted_im;

  assign den_shifted = 16'({den, 1'b0} >> shift);
  assign numerator_shifted = 15'(numerator >> shift);
  assign off_shifted_re = 16'(off_full_re >>> shift);
  assign off_shifted_im = 16'(off_full_im >>> shift);

  always_ff @(posedge solve_clk) begin
    if (phase[PhaseNormalize]) begin
      bank_b <= bank_a;
      sb_b <= sb_a;
      k_b <= k_a;
      trivial_b <= trivial_a;
      den_norm <= den_shifted;
      numerator_norm <= numerator_shifted;
      off_re <= off_shifted_re;
      off_im <= off_shifted_im;
    end
  end

  // R = recip(Dn), steady from phase 10 until the next Dn arrives
  logic [14:0] recip;

  ulc_recip u_recip (
    .clk(solve_clk),
    .d  (den_norm),
    .r  (recip)
  );

  // stage c: weights
  logic               bank_c;
  logic [5:0]         sb_c;
  logic               k_c;
  logic               trivial_c;
  logic signed [15:0] diag;
  logic [31:0]        diag_weight;
  logic [31:0]        off_weight;

  always_ff @(posedge solve_clk) begin
    if (phase[PhaseOr]) begin
      bank_c <= bank_b;
      sb_c <= sb_b;
      k_c <= k_b;
      trivial_c <= trivial_b;
    end
    if (phase[PhaseWrite])
      diag <= product_re[30:15];
  end

  assign diag_weight = trivial_c ? {16'h0, Unit} : {16'h0, diag};
  assign off_weight = trivial_c ? '0 : {product_im[30:15], product_re[30:15]};

  // the result goes to the weight bank of the next slot
  assign write_request = valid_c && phase[PhaseWrite];
  assign write_address = {!bank_c, sb_c};
  assign write_data = k_c ? {diag_weight, off_weight} : {off_weight, diag_weight};

  // multiplier operands
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    mul_conj = 1'b0;
    if (valid_a && phase[PhaseRho]) begin
      mul_a = {16'h0, 1'b0, half_sum};
      mul_b = {16'h0, rho_bank[bank_a]};
    end
    if (valid_a && phase[PhaseAc]) begin
      mul_a = {16'h0, 1'b0, scaled_a};
      mul_b = {16'h0, 1'b0, scaled_c};
    end
    if (valid_a && phase[PhaseBb]) begin
      mul_a = {scaled_bim, scaled_bre};
      mul_b = {scaled_bim, scaled_bre};
      mul_conj = 1'b1;
    end
    if (valid_a && phase[PhaseD]) begin
      mul_a = k_a ? {1'b0, scaled_a, 1'b0, scaled_c} : {1'b0, scaled_c, 1'b0, scaled_a};
      mul_b = {16'h0, 1'b0, d_now};
    end
    if (valid_a && phase[PhaseDd]) begin
      mul_a = {16'h0, 1'b0, d};
      mul_b = {16'h0, 1'b0, d};
    end
    if (valid_a && phase[PhaseDb]) begin
      mul_a = {16'h0, 1'b0, d};
      mul_b = {scaled_bim, scaled_bre};
      mul_conj = !k_a;
    end
    if (valid_b && phase[PhaseNr]) begin
      mul_a = {16'h0, 1'b0, numerator_norm};
      mul_b = {16'h0, 1'b0, recip};
    end
    if (valid_b && phase[PhaseOr]) begin
      mul_a = {off_im, off_re};
      mul_b = {16'h0, 1'b0, recip};
    end
  end

  assign bank_busy[0] = (valid_a && !bank_a) || (valid_b && !bank_b) || (valid_c && !bank_c);
  assign bank_busy[1] = (valid_a && bank_a) || (valid_b && bank_b) || (valid_c && bank_c);

endmodule
