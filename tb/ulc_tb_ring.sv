module ulc_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic [7:0] ring_in,
  output logic       ring_in_sof,
  input  logic [7:0] ring_out,
  input  logic       ring_out_sof
);
  timeunit 1ns;
  timeprecision 1ps;
  import ulc_tb_pkg::*;

  localparam int SLOTS = 64;

  int nodes = 1;
  int latency = 1;
  real period = 10.0;
  bit running = 0;
  bit busy = 0;
  longint cycle = 0;
  int frames_sent = 0;

  // byte queue, one byte a ring_clk cycle
  logic [8:0] queue [SLOTS];
  longint sampled_cycle [SLOTS];
  int queue_head = 0;
  int queue_tail = 0;

  // frames seen on ring_out
  logic [7:0] returned [SLOTS][4];
  int returned_length [SLOTS];
  longint returned_cycle [SLOTS];
  int returned_count = 0;
  int capture_position = 4;
  int expected_returns = 0;
  int optional_returns = 0;
  int reset_edges = 0;
  bit armed = 0;

  initial begin
    ring_in = 8'h00;
    ring_in_sof = 1'b0;
  end

  task automatic configure(int node_count, int cycles);
    nodes = node_count;
    latency = cycles;
  endtask

  task automatic set_period(real period_ns);
    period = period_ns;
    running = 1;
  endtask

  // drive
  always @(negedge ring_clk) begin
    if (queue_head != queue_tail) begin
      {ring_in_sof, ring_in} <= queue[queue_head % SLOTS];
      sampled_cycle[queue_head % SLOTS] = cycle + 1;
      queue_head = queue_head + 1;
    end else begin
      ring_in_sof <= 1'b0;
      ring_in <= 8'h00;
    end
  end

  // capture
  function automatic void close_frame(int length);
    returned_length[returned_count % SLOTS] = length;
    returned_count = returned_count + 1;
    capture_position = 4;
  endfunction

  always @(posedge ring_clk)
    cycle = cycle + 1;

  // sampled a quarter period after the falling edge, for the rising edge that follows. a
  // four-state simulator sees ring_clk fall from X at time 0, and a sample taken then would
  // wait out the default period and miss the first reset edges of a fast ring_clk.
  always @(negedge ring_clk iff running) begin
    #(period / 4.0);
    if (ring_rst_n === 1'b0) begin
      reset_edges = reset_edges + 1;
      if (reset_edges >= 4) begin
        armed = 1;
        if (ring_out !== 8'h00 || ring_out_sof !== 1'b0)
          fail($sformatf("ring_out %h sof %b during ring reset", ring_out, ring_out_sof));
      end
      if (capture_position < 4)
        close_frame(capture_position);
    end else begin
      reset_edges = 0;
      if (armed) begin
        if (ring_out_sof === 1'b1) begin
          if (capture_position < 4)
            close_frame(capture_position);
          if (expected_returns > 0)
            expected_returns = expected_returns - 1;
          else if (optional_returns > 0)
            optional_returns = optional_returns - 1;
          else
            fail($sformatf("unexpected frame on ring_out at ring cycle %0d (hop byte %h)", cycle + 1, ring_out));
          returned[returned_count % SLOTS][0] = ring_out;
          returned_cycle[returned_count % SLOTS] = cycle + 1;
          capture_position = 1;
        end else if (ring_out_sof !== 1'b0) begin
          fail("ring_out_sof unknown");
        end else if (capture_position < 4) begin
          returned[returned_count % SLOTS][capture_position] = ring_out;
          if (capture_position == 3)
            close_frame(4);
          else
            capture_position = capture_position + 1;
        end
      end
    end
  end

  // ring_out must not follow ring_in within a cycle
  logic [8:0] settled_out;
  logic settled_reset;
  always @(posedge ring_clk iff running) begin
    if (armed && ring_rst_n === 1'b1) begin
      #(period / 8.0);
      settled_out = {ring_out_sof, ring_out};
      settled_reset = ring_rst_n;
      @(negedge ring_clk);
      #(period / 4.0);
      if (settled_reset === 1'b1 && ring_rst_n === 1'b1 && {ring_out_sof, ring_out} !== settled_out)
        fail("ring_out changed between ring_clk edges");
    end
  end

  // helpers for callers
  task automatic settle();
    @(negedge ring_clk);
    #(period * 0.3);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      settle();
  endtask

  task automatic lock();
    while (busy)
      @(negedge ring_clk);
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
  endtask

  // frames that a ring reset may have destroyed
  task automatic forgive();
    optional_returns = optional_returns + expected_returns;
    expected_returns = 0;
  endtask

  task automatic clear_pending();
    optional_returns = 0;
    expected_returns = 0;
  endtask

  task automatic push(input logic [7:0] bytes [4], input int length, output int entry);
    entry = queue_tail;
    for (int i = 0; i < length; i++) begin
      queue[queue_tail % SLOTS] = {i == 0, bytes[i]};
      queue_tail = queue_tail + 1;
    end
    frames_sent = frames_sent + 1;
  endtask

  function automatic void frame_bytes(input logic [7:0] hop, input bit write, input logic [5:0] address,
                                      input logic [15:0] data, output logic [7:0] bytes [4]);
    bytes[0] = hop;
    bytes[1] = {write, 1'b0, address};
    bytes[2] = data[7:0];
    bytes[3] = data[15:8];
  endfunction

  // wait until the byte of entry has been sampled by the ring
  task automatic await_sampled(int entry, output longint sampled);
    while (queue_head <= entry)
      settle();
    sampled = sampled_cycle[entry % SLOTS];
    while (cycle < sampled)
      settle();
  endtask

  task automatic find_return(longint first, output int index);
    index = -1;
    while (index < 0 && cycle <= first + latency + 8) begin
      for (int back = 1; back <= 8 && back <= returned_count; back++) begin
        if (returned_cycle[(returned_count - back) % SLOTS] == first + latency)
          index = returned_count - back;
      end
      if (index < 0)
        settle();
    end
  endtask

  // one frame out and back, checked against the rules of the ring
  task automatic transact(input logic [7:0] hop, input bit write, input logic [5:0] address,
                          input logic [15:0] data, output logic [15:0] value, output bit acknowledged);
    logic [7:0] bytes [4];
    logic [7:0] back [4];
    logic [7:0] hop_back;
    int entry;
    int index;
    longint first;
    bit addressed;

    frame_bytes(hop, write, address, data, bytes);
    expected_returns = expected_returns + 1;
    push(bytes, 4, entry);
    await_sampled(entry, first);
    find_return(first, index);
    if (index < 0)
      fail($sformatf("ring frame hop %0d address %h did not return %0d ring cycles after it was sent",
                     hop, address, latency));
    for (int i = 0; i < 4; i++)
      back[i] = returned[index % SLOTS][i];
    if (returned_length[index % SLOTS] != 4)
      fail($sformatf("ring frame returned with %0d bytes", returned_length[index % SLOTS]));

    addressed = hop < nodes;
    hop_back = hop - nodes[7:0];
    if (back[0] !== hop_back)
      fail($sformatf("returned hop %h, expected %h (sent %h through %0d nodes)", back[0], hop_back, hop, nodes));
    if (back[1][7] !== write || back[1][5:0] !== address)
      fail($sformatf("returned control byte %h for sent %h", back[1], bytes[1]));
    if (back[1][6] !== addressed)
      fail($sformatf("acknowledge bit %b for hop %0d with %0d nodes", back[1][6], hop, nodes));
    if ((write || !addressed) && {back[3], back[2]} !== data)
      fail($sformatf("returned data %h for unchanged %h", {back[3], back[2]}, data));
    value = {back[3], back[2]};
    acknowledged = back[1][6];
  endtask

  // a write whose return is left to the monitor, for placing a reset behind it
  task automatic post_write(input logic [7:0] hop, input logic [5:0] address, input logic [15:0] data);
    logic [7:0] bytes [4];
    int entry;
    longint last;
    frame_bytes(hop, 1'b1, address, data, bytes);
    expected_returns = expected_returns + 1;
    push(bytes, 4, entry);
    await_sampled(entry + 3, last);
  endtask

  // a frame that must not come back
  task automatic push_dropped(input logic [7:0] hop, input bit write, input logic [5:0] address,
                              input logic [15:0] data, output int entry);
    logic [7:0] bytes [4];
    frame_bytes(hop, write, address, data, bytes);
    push(bytes, 4, entry);
  endtask

  task automatic await_dropped(int entry);
    longint first;
    await_sampled(entry, first);
    while (cycle < first + latency + 10)
      settle();
  endtask

  // two frames without a gap, then a write cut short by a read
  task automatic burst_and_cut(input logic [7:0] hop, input logic [15:0] kexp, input logic [15:0] id);
    logic [7:0] bytes [4];
    logic [7:0] cut [4];
    int entry;
    int index;
    longint first [3];
    int start;

    start = returned_count;
    expected_returns = expected_returns + 3;
    frame_bytes(hop, 1'b0, ADDRESS_ID, 16'h0000, bytes);
    push(bytes, 4, entry);
    frame_bytes(hop, 1'b1, ADDRESS_KEXP, kexp ^ 16'h000F, cut);
    push(cut, 3, entry);
    frame_bytes(hop, 1'b0, ADDRESS_KEXP, 16'h0000, bytes);
    push(bytes, 4, entry);
    await_sampled(entry, first[2]);
    first[0] = first[2] - 7;
    first[1] = first[2] - 3;
    while (returned_count < start + 3 && cycle < first[2] + latency + 8)
      settle();
    if (returned_count < start + 3)
      fail("back-to-back ring frames did not all return");
    for (int i = 0; i < 3; i++) begin
      index = (start + i) % SLOTS;
      if (returned_cycle[index] != first[i] + latency)
        fail($sformatf("back-to-back frame %0d returned at ring cycle %0d, expected %0d",
                       i, returned_cycle[index], first[i] + latency));
    end
    if (returned_length[(start + 1) % SLOTS] != 3)
      fail($sformatf("cut frame returned with %0d bytes", returned_length[(start + 1) % SLOTS]));
    if ({returned[start % SLOTS][3], returned[start % SLOTS][2]} !== id)
      fail($sformatf("ID read in a burst gave %h", {returned[start % SLOTS][3], returned[start % SLOTS][2]}));
    if ({returned[(start + 2) % SLOTS][3], returned[(start + 2) % SLOTS][2]} !== kexp)
      fail($sformatf("KEXP %h after a cut write, expected %h",
                     {returned[(start + 2) % SLOTS][3], returned[(start + 2) % SLOTS][2]}, kexp));
  endtask

  // a frame of its hop byte alone, a write of three bytes, then a read of the same register
  task automatic stub_and_cut(input logic [7:0] hop, input logic [5:0] address, input logic [15:0] data,
                              input logic [15:0] value);
    logic [7:0] bytes [4];
    int entry;
    int index;
    int length;
    longint first [3];
    int start;

    start = returned_count;
    expected_returns = expected_returns + 3;
    frame_bytes(hop, 1'b0, address, 16'h0000, bytes);
    push(bytes, 1, entry);
    frame_bytes(hop, 1'b1, address, data, bytes);
    push(bytes, 3, entry);
    frame_bytes(hop, 1'b0, address, 16'h0000, bytes);
    push(bytes, 4, entry);
    await_sampled(entry, first[2]);
    first[0] = first[2] - 4;
    first[1] = first[2] - 3;
    while (returned_count < start + 3 && cycle < first[2] + latency + 8)
      settle();
    if (returned_count < start + 3)
      fail("cut ring frames did not all return");
    for (int i = 0; i < 3; i++) begin
      index = (start + i) % SLOTS;
      length = i == 0 ? 1 : i == 1 ? 3 : 4;
      if (returned_cycle[index] != first[i] + latency)
        fail($sformatf("cut frame %0d returned at ring cycle %0d, expected %0d", i, returned_cycle[index],
                       first[i] + latency));
      if (returned_length[index] != length)
        fail($sformatf("cut frame %0d returned with %0d bytes, expected %0d", i, returned_length[index], length));
    end
    if ({returned[(start + 2) % SLOTS][3], returned[(start + 2) % SLOTS][2]} !== value)
      fail($sformatf("register %h reads %h after a write cut at its third byte, expected %h",
                     address, {returned[(start + 2) % SLOTS][3], returned[(start + 2) % SLOTS][2]}, value));
  endtask

endmodule
