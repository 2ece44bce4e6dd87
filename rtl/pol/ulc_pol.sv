module ulc_pol #(
  parameter int N_CMUL = 2
) (
  input  logic [63:0] fe_data,
  input  logic        fe_valid,
  output logic        fe_ready,
  input  logic        fe_first,
  input  logic [5:0]  fe_sb,
  input  logic [3:0]  fe_sym,
  output logic [31:0] bm_data,
  output logic        bm_valid,
  input  logic        bm_ready,
  output logic [5:0]  bm_sb,
  output logic [3:0]  bm_sym,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  // scan chains are stitched in the layout flow, so the RTL leaves these open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_sof,
  output logic [7:0]  ring_out,
  output logic        ring_out_sof
);

  // core reset, synchronized on assertion and release
  logic rst_sync_n;
  logic core_rst_n;

  ulc_sync u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_sync_n)
  );

  // the valids and readies clear in the first synchronized cycle, the rest of the core one cycle later
  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
  end

  assign scan_out = '0;

  // control ring
  logic [31:0] cfg;
  logic        cfg_valid;
  logic [15:0] tag_errors;
  logic        initialized;

  ulc_ring_node #(
    .ID       (16'h0C01),
    .HOLDOFF  (0),
    .NCFG     (2),
    .CFG_RESET({16'h8000, 16'd5}),
    .CFG_MIN  ({16'h0000, 16'd1}),
    .CFG_MAX  ({16'hFFFF, 16'd10}),
    .NSTAT    (2)
  ) u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_in_sof (ring_in_sof),
    .ring_out    (ring_out),
    .ring_out_sof(ring_out_sof),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .cfg         (cfg),
    .cfg_valid   (cfg_valid),
    .stat        ({15'h0000, initialized, tag_errors})
  );

  // input
  logic         snap_valid;
  logic [255:0] snap_data;
  logic [5:0]   snap_sb;
  logic [3:0]   snap_sym;
  logic         snap_release;

  ulc_pol_in u_in (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .rst_sync_n  (rst_sync_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .enable      (initialized),
    .fe_data     (fe_data),
    .fe_valid    (fe_valid),
    .fe_ready    (fe_ready),
    .fe_first    (fe_first),
    .fe_sb       (fe_sb),
    .fe_sym      (fe_sym),
    .snap_valid  (snap_valid),
    .snap_data   (snap_data),
    .snap_sb     (snap_sb),
    .snap_sym    (snap_sym),
    .snap_release(snap_release),
    .tag_errors  (tag_errors)
  );

  // frame sequencer
  logic        init_write;
  logic [5:0]  init_address;
  logic [15:0] init_p;
  logic        out_room;
  logic        new_run;
  logic        freeze;
  logic        tracked;
  logic        hold;
  logic        take;
  logic        frame_go;
  logic        track_go;
  logic [3:0]  k;

  ulc_pol_seq #(
    .N_CMUL(N_CMUL)
  ) u_seq (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .cfg_valid   (cfg_valid),
    .cfg         (cfg),
    .initialized (initialized),
    .init_write  (init_write),
    .init_address(init_address),
    .init_p      (init_p),
    .snap_valid  (snap_valid),
    .snap_sb     (snap_sb),
    .snap_sym    (snap_sym),
    .snap_release(snap_release),
    .out_room    (out_room),
    .new_run     (new_run),
    .freeze      (freeze),
    .tracked     (tracked),
    .hold        (hold),
    .take        (take),
    .frame_go    (frame_go),
    .track_go    (track_go),
    .k           (k)
  );

  // state registers and SRAMs
  logic [239:0] track_w;
  logic [15:0]  track_p;
  logic [7:0]   w_write;
  logic [239:0] w_new;
  logic         p_write;
  logic [15:0]  p_new;
  logic [239:0] beam_w;

  ulc_pol_state u_state (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .init_write  (init_write),
    .init_address(init_address),
    .init_p      (init_p),
    .sb          (snap_sb),
    .new_run     (new_run),
    .freeze      (freeze),
    .tracked     (tracked),
    .hold        (hold),
    .take        (take),
    .track_w     (track_w),
    .track_p     (track_p),
    .w_write     (w_write),
    .w_new       (w_new),
    .p_write     (p_write),
    .p_new       (p_new),
    .beam_w      (beam_w)
  );

  // multiplier pool and tracker
  logic [N_CMUL*66-1:0] products;

  ulc_pol_track #(
    .N_CMUL(N_CMUL)
  ) u_track (
    .clk       (clk),
    .reset_pin_n (rst_n),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .frame_go  (frame_go),
    .track_go  (track_go),
    .k         (k),
    .x         (snap_data),
    .beam_w    (beam_w),
    .track_w   (track_w),
    .track_p   (track_p),
    .products  (products),
    .w_write   (w_write),
    .w_new     (w_new),
    .p_write   (p_write),
    .p_new     (p_new)
  );

  // beam output
  ulc_pol_beam #(
    .N_CMUL(N_CMUL)
  ) u_beam (
    .clk       (clk),
    .reset_pin_n (rst_n),
    .rst_sync_n(rst_sync_n),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .frame_go  (frame_go),
    .snap_sb   (snap_sb),
    .snap_sym  (snap_sym),
    .products  (products),
    .out_room  (out_room),
    .bm_data   (bm_data),
    .bm_valid  (bm_valid),
    .bm_ready  (bm_ready),
    .bm_sb     (bm_sb),
    .bm_sym    (bm_sym)
  );

endmodule
