module ulc_pol_state (
  input  logic         clk,
  input  logic         reset_pin_n,  // assertions only, off until the first reset has acted
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         init_write,
  input  logic [5:0]   init_address,
  input  logic [15:0]  init_p,
  input  logic [5:0]   sb,
  input  logic         new_run,
  input  logic         freeze,
  input  logic         tracked,
  output logic         hold,
  input  logic         take,
  output logic [239:0] track_w,
  output logic [15:0]  track_p,
  input  logic [7:0]   w_write,
  input  logic [239:0] w_new,
  input  logic         p_write,
  input  logic [15:0]  p_new,
  output logic [239:0] beam_w
);

  localparam logic [29:0] WeightInit = {15'd0, 15'd2896};

  // working and previous registers, swapped by index
  logic [255:0] word [2];
  logic [5:0]   word_sb [2];
  logic [1:0]   valid;
  logic [1:0]   busy;
  logic         current;
  logic         track_index;

  // at a frame start the run's state comes from the current register, the previous one or the working SRAM
  logic hit_current;
  logic hit_previous;
  logic miss;

  assign hit_current = valid[current] && word_sb[current] == sb;
  assign hit_previous = valid[!current] && word_sb[!current] == sb;
  assign miss = !hit_current && !hit_previous;

  // an update in flight holds a run that freezes from its register or must write that register back.
  // A run that only continues in a busy register goes on, since the next tracked snapshot comes after the write.
  always_comb begin
    if (hit_current)
      hold = new_run && freeze && busy[current];
    else if (hit_previous)
      hold = new_run && freeze && busy[!current];
    else
      hold = new_run && busy[!current];
  end

  logic       load_1;
  logic       swap_1;
  logic       miss_1;
  logic       freeze_1;
  logic       tracked_1;
  logic [5:0] sb_1;
  logic       freeze_2;
  logic [5:0] sb_2;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_1 <= 1'b0;
      tracked_1 <= 1'b0;
      freeze_2 <= 1'b0;
    end else begin
      load_1 <= take && new_run;
      tracked_1 <= take && tracked;
      freeze_2 <= load_1 && freeze_1;
    end
  end

  always_ff @(posedge clk) begin
    swap_1 <= hit_previous;
    miss_1 <= miss;
    freeze_1 <= freeze;
    sb_1 <= sb;
    sb_2 <= sb_1;
  end

  // SRAM ports
  logic         work_read;
  logic         write_back;
  logic         work_ce;
  logic         work_we;
  logic [5:0]   work_address;
  logic [255:0] work_wdata;
  logic [255:0] work_rdata;
  logic         frozen_read;
  logic         frozen_ce;
  logic         frozen_we;
  logic [5:0]   frozen_address;
  logic [255:0] frozen_wdata;
  // the frozen SRAM's P field is written but never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] frozen_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] init_word;

  assign init_word = {init_p, {8{WeightInit}}};
  assign work_read = take && new_run && miss;
  assign write_back = load_1 && miss_1 && valid[!current];
  assign frozen_read = take && new_run && !freeze;

  // the write-back follows the read of the new run by one cycle
  assign work_ce = init_write || work_read || write_back;
  assign work_we = init_write || write_back;
  assign work_address = init_write ? init_address : write_back ? word_sb[!current] : sb;
  assign work_wdata = init_write ? init_word : word[!current];

  assign frozen_ce = init_write || frozen_read || freeze_2;
  assign frozen_we = init_write || freeze_2;
  assign frozen_address = init_write ? init_address : freeze_2 ? sb_2 : sb;
  assign frozen_wdata = init_write ? init_word : {16'h0000, beam_w};

  ulc_sram_64x256 u_work_ram (
    .clk  (clk),
    .ce   (work_ce),
    .we   (work_we),
    .addr (work_address),
    .wdata(work_wdata),
    .rdata(work_rdata)
  );

  ulc_sram_64x256 u_frozen_ram (
    .clk  (clk),
    .ce   (frozen_ce),
    .we   (frozen_we),
    .addr (frozen_address),
    .wdata(frozen_wdata),
    .rdata(frozen_rdata)
  );

  // register control, one cycle after the frame start
  logic next_current;
  logic load_word;

  assign next_current = load_1 && (swap_1 || miss_1) ? !current : current;
  assign load_word = load_1 && miss_1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid <= '0;
      busy <= '0;
      current <= 1'b0;
      track_index <= 1'b0;
    end else begin
      current <= next_current;
      if (load_word)
        valid[!current] <= 1'b1;
      if (tracked_1) begin
        busy[next_current] <= 1'b1;
        track_index <= next_current;
      end else if (p_write) begin
        busy[track_index] <= 1'b0;
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : g_word
    logic         load;
    logic [255:0] data;
    logic [5:0]   data_sb;

    assign load = load_word && current != r;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic        lane_clk;
      logic [29:0] lane_w;

      ulc_clkgate u_gate (
        .clk    (clk),
        .enable (load || (track_index == r && w_write[lane])),
        .scan_en(scan_en),
        .gclk   (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_w <= load ? work_rdata[30*lane+:30] : w_new[30*lane+:30];
      end

      assign data[30*lane+:30] = lane_w;
    end

    logic        p_clk;
    logic [15:0] p;

    ulc_clkgate u_p_gate (
      .clk    (clk),
      .enable (load || (track_index == r && p_write)),
      .scan_en(scan_en),
      .gclk   (p_clk)
    );

    always_ff @(posedge p_clk) begin
      p <= load ? work_rdata[255:240] : p_new;
    end

    assign data[255:240] = p;

    always_ff @(posedge clk) begin
      if (load)
        data_sb <= sb_1;
    end

    assign word[r] = data;
    assign word_sb[r] = data_sb;
  end

  // beam weights, frozen now from the run's working state or read back from the frozen SRAM
  logic [239:0] source_w;
  logic         beam_clk;

  always_comb begin
    if (miss_1)
      source_w = work_rdata[239:0];
    else if (swap_1)
      source_w = word[!current][239:0];
    else
      source_w = word[current][239:0];
  end

  ulc_clkgate u_beam_gate (
    .clk    (clk),
    .enable (load_1),
    .scan_en(scan_en),
    .gclk   (beam_clk)
  );

  always_ff @(posedge beam_clk) begin
    beam_w <= freeze_1 ? source_w : frozen_rdata[239:0];
  end

  assign track_w = word[track_index][239:0];
  assign track_p = word[track_index][255:240];

  // no update in flight is read for a freeze, written back, or started over
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(tracked_1 && busy != '0));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(write_back && busy[!current]));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(p_write && !busy[track_index]));
  assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || reset_pin_n !== 1'b1) !(load_1 && freeze_1 && !miss_1 && busy[swap_1 ? !current : current]));

endmodule
