module ulc_pol_in (
  input  logic         clk,
  input  logic         reset_pin_n,  // assertions only, off until the first reset has acted
  input  logic         rst_sync_n,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [63:0]  fe_data,
  input  logic         fe_valid,
  output logic         fe_ready,
  input  logic         fe_first,
  input  logic [5:0]   fe_sb,
  input  logic [3:0]   fe_sym,
  output logic         snap_valid,
  output logic [255:0] snap_data,
  output logic [5:0]   snap_sb,
  output logic [3:0]   snap_sym,
  input  logic         snap_release,
  output logic [15:0]  tag_errors
);

  // port registers
  logic        ready;
  logic        beat;
  logic [63:0] beat_data;
  logic        beat_first;
  logic [5:0]  beat_sb;
  logic [3:0]  beat_sym;

  // the synchronized reset drops the ready at once, one cycle before the core registers clear
  assign fe_ready = ready && rst_sync_n;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      beat <= 1'b0;
    else
      beat <= fe_valid && fe_ready;
  end

  always_ff @(posedge clk) begin
    beat_data <= fe_data;
    beat_first <= fe_first;
    beat_sb <= fe_sb;
    beat_sym <= fe_sym;
  end

  // assembly into one of two buffers
  logic       write_slot;
  logic       read_slot;
  logic [1:0] full;
  logic       assembling;
  logic [1:0] quarter;
  logic       start_beat;
  logic       next_beat;
  logic       complete;

  assign start_beat = beat && beat_first;
  assign next_beat = beat && !beat_first && assembling;
  assign complete = next_beat && quarter == 2'd3;

  logic [255:0] buffer_data [2];
  logic [5:0]   buffer_sb [2];
  logic [3:0]   buffer_sym [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic [255:0] data;
    logic [5:0]   sb;
    logic [3:0]   sym;

    for (genvar part = 0; part < 4; part++) begin : g_quarter
      logic        quarter_clk;
      logic [63:0] quarter_data;

      ulc_clkgate u_gate (
        .clk    (clk),
        .enable (write_slot == slot && (part == 0 ? start_beat : next_beat && quarter == part)),
        .scan_en(scan_en),
        .gclk   (quarter_clk)
      );

      always_ff @(posedge quarter_clk) begin
        quarter_data <= beat_data;
      end

      assign data[64*part+:64] = quarter_data;
    end

    always_ff @(posedge clk) begin
      if (start_beat && write_slot == slot) begin
        sb <= beat_sb;
        sym <= beat_sym;
      end
    end

    assign buffer_data[slot] = data;
    assign buffer_sb[slot] = sb;
    assign buffer_sym[slot] = sym;
  end

  // checks on a complete snapshot
  logic [5:0] first_sb;
  logic [3:0] first_sym;
  logic       first_seen;
  logic       dropping;
  logic       bad_tag;
  logic       drop;

  assign bad_tag = buffer_sb[write_slot] > 6'd38 || buffer_sym[write_slot] > 4'd13;
  assign drop = dropping && (!first_seen || (buffer_sb[write_slot] == first_sb && buffer_sym[write_slot] == first_sym));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      first_seen <= 1'b0;
      dropping <= 1'b1;
      tag_errors <= '0;
    end else if (complete) begin
      if (bad_tag) begin
        if (tag_errors != 16'hFFFF)
          tag_errors <= tag_errors + 1'b1;
      end else if (dropping) begin
        first_seen <= 1'b1;
        dropping <= drop;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !bad_tag && !first_seen) begin
      first_sb <= buffer_sb[write_slot];
      first_sym <= buffer_sym[write_slot];
    end
  end

  // buffer control
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      full <= '0;
      assembling <= 1'b0;
      quarter <= '0;
    end else begin
      if (start_beat) begin
        assembling <= 1'b1;
        quarter <= 2'd1;
      end else if (next_beat) begin
        assembling <= !complete;
        quarter <= quarter + 1'b1;
      end
      if (complete && !bad_tag && !drop) begin
        full[write_slot] <= 1'b1;
        write_slot <= !write_slot;
      end
      if (snap_release) begin
        full[read_slot] <= 1'b0;
        read_slot <= !read_slot;
      end
    end
  end

  // ready, counting in beats every beat that may still land in the buffers
  logic [3:0] committed;

  assign committed = {full[1] && full[0], full[1] ^ full[0], 2'b00} + (assembling ? 4'(quarter) : 4'd0) + 4'(beat) + 4'(ready);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || !core_rst_n)
      ready <= 1'b0;
    else
      ready <= enable && committed < 4'd8;
  end

  assign snap_valid = full[read_slot];
  assign snap_data = buffer_data[read_slot];
  assign snap_sb = buffer_sb[read_slot];
  assign snap_sym = buffer_sym[read_slot];

  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(beat && !beat_first && assembling && full[write_slot]));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(start_beat && full[write_slot]));

endmodule
