module ulc_ring_node #(
  parameter logic [15:0]         ID        = 16'h0C01,
  parameter int                  HOLDOFF   = 0,
  parameter int                  NCFG      = 2,
  parameter logic [NCFG*16-1:0]  CFG_RESET = '0,
  parameter logic [NCFG*16-1:0]  CFG_MIN   = '0,
  parameter logic [NCFG*16-1:0]  CFG_MAX   = '1,
  parameter int                  NSTAT     = 2
) (
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [7:0]          ring_in,
  input  logic                ring_in_sof,
  output logic [7:0]          ring_out,
  output logic                ring_out_sof,
  input  logic                clk,
  input  logic                core_rst_n,
  output logic [NCFG*16-1:0]  cfg,
  output logic                cfg_valid,
  input  logic [NSTAT*16-1:0] stat
);

  localparam logic [5:0] StatBase = 6'd8;

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    for (int b = 1; b < 31; b++) begin
      if (value >= (1 << b))
        bits = b + 1;
    end
    return bits;
  endfunction

  // ring reset
  logic ring_reset_n;

  ulc_sync u_ring_reset_sync (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_reset_n)
  );

  // holdoff after release
  logic accept;

  if (HOLDOFF > 0) begin : g_holdoff
    localparam int Width = bits_for(HOLDOFF);

    logic [Width-1:0] holdoff_count;

    always_ff @(posedge ring_clk) begin
      if (!ring_reset_n)
        holdoff_count <= Width'(HOLDOFF);
      else if (holdoff_count != '0)
        holdoff_count <= holdoff_count - 1'b1;
    end

    assign accept = holdoff_count == '0;
  end else begin : g_no_holdoff
    assign accept = 1'b1;
  end

  // frame position
  logic expect_byte1;
  logic expect_byte2;
  logic expect_byte3;
  logic at_byte1;
  logic at_byte2;
  logic at_byte3;
  logic selected;
  logic dropping;
  logic drop_byte;

  assign at_byte1 = expect_byte1 && !ring_in_sof;
  assign at_byte2 = expect_byte2 && !ring_in_sof;
  assign at_byte3 = expect_byte3 && !ring_in_sof;
  assign drop_byte = ring_in_sof ? !accept : dropping;

  // a frame whose first byte arrives in reset stays dropped until the next sof
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      expect_byte1 <= 1'b0;
      expect_byte2 <= 1'b0;
      expect_byte3 <= 1'b0;
      selected <= 1'b0;
      dropping <= 1'b1;
    end else begin
      expect_byte1 <= ring_in_sof;
      expect_byte2 <= at_byte1;
      expect_byte3 <= at_byte2;
      if (ring_in_sof) begin
        selected <= accept && ring_in == 8'd0;
        dropping <= !accept;
      end
    end
  end

  // command and data bytes
  logic [5:0]  address;
  logic        write_frame;
  logic [7:0]  byte_hold;
  logic [15:0] read_word;
  logic [15:0] write_word;

  always_ff @(posedge ring_clk) begin
    if (at_byte1) begin
      address <= ring_in[5:0];
      write_frame <= ring_in[7];
    end
    if (at_byte2) begin
      byte_hold <= write_frame ? ring_in : read_word[15:8];
    end
  end

  assign write_word = {ring_in, byte_hold};

  // settings
  logic [NCFG*16-1:0] cfg_ring;
  logic [NCFG-1:0]    cfg_written;
  logic               cfg_start;
  logic               cfg_take;

  // each setting keeps only the bits that its reset value and ceiling can reach
  for (genvar i = 0; i < NCFG; i++) begin : g_cfg
    localparam logic [15:0] Floor = CFG_MIN[i*16+:16];
    localparam logic [15:0] Ceiling = CFG_MAX[i*16+:16];
    localparam logic [15:0] Reset = CFG_RESET[i*16+:16];
    localparam logic [15:0] Largest = Ceiling > Reset ? Ceiling : Reset;
    localparam int Width = bits_for(int'(Largest));

    logic [15:0]      floored;
    logic [Width-1:0] clamped;
    logic [Width-1:0] setting;
    logic [Width-1:0] held;
    logic [Width-1:0] copy;

    if (Floor == 16'h0000) begin : g_no_floor
      assign floored = write_word;
    end else begin : g_floor
      assign floored = write_word < Floor ? Floor : write_word;
    end

    if (Ceiling == 16'hFFFF) begin : g_no_ceiling
      assign clamped = Width'(floored);
    end else begin : g_ceiling
      assign clamped = floored > Ceiling ? Width'(Ceiling) : Width'(floored);
    end

    assign cfg_written[i] = selected && at_byte3 && write_frame && address == 6'(i + 1);

    always_ff @(posedge ring_clk) begin
      if (!ring_reset_n)
        setting <= Width'(Reset);
      else if (cfg_written[i])
        setting <= clamped;
    end

    // the held word changes only while both request and acknowledge are low
    always_ff @(posedge ring_clk) begin
      if (cfg_start)
        held <= setting;
    end

    always_ff @(posedge clk) begin
      if (cfg_take)
        copy <= held;
    end

    assign cfg_ring[i*16+:16] = 16'(setting);
    assign cfg[i*16+:16] = 16'(copy);
  end

  // register read
  logic [NSTAT*16-1:0] stat_ring;

  always_comb begin
    read_word = 16'h0000;
    if (address == 6'd0)
      read_word = ID;
    for (int i = 0; i < NCFG; i++) begin
      if (address == 6'(i + 1))
        read_word = cfg_ring[i*16+:16];
    end
    for (int i = 0; i < NSTAT; i++) begin
      if (address == StatBase + 6'(i))
        read_word = stat_ring[i*16+:16];
    end
  end

  // outgoing byte
  logic [7:0] byte_next;

  always_comb begin
    byte_next = ring_in;
    if (ring_in_sof)
      byte_next = ring_in - 8'd1;
    else if (selected && at_byte1)
      byte_next = ring_in | 8'h40;
    else if (selected && at_byte2 && !write_frame)
      byte_next = read_word[7:0];
    else if (selected && at_byte3 && !write_frame)
      byte_next = byte_hold;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || drop_byte) begin
      ring_out <= 8'h00;
      ring_out_sof <= 1'b0;
    end else begin
      ring_out <= byte_next;
      ring_out_sof <= ring_in_sof;
    end
  end

  // settings transfer, ring side
  logic cfg_req;
  logic cfg_ack;
  logic cfg_ack_sync;
  logic cfg_valid_sync;
  logic cfg_pending;

  ulc_sync u_cfg_ack_sync (
    .clk(ring_clk),
    .d  (cfg_ack),
    .q  (cfg_ack_sync)
  );

  ulc_sync u_cfg_valid_sync (
    .clk(ring_clk),
    .d  (cfg_valid),
    .q  (cfg_valid_sync)
  );

  // a core without a valid copy asks for one by its low cfg_valid
  assign cfg_start = ring_reset_n && !cfg_req && !cfg_ack_sync && (cfg_pending || !cfg_valid_sync);

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      cfg_req <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      if (cfg_start)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;
      if (cfg_written != '0)
        cfg_pending <= 1'b1;
      else if (cfg_start)
        cfg_pending <= 1'b0;
    end
  end

  // settings transfer, core side
  logic cfg_req_sync;
  logic ring_released;

  ulc_sync u_cfg_req_sync (
    .clk(clk),
    .d  (cfg_req),
    .q  (cfg_req_sync)
  );

  // the core takes no settings while ring_rst_n is low, because until the ring's own reset
  // acts the ring side runs from its power-up state and can send a setting that was never reset
  ulc_sync u_ring_release_sync (
    .clk(clk),
    .d  (ring_rst_n),
    .q  (ring_released)
  );

  assign cfg_take = core_rst_n && ring_released && cfg_req_sync && !cfg_ack;

  // the acknowledge is high in reset, so a transfer that started before the core reset is never taken
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b1;
      cfg_valid <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
      if (cfg_take)
        cfg_valid <= 1'b1;
    end
  end

  // status transfer, core side
  logic                stat_req;
  logic                stat_ack;
  logic                stat_ack_sync;
  logic                stat_start;
  logic [NSTAT*16-1:0] stat_hold;

  ulc_sync u_stat_ack_sync (
    .clk(clk),
    .d  (stat_ack),
    .q  (stat_ack_sync)
  );

  assign stat_start = core_rst_n && !stat_req && !stat_ack_sync;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      stat_req <= 1'b0;
    else if (stat_start)
      stat_req <= 1'b1;
    else if (stat_ack_sync)
      stat_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (stat_start)
      stat_hold <= stat;
  end

  // status transfer, ring side
  logic stat_req_sync;
  logic stat_take;

  ulc_sync u_stat_req_sync (
    .clk(ring_clk),
    .d  (stat_req),
    .q  (stat_req_sync)
  );

  assign stat_take = stat_req_sync && !stat_ack;

  // status reads 0 while the core is in reset or fetching its settings, as the core's own counters do
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      stat_ack <= 1'b0;
      stat_ring <= '0;
    end else begin
      stat_ack <= stat_req_sync;
      if (!cfg_valid_sync)
        stat_ring <= '0;
      else if (stat_take)
        stat_ring <= stat_hold;
    end
  end

endmodule
