module ulc_pol_seq
  import ulc_pol_pkg::*;
#(
  parameter int N_CMUL = 3
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cfg_valid,
  // KEXP is clamped to 1..10 by the ring node, so its upper bits stay zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        initialized,
  output logic        init_write,
  output logic [5:0]  init_address,
  output logic [15:0] init_p,
  input  logic        snap_valid,
  input  logic [5:0]  snap_sb,
  input  logic [3:0]  snap_sym,
  output logic        snap_release,
  input  logic        out_room,
  output logic        new_run,
  output logic        freeze,
  output logic        tracked,
  input  logic        hold,
  output logic        take,
  output logic        frame_go,
  output logic        track_go,
  output logic [3:0]  k
);

  localparam int TrackPeriod = N_CMUL == 2 ? 3 : 2;

  // initialization writes both SRAMs in full with the fetched P0
  logic       init_fetched;
  logic       init_done;
  logic [5:0] init_count;

  assign init_write = init_fetched && !init_done;
  assign init_address = init_count;
  assign initialized = init_done;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      init_fetched <= 1'b0;
      init_done <= 1'b0;
      init_count <= '0;
    end else if (init_write) begin
      init_count <= init_count + 1'b1;
      init_done <= init_count == 6'd63;
    end else if (cfg_valid) begin
      init_fetched <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !init_fetched)
      init_p <= cfg[31:16];
  end

  // frames
  logic [4:0] offset;
  logic       frame_start;
  logic       frame_taken;

  assign frame_start = init_done && offset == '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      offset <= '0;
    else if (init_done)
      offset <= offset == 5'(FrameLength - 1) ? '0 : offset + 1'b1;
  end

  // run and slot of the candidate snapshot
  logic        any_taken;
  logic [5:0]  last_sb;
  logic [3:0]  last_sym;
  logic [38:0] frozen;
  logic        slot_change;
  logic [1:0]  count;

  assign slot_change = !any_taken || (snap_sym >= 4'd7) != (last_sym >= 4'd7);
  assign new_run = !any_taken || snap_sb != last_sb || snap_sym != last_sym;
  assign freeze = new_run && (slot_change || (frozen & (39'(1) << snap_sb)) == '0);
  assign tracked = count == '0;
  assign take = frame_start && snap_valid && out_room && !hold;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      any_taken <= 1'b0;
      frozen <= '0;
      count <= '0;
    end else if (take) begin
      any_taken <= 1'b1;
      if (slot_change)
        frozen <= 39'(1) << snap_sb;
      else
        frozen <= frozen | 39'(1) << snap_sb;
      count <= count == 2'(TrackPeriod - 1) ? '0 : count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      last_sb <= snap_sb;
      last_sym <= snap_sym;
    end
    if (take && slot_change)
      k <= cfg[3:0];
  end

  // frame steps
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_taken <= 1'b0;
      frame_go <= 1'b0;
      track_go <= 1'b0;
    end else begin
      frame_go <= take;
      track_go <= take && tracked;
      if (take)
        frame_taken <= 1'b1;
      else if (snap_release)
        frame_taken <= 1'b0;
    end
  end

  assign snap_release = frame_taken && offset == 5'(FrameLength - 1);

endmodule
