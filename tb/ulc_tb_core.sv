module ulc_tb_core (
  input  logic        top_level,
  output logic        clk,
  output logic        ring_clk,
  output logic        rst_n,
  output logic        ring_rst_n,
  output logic [63:0] fe_data [4],
  output logic        fe_valid [4],
  input  logic        fe_ready [4],
  output logic        fe_first [4],
  output logic [5:0]  fe_sb [4],
  output logic [3:0]  fe_sym [4],
  input  logic [31:0] out_data [2],
  input  logic        out_valid [2],
  output logic        out_ready [2],
  input  logic [5:0]  out_sb [2],
  input  logic [3:0]  out_sym [2],
  output logic [7:0]  ring_in,
  output logic        ring_in_sof,
  input  logic [7:0]  ring_out,
  input  logic        ring_out_sof
);
  timeunit 1ns;
  timeprecision 1ps;
  import ulc_tb_pkg::*;

  localparam int STIMULUS_DEPTH = 131072;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int SEGMENTS = 256;

  // level
  bit top = 0;
  int stream_total = 1;
  int group_total = 1;
  int partition_total = 1;
  int partition_hop [4];
  int ready_limit = 200;
  string prefix = "pol_";
  string figure = "cycles_per_snapshot";

  // plusargs
  string case_name = "";
  string case_folder = "tests/cases";
  real period_ns = 1.01725;
  real ring_period_ns = 10.0;
  int seed = 1;
  int gap = 0;
  int long_gap = 0;
  int stall = 0;
  int long_stall = 0;
  int delay_stream = -1;
  int delay = 0;
  int reset_hold = 8;
  int reset_delay = 0;
  bit settings_first = 0;
  int sweep_step = 0;
  int sweep_start = 0;
  int sweep_span = 100;
  int ring_reset_total = 0;
  int ring_reset_gap = 300;
  bit registers = 0;
  bit throughput = 0;
  int watchdog_cycles = 20000;
  int timeout_us = 3000;

  // case
  logic [279:0] stimulus [STIMULUS_DEPTH];
  logic [51:0] expected [EXPECTED_DEPTH];
  int expected_list [2][EXPECTED_DEPTH];
  longint output_cycle [2][EXPECTED_DEPTH];
  int segment_first [2][SEGMENTS];
  int segment_end [2][SEGMENTS];
  int segment_total = 0;
  int current_segment = 0;
  int pointer [2] = '{0, 0};

  // sequencing
  bit clocks_go = 0;
  bit streams_go = 0;
  bit abort_streams = 0;
  bit ring_side_done = 1;
  int released = 0;
  int stream_position [4] = '{-1, -1, -1, -1};
  int stream_cursor [4] = '{0, 0, 0, 0};
  int reset_number = 0;
  int ring_resets_done = 0;
  longint clk_cycle = 0;
  longint progress = 0;
  longint beats_accepted = 0;
  longint outputs_received = 0;
  longint input_idle = 0;
  longint output_idle = 0;
  realtime reset_asserted_time = 0.0;
  realtime rst_release_time = 0.0;
  realtime ring_release_time = 0.0;
  int unsigned main_state = 1;
  int unsigned launch_state = 1;
  int launch_spread = 0;

  // what the ring registers hold, and what the model takes them to hold
  logic [15:0] ring_kexp [5];
  logic [15:0] ring_p0 [5];
  logic [15:0] ring_rho = RESET_RHO;
  logic [15:0] model_kexp = RESET_KEXP;
  logic [15:0] model_p0 = RESET_P0;
  logic [15:0] model_rho = RESET_RHO;

  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int i = 0; i < 5; i++) begin
      ring_kexp[i] = RESET_KEXP;
      ring_p0[i] = RESET_P0;
    end
  end

  // clocks
  initial begin
    longint edges;
    clk = 1'b0;
    wait (clocks_go);
    edges = 0;
    forever begin
      #((edges + 1) * period_ns / 2.0 - $realtime);
      edges++;
      if (clk == 1'b0)
        clk_cycle++;
      clk = ~clk;
    end
  end

  // outputs are sampled a quarter period after the falling edge, where every signal has
  // settled, so that no check depends on the order of events at the rising edge.
  logic sample_clk = 1'b0;
  initial begin
    longint cycles;
    wait (clocks_go);
    cycles = 0;
    forever begin
      #((cycles + 0.25) * period_ns - $realtime);
      sample_clk = 1'b1;
      #(period_ns / 8.0);
      sample_clk = 1'b0;
      cycles++;
    end
  end

  // ring_clk starts at an odd phase that moves with the seed
  initial begin
    longint edges;
    real offset;
    ring_clk = 1'b0;
    wait (clocks_go);
    offset = (0.3317 + 0.0413 * (seed % 13)) * ring_period_ns;
    edges = 0;
    forever begin
      #(offset + edges * ring_period_ns / 2.0 - $realtime);
      edges++;
      ring_clk = ~ring_clk;
    end
  end

  ulc_tb_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_in_sof (ring_in_sof),
    .ring_out    (ring_out),
    .ring_out_sof(ring_out_sof)
  );

  // record fields
  function automatic int stimulus_kind(int index);
    return top ? int'(stimulus[index][279:276]) : int'(stimulus[index][275:272]);
  endfunction

  function automatic int stimulus_stream(int index);
    return top ? int'(stimulus[index][275:274]) : 0;
  endfunction

  function automatic bit is_barrier(int index);
    int kind;
    kind = stimulus_kind(index);
    return kind != 1 && kind != 5;
  endfunction

  function automatic int expected_kind(int index);
    return top ? int'(expected[index][51:48]) : int'(expected[index][47:44]);
  endfunction

  function automatic int expected_group(int index);
    return top ? int'(expected[index][44]) : 0;
  endfunction

  function automatic bit all_at(int index);
    for (int s = 0; s < stream_total; s++)
      if (stream_position[s] != index)
        return 0;
    return 1;
  endfunction

  function automatic int unsigned draw(int unsigned range);
    main_state = next_random(main_state);
    return main_state % range;
  endfunction

  // setup
  task automatic configure_level();
    top = top_level === 1'b1;
    if (top) begin
      stream_total = 4;
      group_total = 2;
      partition_total = 4;
      for (int p = 0; p < 4; p++)
        partition_hop[p] = p + 1;
      ready_limit = 300;
      prefix = "top_";
      figure = "cycles_per_sample";
      u_ring.configure(5, 6);
    end else begin
      partition_hop[0] = 0;
      u_ring.configure(1, 1);
    end
  endtask

  task automatic read_plusargs();
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME given");
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("long_gap=%d", long_gap));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("long_stall=%d", long_stall));
    void'($value$plusargs("delay_stream=%d", delay_stream));
    void'($value$plusargs("delay=%d", delay));
    void'($value$plusargs("reset_hold=%d", reset_hold));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("sweep_start=%d", sweep_start));
    void'($value$plusargs("sweep_span=%d", sweep_span));
    void'($value$plusargs("ring_resets=%d", ring_reset_total));
    void'($value$plusargs("ring_reset_gap=%d", ring_reset_gap));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    settings_first = $test$plusargs("settings_first") || sweep_step > 0;
    registers = $test$plusargs("registers");
    throughput = $test$plusargs("throughput");
    if (reset_hold < 8)
      reset_hold = 8;
    if (period_ns <= 0.0)
      fail("+period_ns must be positive");
    if (ring_period_ns <= 0.0)
      fail("+ring_period_ns must be positive");
    u_ring.set_period(ring_period_ns);
    if (case_name.len() > 4 && case_name.substr(0, 3) == prefix)
      case_name = case_name.substr(4, case_name.len() - 1);
    main_state = seed_state(seed, 1);
    launch_state = seed_state(seed, 40);
    launch_spread = int'($ceil(period_ns / ring_period_ns)) - 1;
  endtask

  task automatic load_case();
    string stimulus_path;
    string expected_path;
    int fd;
    int kind;
    int end_index;
    int group;
    int stimulus_resets;
    int count [2];

    stimulus_path = {case_folder, "/", prefix, case_name, ".in.hex"};
    expected_path = {case_folder, "/", prefix, case_name, ".exp.hex"};
    fd = $fopen(stimulus_path, "r");
    if (fd == 0)
      fail($sformatf("case file %s missing", stimulus_path));
    $fclose(fd);
    fd = $fopen(expected_path, "r");
    if (fd == 0)
      fail($sformatf("case file %s missing", expected_path));
    $fclose(fd);

    for (int i = 0; i < STIMULUS_DEPTH; i++)
      stimulus[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected[i] = '0;
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);

    // stimulus up to its end record
    end_index = -1;
    stimulus_resets = 0;
    for (int i = 0; i < STIMULUS_DEPTH && end_index < 0; i++) begin
      kind = stimulus_kind(i);
      if ($isunknown(stimulus[i]))
        fail($sformatf("%s record %0d is unknown", stimulus_path, i));
      if (kind == 15)
        end_index = i;
      else if (kind < 1 || kind > 6)
        fail($sformatf("%s has no end record (record %0d has kind %0d)", stimulus_path, i, kind));
      if (kind == 2)
        stimulus_resets++;
      if (!top && stimulus[i][279:276] != 0)
        fail($sformatf("%s record %0d is wider than a partition record", stimulus_path, i));
    end
    if (end_index < 0)
      fail($sformatf("%s has no end record within %0d records", stimulus_path, STIMULUS_DEPTH));

    // expected outputs, split by group and segment
    count[0] = 0;
    count[1] = 0;
    segment_total = 1;
    segment_first[0][0] = 0;
    segment_first[1][0] = 0;
    end_index = -1;
    for (int i = 0; i < EXPECTED_DEPTH && end_index < 0; i++) begin
      kind = expected_kind(i);
      if ($isunknown(expected[i]))
        fail($sformatf("%s record %0d is unknown", expected_path, i));
      if (kind == 1) begin
        group = expected_group(i);
        expected_list[group][count[group]] = i;
        count[group]++;
      end else if (kind == 2) begin
        if (segment_total == SEGMENTS)
          fail("too many segments");
        for (int g = 0; g < 2; g++) begin
          segment_end[g][segment_total - 1] = count[g];
          segment_first[g][segment_total] = count[g];
        end
        segment_total++;
      end else if (kind == 15) begin
        end_index = i;
      end else begin
        fail($sformatf("%s has no end record (record %0d has kind %0d)", expected_path, i, kind));
      end
    end
    if (end_index < 0)
      fail($sformatf("%s has no end record within %0d records", expected_path, EXPECTED_DEPTH));
    for (int g = 0; g < 2; g++)
      segment_end[g][segment_total - 1] = count[g];
    if (segment_total - 1 != stimulus_resets)
      fail($sformatf("%0d reset records in the stimulus but %0d segments in the expected file",
                     stimulus_resets, segment_total - 1));
    if (!top && count[1] != 0)
      fail("partition expected file names group 1");
    $display("case %s%s: %0d expected outputs in %0d segments", prefix, case_name, count[0] + count[1], segment_total);
  endtask

  // ring access
  function automatic bit is_partition_hop(int hop);
    for (int p = 0; p < partition_total; p++)
      if (partition_hop[p] == hop)
        return 1;
    return 0;
  endfunction

  // when ring_clk is the faster clock, a write starting at a clk edge would place its request
  // in the same part of every clk cycle, so it starts up to a clk period later in ring cycles
  task automatic ring_write(input int hop, input logic [5:0] address, input logic [15:0] data);
    logic [15:0] value;
    bit acknowledged;
    if (launch_spread > 0) begin
      launch_state = next_random(launch_state);
      u_ring.wait_cycles(int'(launch_state % (launch_spread + 1)));
    end
    u_ring.transact(8'(hop), 1'b1, address, data, value, acknowledged);
    if (!acknowledged)
      fail($sformatf("write of %h to hop %0d address %h not acknowledged", data, hop, address));
    if (is_partition_hop(hop) && address == ADDRESS_KEXP)
      ring_kexp[hop] = clamp_kexp(data);
    else if (is_partition_hop(hop) && address == ADDRESS_P0)
      ring_p0[hop] = data;
    else if (top && hop == 0 && address == ADDRESS_RHO)
      ring_rho = clamp_rho(data);
  endtask

  task automatic ring_read(input int hop, input logic [5:0] address, output logic [15:0] value);
    bit acknowledged;
    u_ring.transact(8'(hop), 1'b0, address, 16'h0000, value, acknowledged);
    if (!acknowledged)
      fail($sformatf("read of hop %0d address %h not acknowledged", hop, address));
  endtask

  // status registers are refreshed from the core, so they are polled for a few microseconds
  task automatic expect_register(input int hop, input logic [5:0] address, input logic [15:0] value,
                                 input logic [15:0] mask, input bit poll);
    logic [15:0] got;
    realtime deadline;
    deadline = $realtime + 3000.0;
    forever begin
      ring_read(hop, address, got);
      if ((got & mask) === (value & mask))
        return;
      if (!poll || $realtime > deadline)
        fail($sformatf("hop %0d register %h reads %h, expected %h (mask %h)", hop, address, got, value, mask));
      u_ring.wait_cycles(20);
    end
  endtask

  function automatic bit is_status(int hop, logic [5:0] address);
    if (is_partition_hop(hop))
      return address == ADDRESS_TAGERR || address == ADDRESS_POL_STATUS;
    return top && hop == 0 && address inside {ADDRESS_MISMATCH0, ADDRESS_MISMATCH1, ADDRESS_TOP_STATUS};
  endfunction

  function automatic bit is_setting(int hop, logic [5:0] address);
    if (is_partition_hop(hop))
      return address == ADDRESS_KEXP || address == ADDRESS_P0;
    return top && hop == 0 && address == ADDRESS_RHO;
  endfunction

  task automatic expect_status(input logic bit0);
    for (int p = 0; p < partition_total; p++)
      expect_register(partition_hop[p], ADDRESS_POL_STATUS, {15'h0, bit0}, 16'h0001, 1);
    if (top)
      expect_register(0, ADDRESS_TOP_STATUS, {15'h0, bit0}, 16'h0001, 1);
  endtask

  // write what differs from the ring's contents, then read it back
  task automatic write_settings(input logic [15:0] p0, input logic [15:0] kexp, input logic [15:0] rho,
                                input bit read_back);
    for (int p = 0; p < partition_total; p++) begin
      if (ring_kexp[partition_hop[p]] != clamp_kexp(kexp)) begin
        ring_write(partition_hop[p], ADDRESS_KEXP, kexp);
        if (read_back)
          expect_register(partition_hop[p], ADDRESS_KEXP, clamp_kexp(kexp), 16'hFFFF, 0);
      end
      if (ring_p0[partition_hop[p]] != p0) begin
        ring_write(partition_hop[p], ADDRESS_P0, p0);
        if (read_back)
          expect_register(partition_hop[p], ADDRESS_P0, p0, 16'hFFFF, 0);
      end
    end
    if (top && ring_rho != clamp_rho(rho)) begin
      ring_write(0, ADDRESS_RHO, rho);
      if (read_back)
        expect_register(0, ADDRESS_RHO, clamp_rho(rho), 16'hFFFF, 0);
    end
  endtask

  function automatic bit settings_differ(logic [15:0] p0, logic [15:0] kexp, logic [15:0] rho);
    for (int p = 0; p < partition_total; p++)
      if (ring_kexp[partition_hop[p]] != clamp_kexp(kexp) || ring_p0[partition_hop[p]] != p0)
        return 1;
    return top && ring_rho != clamp_rho(rho);
  endfunction

  task automatic restore_settings();
    write_settings(model_p0, model_kexp, model_rho, 0);
  endtask

  // register map, run while rst_n holds the core
  task automatic register_test();
    logic [15:0] own_id;
    int hop;
    logic [15:0] value;
    bit acknowledged;

    own_id = top ? ID_TOP : ID_POL;
    expect_register(0, ADDRESS_ID, own_id, 16'hFFFF, 0);
    ring_write(0, ADDRESS_ID, 16'h1234);
    expect_register(0, ADDRESS_ID, own_id, 16'hFFFF, 0);
    expect_register(0, 6'h3F, 16'h0000, 16'hFFFF, 0);
    ring_write(0, 6'h3F, 16'hFFFF);
    expect_register(0, 6'h3F, 16'h0000, 16'hFFFF, 0);
    u_ring.transact(8'(top ? 5 : 1), 1'b0, ADDRESS_ID, 16'hA55A, value, acknowledged);

    for (int p = 0; p < partition_total; p++) begin
      hop = partition_hop[p];
      expect_register(hop, ADDRESS_ID, ID_POL, 16'hFFFF, 0);
      expect_register(hop, ADDRESS_KEXP, ring_kexp[hop], 16'hFFFF, 0);
      expect_register(hop, ADDRESS_P0, ring_p0[hop], 16'hFFFF, 0);
      expect_register(hop, ADDRESS_TAGERR, 16'h0000, 16'hFFFF, 1);
      expect_register(hop, ADDRESS_POL_STATUS, 16'h0000, 16'h0001, 1);
      expect_register(hop, ADDRESS_REV, METAL_REVISION, 16'hFFFF, 0);
    end
    if (top) begin
      expect_register(0, ADDRESS_REV, METAL_REVISION, 16'hFFFF, 0);
      expect_register(0, ADDRESS_RHO, ring_rho, 16'hFFFF, 0);
      expect_register(0, ADDRESS_MISMATCH0, 16'h0000, 16'hFFFF, 1);
      expect_register(0, ADDRESS_MISMATCH1, 16'h0000, 16'hFFFF, 1);
      expect_register(0, ADDRESS_TOP_STATUS, 16'h0000, 16'h0001, 1);
    end

    // clamps
    hop = partition_hop[partition_total - 1];
    ring_write(hop, ADDRESS_KEXP, 16'd0);
    expect_register(hop, ADDRESS_KEXP, 16'd1, 16'hFFFF, 0);
    ring_write(hop, ADDRESS_KEXP, 16'd11);
    expect_register(hop, ADDRESS_KEXP, 16'd10, 16'hFFFF, 0);
    ring_write(hop, ADDRESS_KEXP, 16'd15);
    expect_register(hop, ADDRESS_KEXP, 16'd10, 16'hFFFF, 0);
    ring_write(hop, ADDRESS_KEXP, 16'd7);
    expect_register(hop, ADDRESS_KEXP, 16'd7, 16'hFFFF, 0);
    ring_write(hop, ADDRESS_P0, 16'h1234);
    expect_register(hop, ADDRESS_P0, 16'h1234, 16'hFFFF, 0);
    if (top) begin
      ring_write(0, ADDRESS_RHO, 16'd0);
      expect_register(0, ADDRESS_RHO, 16'd128, 16'hFFFF, 0);
      ring_write(0, ADDRESS_RHO, 16'd127);
      expect_register(0, ADDRESS_RHO, 16'd128, 16'hFFFF, 0);
      ring_write(0, ADDRESS_RHO, 16'd40000);
      expect_register(0, ADDRESS_RHO, 16'd32767, 16'hFFFF, 0);
      ring_write(0, ADDRESS_RHO, 16'd4096);
      expect_register(0, ADDRESS_RHO, 16'd4096, 16'hFFFF, 0);
    end

    // frames without gaps, and a write cut short by the next frame
    u_ring.burst_and_cut(8'(hop), 16'd7, ID_POL);
    u_ring.stub_and_cut(8'(hop), ADDRESS_P0, 16'hA5A5, ring_p0[hop]);

    // writes past the last node, to read-only registers and one address bit away from a setting
    u_ring.transact(8'(top ? 5 : 1), 1'b1, ADDRESS_KEXP, 16'd3, value, acknowledged);
    u_ring.transact(8'(top ? 5 : 1), 1'b1, ADDRESS_P0, 16'h0F0F, value, acknowledged);
    expect_settings();
    write_near_settings(0);
    for (int p = 0; p < partition_total; p++)
      if (partition_hop[p] != 0)
        write_near_settings(partition_hop[p]);
    expect_settings();
    $display("register map checked at %0t", $realtime);
  endtask

  task automatic expect_settings();
    for (int p = 0; p < partition_total; p++) begin
      expect_register(partition_hop[p], ADDRESS_ID, ID_POL, 16'hFFFF, 0);
      expect_register(partition_hop[p], ADDRESS_KEXP, ring_kexp[partition_hop[p]], 16'hFFFF, 0);
      expect_register(partition_hop[p], ADDRESS_P0, ring_p0[partition_hop[p]], 16'hFFFF, 0);
      expect_register(partition_hop[p], ADDRESS_REV, METAL_REVISION, 16'hFFFF, 0);
    end
    if (top) begin
      expect_register(0, ADDRESS_ID, ID_TOP, 16'hFFFF, 0);
      expect_register(0, ADDRESS_RHO, ring_rho, 16'hFFFF, 0);
      expect_register(0, ADDRESS_REV, METAL_REVISION, 16'hFFFF, 0);
    end
  endtask

  task automatic write_near_settings(input int hop);
    bit near;
    for (int address = 0; address < 64; address++) begin
      near = is_status(hop, 6'(address)) || address == ADDRESS_ID;
      for (int setting = 0; setting < 64; setting++)
        if (is_setting(hop, 6'(setting)) && $countones(address ^ setting) == 1)
          near = 1;
      if (near && !is_setting(hop, 6'(address)))
        ring_write(hop, 6'(address), 16'h5A5A ^ 16'(address));
    end
  endtask

  // a ring reset returns the registers to their reset values and may cut frames in flight
  task automatic forget_ring();
    for (int i = 0; i < 5; i++) begin
      ring_kexp[i] = RESET_KEXP;
      ring_p0[i] = RESET_P0;
    end
    ring_rho = RESET_RHO;
    u_ring.forgive();
  endtask

  // a ring reset at its minimum, released with a frame in the first cycle after it
  task automatic ring_release(input realtime asserted, input int transfer_hop);
    int entry;
    logic [15:0] junk;
    repeat (4)
      @(posedge ring_clk);
    while ($realtime - asserted < 4.0 * ring_period_ns || $realtime - asserted < 2.0 * period_ns)
      @(posedge ring_clk);
    if (top) begin
      junk = model_rho == 16'd1000 ? 16'd2000 : 16'd1000;
      u_ring.push_dropped(8'd0, 1'b1, ADDRESS_RHO, junk, entry);
    end else begin
      junk = model_kexp == 16'd7 ? 16'd8 : 16'd7;
      u_ring.push_dropped(8'd0, 1'b1, ADDRESS_KEXP, junk, entry);
    end
    @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_release_time = $realtime;
    u_ring.await_dropped(entry);
    u_ring.clear_pending();

    // the top node holds off for 8 cycles after its own release
    while ($realtime - ring_release_time < 13.0 * ring_period_ns)
      u_ring.settle();
    if (top) begin
      expect_register(0, ADDRESS_RHO, RESET_RHO, 16'hFFFF, 0);
      expect_register(transfer_hop, ADDRESS_KEXP, RESET_KEXP, 16'hFFFF, 0);
    end else begin
      expect_register(0, ADDRESS_KEXP, RESET_KEXP, 16'hFFFF, 0);
    end
  endtask

  // rewrite a setting with the value the core already uses and place ring_rst_n in its
  // crossing, so that the data show it if the core takes a reset value.
  task automatic ring_reset_alone(int index);
    int hop;
    int offset;
    realtime asserted;
    hop = partition_hop[index % partition_total];
    if (top && index % 2 == 1)
      u_ring.post_write(8'd0, ADDRESS_RHO, model_rho);
    else
      u_ring.post_write(8'(hop), ADDRESS_KEXP, model_kexp);
    offset = (sweep_start + index * (sweep_step > 0 ? sweep_step : 7)) % sweep_span;
    repeat (offset)
      @(negedge clk);
    @(negedge clk);
    ring_rst_n <= 1'b0;
    asserted = $realtime;
    forget_ring();
    ring_release(asserted, hop);
    $display("ring reset %0d alone at %0t, %0d clk cycles after a settings write", index, asserted, offset);
  endtask

  // every stream at the barrier, or stalled there before a reset
  task automatic wait_barrier(input int index, input bit allow_cut, output bit cut);
    cut = 0;
    while (!all_at(index)) begin
      @(negedge clk);
      if (allow_cut && top && input_idle > 2000 && output_idle > 2000) begin
        cut = 1;
        return;
      end
    end
  endtask

  // every stream within a few records of the barrier, or stalled
  task automatic wait_near(input int index, input int records);
    int left;
    bit near;
    near = 0;
    while (!near && !(top && input_idle > 2000 && output_idle > 2000)) begin
      @(negedge clk);
      near = 1;
      for (int s = 0; s < stream_total; s++) begin
        left = 0;
        for (int i = stream_cursor[s] + 1; i < index && left <= records; i++)
          if (stimulus_stream(i) == s && !is_barrier(i))
            left++;
        if (left > records && stream_position[s] != index)
          near = 0;
      end
    end
  endtask

  task automatic switch_segment(int segment);
    for (int g = 0; g < group_total; g++) begin
      if (segment > 1)
        $display("segment %0d group %0d: %0d of %0d outputs before the reset", segment - 1, g,
                 pointer[g] - segment_first[g][segment - 1],
                 segment_end[g][segment - 1] - segment_first[g][segment - 1]);
      pointer[g] = segment_first[g][segment];
    end
    current_segment = segment;
  endtask

  // rst_n, and ring_rst_n with it when the record asks
  task automatic apply_reset(input int index, input bit first_reset);
    logic [15:0] p0;
    logic [15:0] kexp;
    logic [15:0] rho;
    bit both;
    bit cut;
    int offset;
    realtime asserted;
    longint low_cycles;
    string note;

    if (index >= 0) begin
      p0 = stimulus[index][15:0];
      kexp = {12'h0, stimulus[index][19:16]};
      rho = top ? stimulus[index][35:20] : RESET_RHO;
      both = stimulus[index][36];
      reset_number++;
    end else begin
      p0 = RESET_P0;
      kexp = RESET_KEXP;
      rho = RESET_RHO;
      both = 1;
    end
    if (first_reset)
      both = 1;

    // assert
    offset = -1;
    if (first_reset) begin
      asserted = 0.0;
      u_ring.lock();
    end else begin
      // settings written ahead change no output of the old segment, because P0 is used by
      // the next initialization and k and rho reach the outputs one slot after they apply.
      // the top needs nine frames, so it starts further ahead.
      if (settings_first && sweep_step == 0 && !both) begin
        wait_near(index, top ? 64 : 8);
        u_ring.lock();
        write_settings(p0, kexp, rho, 0);
      end
      wait_barrier(index, 1, cut);
      if (!(settings_first && sweep_step == 0 && !both))
        u_ring.lock();
      if (cut) begin
        abort_streams = 1;
        for (int s = 0; s < stream_total; s++)
          if (stream_position[s] != index)
            $display("reset %0d: stream %0d blocked, its records up to the reset are cut", reset_number, s);
      end else if (sweep_step > 0) begin
        write_settings(p0, kexp, rho, 0);
        u_ring.post_write(8'(partition_hop[0]), ADDRESS_P0, p0);
        offset = sweep_start + (reset_number - 2) * sweep_step;
        repeat (offset)
          @(negedge clk);
      end else begin
        if (reset_delay > 0)
          repeat (draw(reset_delay + 1))
            @(negedge clk);
      end
      @(negedge clk);
      rst_n <= 1'b0;
      if (both) begin
        ring_rst_n <= 1'b0;
        forget_ring();
      end
      asserted = $realtime;
      reset_asserted_time = asserted;
      while (!all_at(index))
        @(negedge clk);
      abort_streams = 0;
    end

    // outputs from the second edge on belong to the new segment
    repeat (2)
      @(posedge clk);
    @(negedge clk);
    if (index >= 0)
      switch_segment(reset_number);

    // ring side
    ring_side_done = !both;
    if (both)
      fork
        begin
          ring_release(asserted, partition_hop[0]);
          ring_side_done = 1;
        end
      join_none

    // core side
    if (!ring_side_done && (settings_differ(p0, kexp, rho) || first_reset && registers))
      wait (ring_side_done);
    if (ring_side_done) begin
      if (first_reset && registers)
        register_test();
      write_settings(p0, kexp, rho, reset_hold > 8);
      if (!first_reset && !both && reset_hold > 8)
        expect_register(partition_hop[0], ADDRESS_KEXP, ring_kexp[partition_hop[0]], 16'hFFFF, 0);
      if (!first_reset && reset_hold >= 2000) begin
        while ($realtime - asserted < reset_hold * period_ns - 100.0)
          @(negedge clk);
        expect_status(1'b0);
      end
    end
    if (index >= 0) begin
      model_p0 = p0;
      model_kexp = clamp_kexp(kexp);
      model_rho = clamp_rho(rho);
    end

    // release, with a beat and a ring frame offered in the first cycle after it
    do
      @(negedge clk);
    while ($realtime - asserted < (reset_hold - 1) * period_ns - 0.001);
    released = index + 1;
    streams_go = 1;
    @(negedge clk);
    rst_n <= 1'b1;
    rst_release_time = $realtime;
    low_cycles = longint'(($realtime - asserted) / period_ns);
    if (ring_side_done)
      expect_register(0, ADDRESS_ID, top ? ID_TOP : ID_POL, 16'hFFFF, 0);
    wait (ring_side_done);
    note = $sformatf("reset %0d at %0t: rst_n low %0d clk cycles", reset_number, asserted, low_cycles);
    if (both)
      note = {note, ", ring_rst_n low 4 ring_clk cycles"};
    if (offset >= 0)
      note = {note, $sformatf(", %0d clk cycles after a P0 write", offset)};
    $display("%s", note);
    if (first_reset)
      for (int p = 0; p < partition_total; p++)
        expect_register(partition_hop[p], ADDRESS_ID, ID_POL, 16'hFFFF, 0);
    u_ring.unlock();
  endtask

  task automatic ring_write_record(int index);
    bit cut;
    logic [15:0] kexp;
    logic [15:0] rho;
    wait_barrier(index, 0, cut);
    u_ring.lock();
    kexp = {12'h0, stimulus[index][19:16]};
    rho = stimulus[index][35:20];
    if (stimulus[index][37]) begin
      for (int p = 0; p < partition_total; p++)
        ring_write(partition_hop[p], ADDRESS_KEXP, kexp);
      model_kexp = clamp_kexp(kexp);
    end
    if (top && stimulus[index][38]) begin
      ring_write(0, ADDRESS_RHO, rho);
      model_rho = clamp_rho(rho);
    end
    repeat (300) begin
      @(negedge clk);
      progress++;
    end
    u_ring.unlock();
    released = index + 1;
  endtask

  task automatic wait_quiet(int cycles);
    while (input_idle < cycles || output_idle < cycles)
      @(negedge clk);
  endtask

  task automatic check_record(int index);
    bit cut;
    int hop;
    logic [5:0] address;
    logic [15:0] value;
    wait_barrier(index, 0, cut);
    wait_quiet(top ? 1000 : 300);
    hop = stimulus[index][15:8];
    address = stimulus[index][5:0];
    value = stimulus[index][31:16];
    u_ring.lock();
    if (is_setting(hop, address))
      restore_settings();
    expect_register(hop, address, value, 16'hFFFF, is_status(hop, address));
    u_ring.unlock();
    released = index + 1;
  endtask

  task automatic idle_record(int index);
    bit cut;
    wait_barrier(index, 0, cut);
    repeat (stimulus[index][31:0]) begin
      @(negedge clk);
      progress++;
    end
    released = index + 1;
  endtask

  task automatic finish_run(int index);
    bit cut;
    int last;
    real cycles;
    real worst;
    int start;
    int stop;

    wait_barrier(index, 0, cut);
    last = segment_total - 1;
    for (int g = 0; g < group_total; g++)
      wait (pointer[g] == segment_end[g][last]);
    wait_quiet(top ? 1000 : 300);
    wait (ring_resets_done >= ring_reset_total);

    u_ring.lock();
    expect_status(1'b1);
    u_ring.unlock();

    if (throughput) begin
      worst = 0.0;
      for (int g = 0; g < group_total; g++) begin
        start = segment_first[g][last] + 20;
        stop = segment_end[g][last] - 1;
        if (stop - start < 40)
          fail($sformatf("group %0d: too few outputs in the last segment to measure throughput", g));
        cycles = real'(output_cycle[g][stop] - output_cycle[g][start]) / real'(stop - start);
        $display("group %0d: %0d outputs in %0d clk cycles", g, stop - start,
                 output_cycle[g][stop] - output_cycle[g][start]);
        if (cycles > worst)
          worst = cycles;
      end
      $display("FIGURE %s %.3f", figure, worst);
      if (worst > 18.0)
        fail($sformatf("%.3f clk cycles an output in steady state, more than 18.0", worst));
    end

    $display("%0d beats in, %0d outputs checked, %0d resets, %0d ring resets alone, %0d ring frames, %0d clk cycles",
             beats_accepted, outputs_received, reset_number, ring_resets_done, u_ring.frames_sent, clk_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // main sequence
  initial begin
    int position;
    int next;
    #0.001;
    configure_level();
    read_plusargs();
    load_case();
    clocks_go = 1;

    position = 0;
    if (stimulus_kind(0) == 2) begin
      apply_reset(0, 1);
      position = 1;
    end else begin
      apply_reset(-1, 1);
    end

    forever begin
      next = position;
      while (!is_barrier(next))
        next++;
      case (stimulus_kind(next))
        2: apply_reset(next, 0);
        3: ring_write_record(next);
        4: idle_record(next);
        6: check_record(next);
        15: begin
          finish_run(next);
          break;
        end
        default: fail($sformatf("stimulus record %0d has kind %0d", next, stimulus_kind(next)));
      endcase
      progress++;
      position = next + 1;
    end
  end

  // streams
  for (genvar s = 0; s < 4; s++) begin : stream
    ulc_tb_source u_source (
      .clk  (clk),
      .sample(sample_clk),
      .abort(abort_streams),
      .data (fe_data[s]),
      .valid(fe_valid[s]),
      .ready(fe_ready[s]),
      .first(fe_first[s]),
      .sb   (fe_sb[s]),
      .sym  (fe_sym[s])
    );

    initial begin
      int position;
      int kind;
      bit complete;
      wait (streams_go);
      if (s < stream_total) begin
        u_source.configure(seed_state(seed, 10 + s), gap, long_gap);
        position = 0;
        forever begin
          while (!is_barrier(position)) begin
            if (stimulus_stream(position) == s) begin
              stream_cursor[s] = position;
              kind = stimulus_kind(position);
              if (!abort_streams)
                u_source.snapshot(stimulus[position][255:0], stimulus[position][267:262],
                                  stimulus[position][271:268], kind == 1 ? 4 : int'(stimulus[position][257:256]) + 1,
                                  kind == 5 && stimulus[position][258], complete);
            end
            position++;
          end
          u_source.idle();
          stream_position[s] = position;
          if (stimulus_kind(position) == 15)
            break;
          wait (released > position);
          position++;
          if (s == delay_stream)
            repeat (delay)
              @(negedge clk);
        end
      end
    end
  end

  // back-pressure
  for (genvar g = 0; g < 2; g++) begin : sink
    initial begin
      int unsigned state;
      int stall_left;
      out_ready[g] = 1'b1;
      state = seed_state(seed, 20 + g);
      stall_left = 0;
      wait (clocks_go);
      forever begin
        @(negedge clk);
        state = next_random(state);
        if (stall_left > 0) begin
          stall_left--;
          out_ready[g] <= 1'b0;
        end else if (long_stall > 0 && state % (4 * long_stall) == 0) begin
          state = next_random(state);
          stall_left = long_stall / 2 + int'(state % (long_stall / 2 + 1));
          out_ready[g] <= 1'b0;
        end else begin
          state = next_random(state);
          out_ready[g] <= !(stall > 0 && state % 100 < stall);
        end
      end
    end
  end

  // rst_n window: ready and valid low from the second edge until initialization ends
  int reset_edges = 0;
  bit window = 0;
  bit armed = 0;
  bit [3:0] ready_seen = '0;

  always @(posedge sample_clk) begin
    realtime reference;
    real since_release;
    real since_reference;
    if (rst_n === 1'b0) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= 3) begin
        armed = 1;
        for (int s = 0; s < stream_total; s++)
          if (fe_ready[s] !== 1'b0)
            fail($sformatf("fe_ready of stream %0d is %b in reset", s, fe_ready[s]));
        for (int g = 0; g < group_total; g++)
          if (out_valid[g] !== 1'b0)
            fail($sformatf("output valid of group %0d is %b in reset", g, out_valid[g]));
      end
      if (reset_edges == 2) begin
        window = 1;
        ready_seen = '0;
      end
    end else begin
      reset_edges = 0;
      if (window) begin
        for (int s = 0; s < stream_total; s++) begin
          if (!ready_seen[s] && fe_ready[s] === 1'b1) begin
            ready_seen[s] = 1;
            since_release = ($realtime - rst_release_time) / period_ns;
            reference = rst_release_time;
            if (ring_release_time >= reset_asserted_time) begin
              if (ring_rst_n !== 1'b1 || $realtime - ring_release_time < 2.0 * ring_period_ns)
                fail($sformatf("fe_ready of stream %0d rose before the ring left reset", s));
              if (ring_release_time + 2.0 * ring_period_ns > reference)
                reference = ring_release_time + 2.0 * ring_period_ns;
            end
            since_reference = ($realtime - reference) / period_ns;
            if (since_release < 64.0)
              fail($sformatf("fe_ready of stream %0d rose %.1f clk cycles after rst_n, too soon for 64 SRAM words",
                             s, since_release));
            if (s == 0)
              $display("fe_ready rose %.0f clk cycles after rst_n was released", since_release);
            if (since_reference > real'(ready_limit))
              fail($sformatf("fe_ready of stream %0d rose %.1f clk cycles after reset, more than %0d",
                             s, since_reference, ready_limit));
          end else if (!ready_seen[s] && fe_ready[s] !== 1'b0) begin
            fail($sformatf("fe_ready of stream %0d is %b after reset", s, fe_ready[s]));
          end
        end
        reference = rst_release_time;
        if (ring_release_time >= reset_asserted_time && ring_release_time + 2.0 * ring_period_ns > reference)
          reference = ring_release_time + 2.0 * ring_period_ns;
        if (ring_rst_n === 1'b1 && ($realtime - reference) / period_ns > real'(ready_limit) + 1.0)
          for (int s = 0; s < stream_total; s++)
            if (!ready_seen[s])
              fail($sformatf("fe_ready of stream %0d did not rise within %0d clk cycles of reset", s, ready_limit));
        for (int g = 0; g < group_total; g++)
          if (ready_seen != 4'hF >> (4 - stream_total) && out_valid[g] !== 1'b0)
            fail($sformatf("output valid of group %0d is %b during initialization", g, out_valid[g]));
        if (ready_seen == 4'hF >> (4 - stream_total))
          window = 0;
      end
    end
  end

  // transfers and handshake rules
  logic [3:0] previous_stuck_out = '0;
  logic [41:0] previous_payload [2];
  logic previous_reset = 1'b0;
  logic [3:0] previous_stuck_in = '0;
  logic [74:0] previous_beat [4];

  task automatic check_output(int g);
    logic [51:0] record;
    int index;
    logic [41:0] got;
    logic [41:0] want;
    if (pointer[g] >= segment_end[g][current_segment])
      fail($sformatf("group %0d: output sym %0d sb %0d data %h beyond the %0d expected in segment %0d",
                     g, out_sym[g], out_sb[g], out_data[g],
                     segment_end[g][current_segment] - segment_first[g][current_segment], current_segment));
    index = expected_list[g][pointer[g]];
    record = expected[index];
    got = {out_sym[g], out_sb[g], out_data[g]};
    want = {record[43:40], record[37:32], record[31:0]};
    if (got !== want)
      fail($sformatf("group %0d output %0d of segment %0d (expected record %0d, line %0d): expected sym %0d sb %0d data %h, got sym %0d sb %0d data %h",
                     g, pointer[g] - segment_first[g][current_segment], current_segment, index, index + 2,
                     want[41:38], want[37:32], want[31:0], got[41:38], got[37:32], got[31:0]));
    output_cycle[g][pointer[g]] = clk_cycle;
    pointer[g]++;
    outputs_received++;
    progress++;
  endtask

  always @(posedge sample_clk) begin
    input_idle++;
    output_idle++;
    if (rst_n !== 1'b1 || window) begin
      input_idle = 0;
      output_idle = 0;
    end
    for (int s = 0; s < stream_total; s++) begin
      if (fe_valid[s] === 1'b1 && fe_ready[s] === 1'b1) begin
        input_idle = 0;
        beats_accepted++;
        progress++;
      end
      if (armed && rst_n === 1'b1 && previous_reset === 1'b1) begin
        if (previous_stuck_in[s] && (fe_valid[s] !== 1'b1 ||
            {fe_first[s], fe_sb[s], fe_sym[s], fe_data[s]} !== previous_beat[s]))
          fail($sformatf("stream %0d: beat changed before it was taken (valid %b, was %h now %h)", s, fe_valid[s], previous_beat[s], {fe_first[s], fe_sb[s], fe_sym[s], fe_data[s]}));
        if (fe_ready[s] !== 1'b0 && fe_ready[s] !== 1'b1)
          fail($sformatf("fe_ready of stream %0d is %b", s, fe_ready[s]));
      end
      previous_stuck_in[s] = fe_valid[s] === 1'b1 && fe_ready[s] !== 1'b1;
      previous_beat[s] = {fe_first[s], fe_sb[s], fe_sym[s], fe_data[s]};
    end
    for (int g = 0; g < group_total; g++) begin
      if (out_valid[g] !== 1'b0)
        output_idle = 0;
      if (armed && rst_n === 1'b1 && previous_reset === 1'b1) begin
        if (out_valid[g] !== 1'b0 && out_valid[g] !== 1'b1)
          fail($sformatf("output valid of group %0d is %b", g, out_valid[g]));
        if (previous_stuck_out[g] && out_valid[g] !== 1'b1)
          fail($sformatf("group %0d: valid fell before the output was taken", g));
        if (previous_stuck_out[g] && {out_sym[g], out_sb[g], out_data[g]} !== previous_payload[g])
          fail($sformatf("group %0d: output changed while valid and not ready", g));
      end
      if (armed && out_valid[g] === 1'b1 && out_ready[g] === 1'b1)
        check_output(g);
      previous_stuck_out[g] = out_valid[g] === 1'b1 && out_ready[g] !== 1'b1;
      previous_payload[g] = {out_sym[g], out_sb[g], out_data[g]};
    end
    previous_reset = rst_n;
  end

  // ready and valid outputs come from registers: inputs change at the falling edge
  logic [5:0] settled_flags;
  always @(posedge clk) begin
    if (armed && rst_n === 1'b1) begin
      #(period_ns / 8.0);
      settled_flags = {fe_ready[3], fe_ready[2], fe_ready[1], fe_ready[0], out_valid[1], out_valid[0]};
      @(posedge sample_clk);
      if (rst_n === 1'b1 && {fe_ready[3], fe_ready[2], fe_ready[1], fe_ready[0], out_valid[1], out_valid[0]} !== settled_flags)
        fail("a ready or valid output changed between clk edges");
    end
  end

  // ring resets alone in mid-traffic
  initial begin
    int unsigned state;
    state = seed_state(seed, 30);
    wait (streams_go);
    for (int i = 0; i < ring_reset_total; i++) begin
      state = next_random(state);
      repeat (ring_reset_gap / 2 + int'(state % (ring_reset_gap + 1)))
        @(negedge clk);
      u_ring.lock();
      ring_reset_alone(i);
      u_ring.unlock();
      ring_resets_done++;
    end
  end

  // watchdog
  initial begin
    longint seen;
    longint stalled;
    wait (clocks_go);
    seen = -1;
    stalled = 0;
    forever begin
      repeat (1000)
        @(posedge clk);
      if (progress + u_ring.returned_count != seen) begin
        seen = progress + u_ring.returned_count;
        stalled = 0;
      end else begin
        stalled += 1000;
      end
      if (stalled >= watchdog_cycles)
        fail($sformatf("watchdog: no progress for %0d clk cycles (segment %0d, outputs %0d of %0d and %0d of %0d, stimulus released to record %0d)",
                       stalled, current_segment, pointer[0], segment_end[0][current_segment],
                       pointer[1], segment_end[1][current_segment], released));
      if ($realtime > timeout_us * 1000.0)
        fail($sformatf("watchdog: %0d us of simulated time", timeout_us));
    end
  end

endmodule
