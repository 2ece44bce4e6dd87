package ulc_tb_pkg;

  // ring registers
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_KEXP = 6'h01;
  localparam logic [5:0] ADDRESS_RHO = 6'h01;
  localparam logic [5:0] ADDRESS_P0 = 6'h02;
  localparam logic [5:0] ADDRESS_REV = 6'h03;
  localparam logic [5:0] ADDRESS_TAGERR = 6'h08;
  localparam logic [5:0] ADDRESS_POL_STATUS = 6'h09;
  localparam logic [5:0] ADDRESS_MISMATCH0 = 6'h08;
  localparam logic [5:0] ADDRESS_MISMATCH1 = 6'h09;
  localparam logic [5:0] ADDRESS_TOP_STATUS = 6'h0A;

  localparam logic [15:0] ID_POL = 16'h0C01;
  localparam logic [15:0] ID_TOP = 16'h0C00;
  localparam logic [15:0] RESET_KEXP = 16'd5;
  localparam logic [15:0] RESET_P0 = 16'h8000;
  localparam logic [15:0] RESET_RHO = 16'd3277;

  // metal revision of every node; address 0x03 holds no register on the base layers and reads 0
  localparam logic [15:0] METAL_REVISION = 16'h0000;

  int errors = 0;

  // print the verdict before $error, because Verilator stops inside $error.
  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      $display("BENCH FAIL %s", message);
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned seed_state(int seed, int salt);
    int unsigned value;
    value = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (salt + 1);
    if (value == 0)
      value = 1;
    return next_random(next_random(value));
  endfunction

  function automatic logic [15:0] clamp_kexp(logic [15:0] value);
    if (value < 1)
      return 16'd1;
    if (value > 10)
      return 16'd10;
    return value;
  endfunction

  function automatic logic [15:0] clamp_rho(logic [15:0] value);
    if (value < 128)
      return 16'd128;
    if (value > 32767)
      return 16'd32767;
    return value;
  endfunction

endpackage
