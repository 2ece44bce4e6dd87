module ulc_recip (
  input  logic        clk,
  input  logic [15:0] d,
  output logic [14:0] r
);

  function automatic logic [15:0] seed(input int index);
    int divisor;
    divisor = 129 + 2 * index;
    return 16'(((1 << 24) + divisor) / (2 * divisor));
  endfunction

  typedef logic [15:0] seed_table_t [64];

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    for (int i = 0; i < 64; i++)
      table_value[i] = seed(i);
    return table_value;
  endfunction

  localparam seed_table_t SeedTable = seed_table();

  // seed
  logic [15:0] d_1;
  logic [15:0] s0_1;

  always_ff @(posedge clk) begin
    d_1 <= d;
    s0_1 <= SeedTable[d[14:9]];
  end

  // d x s0 modulo 2^25, which is all the error needs
  logic [16:0] ds_high_2;
  logic [24:0] ds_low_2;
  logic [15:0] s0_2;

  always_ff @(posedge clk) begin
    ds_high_2 <= d_1 * s0_1[15:8];
    ds_low_2 <= d_1 * s0_1[7:0];
    s0_2 <= s0_1;
  end

  logic [24:0] ds_3;
  logic [15:0] s0_3;

  always_ff @(posedge clk) begin
    ds_3 <= {ds_high_2, 8'h00} + ds_low_2;
    s0_3 <= s0_2;
  end

  // error, which lies within 25 bits, so 2^31 drops out modulo 2^25
  logic signed [15:0] e16_4;
  logic [15:0]        s0_4;

  always_ff @(posedge clk) begin
    e16_4 <= 16'((25'h0 - ds_3) >> 9);
    s0_4 <= s0_3;
  end

  // s0 x e16, split on e16's bytes; the low product's bits 7:0 cannot carry past bit 7
  logic signed [24:0] se_high_5;
  logic [16:0]        se_low_5;
  logic [15:0]        s0_5;

  always_ff @(posedge clk) begin
    se_high_5 <= $signed({1'b0, s0_4}) * $signed(e16_4[15:8]);
    se_low_5 <= 17'((24'(s0_4) * 24'(e16_4[7:0])) >> 8);
    s0_5 <= s0_4;
  end

  // only floor(s0 x e16 / 2^22) is kept, which lies within [-503, 504]
  logic signed [10:0] se_6;
  logic [15:0]        s0_6;

  always_ff @(posedge clk) begin
    se_6 <= 11'((se_high_5 + $signed({8'h00, se_low_5})) >>> 14);
    s0_6 <= s0_5;
  end

  // newton step, where R16 peaks at 65532, so the clamp at 32767 never acts
  always_ff @(posedge clk) begin
    r <= 15'((s0_6 + 16'(se_6)) >> 1);
  end

endmodule
