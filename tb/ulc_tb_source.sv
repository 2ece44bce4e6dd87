module ulc_tb_source (
  input  logic        clk,
  input  logic        sample,
  input  logic        abort,
  output logic [63:0] data,
  output logic        valid,
  input  logic        ready,
  output logic        first,
  output logic [5:0]  sb,
  output logic [3:0]  sym
);
  timeunit 1ns;
  timeprecision 1ps;
  import ulc_tb_pkg::*;

  int unsigned state = 1;
  int gap_percent = 0;
  int long_gap_percent = 0;

  initial begin
    data = 64'h0;
    valid = 1'b0;
    first = 1'b0;
    sb = 6'h0;
    sym = 4'h0;
  end

  task automatic configure(int unsigned seed, int gap, int long_gap);
    state = seed;
    gap_percent = gap;
    long_gap_percent = long_gap;
  endtask

  function automatic int unsigned draw(int unsigned range);
    state = next_random(state);
    return state % range;
  endfunction

  // valid low, with junk on the rest of the bus
  task automatic idle();
    @(negedge clk);
    valid <= 1'b0;
    data <= {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
    first <= draw(2) == 1;
    sb <= draw(64);
    sym <= draw(16);
  endtask

  task automatic beat(input logic [63:0] beat_data, input bit beat_first, input logic [5:0] beat_sb,
                      input logic [3:0] beat_sym, output bit taken);
    if (gap_percent > 0 && draw(100) < gap_percent)
      repeat (1 + draw(3))
        idle();
    @(negedge clk);
    valid <= 1'b1;
    data <= beat_data;
    first <= beat_first;
    sb <= beat_sb;
    sym <= beat_sym;
    do
      @(posedge sample);
    while (ready !== 1'b1 && !abort);
    taken = ready === 1'b1;
  endtask

  // beats 0 to count - 1 of a snapshot; tags go with beat 0 only, which a headless one sends without first
  task automatic snapshot(input logic [255:0] columns, input logic [5:0] snapshot_sb,
                          input logic [3:0] snapshot_sym, input int count, input bit headless,
                          output bit complete);
    bit taken;
    complete = 0;
    if (long_gap_percent > 0 && draw(100) < long_gap_percent)
      repeat (20 + draw(180))
        idle();
    for (int n = 0; n < count; n++) begin
      if (n == 0)
        beat(columns[63:0], !headless, snapshot_sb, snapshot_sym, taken);
      else
        beat(columns[64 * n +: 64], 1'b0, 6'(draw(64)), 4'(draw(16)), taken);
      if (!taken)
        return;
    end
    complete = 1;
  endtask

endmodule
