module ulc_cmul (
  input  logic        clk,
  input  logic        conj,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [65:0] p
);

  // operands
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic               conj_0;

  always_ff @(posedge clk) begin
    a_re <= a[15:0];
    a_im <= a[31:16];
    b_re <= b[15:0];
    b_im <= b[31:16];
    conj_0 <= conj;
  end

  // partial products, second operand split into a signed high and an unsigned low byte
  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;
  logic               conj_1;

  always_ff @(posedge clk) begin
    rr_high <= 24'(a_re) * 24'($signed(b_re[15:8]));
    rr_low <= 24'(a_re) * 24'($signed({1'b0, b_re[7:0]}));
    ii_high <= 24'(a_im) * 24'($signed(b_im[15:8]));
    ii_low <= 24'(a_im) * 24'($signed({1'b0, b_im[7:0]}));
    ri_high <= 24'(a_re) * 24'($signed(b_im[15:8]));
    ri_low <= 24'(a_re) * 24'($signed({1'b0, b_im[7:0]}));
    ir_high <= 24'(a_im) * 24'($signed(b_re[15:8]));
    ir_low <= 24'(a_im) * 24'($signed({1'b0, b_re[7:0]}));
    conj_1 <= conj_0;
  end

  // sums, a negated term is inverted here and its two increments added as a constant
  logic signed [32:0] ii_high_term;
  logic signed [32:0] ii_low_term;
  logic signed [32:0] ri_high_term;
  logic signed [32:0] ri_low_term;
  logic signed [32:0] re_correction;
  logic signed [32:0] im_correction;
  logic signed [32:0] re;
  logic signed [32:0] im;

  always_comb begin
    ii_high_term = 33'(ii_high) <<< 8;
    ii_low_term = 33'(ii_low);
    ri_high_term = 33'(ri_high) <<< 8;
    ri_low_term = 33'(ri_low);
    re_correction = '0;
    im_correction = '0;
    if (conj_1) begin
      ri_high_term = ~ri_high_term;
      ri_low_term = ~ri_low_term;
      im_correction = 33'sd2;
    end else begin
      ii_high_term = ~ii_high_term;
      ii_low_term = ~ii_low_term;
      re_correction = 33'sd2;
    end
    re = (33'(rr_high) <<< 8) + 33'(rr_low) + ii_high_term + ii_low_term + re_correction;
    im = (33'(ir_high) <<< 8) + 33'(ir_low) + ri_high_term + ri_low_term + im_correction;
  end

  always_ff @(posedge clk) begin
    p <= {im, re};
  end

endmodule
