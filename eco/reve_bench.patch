diff -ru a/tb/ulc_tb_core.sv b/tb/ulc_tb_core.sv
--- a/tb/ulc_tb_core.sv
+++ b/tb/ulc_tb_core.sv
@@ -522,9 +522,134 @@
       if (partition_hop[p] != 0)
         write_near_settings(partition_hop[p]);
     expect_settings();
+    revision_test();
     $display("register map checked at %0t", $realtime);
   endtask
 
+  // what a register reads while rst_n holds the core
+  function automatic logic [15:0] register_value(int hop, logic [5:0] address);
+    if (is_partition_hop(hop)) begin
+      case (address)
+        ADDRESS_ID: return ID_POL;
+        ADDRESS_KEXP: return ring_kexp[hop];
+        ADDRESS_P0: return ring_p0[hop];
+        ADDRESS_REV: return METAL_REVISION;
+        default: return 16'h0000;
+      endcase
+    end
+    if (top && hop == 0) begin
+      case (address)
+        ADDRESS_ID: return ID_TOP;
+        ADDRESS_RHO: return ring_rho;
+        ADDRESS_REV: return METAL_REVISION;
+        default: return 16'h0000;
+      endcase
+    end
+    return 16'h0000;
+  endfunction
+
+  // REV of every node
+  task automatic revision_test();
+    logic [7:0] hops [2];
+    logic [5:0] addresses [2];
+    logic [15:0] values [2];
+    int leads [6];
+
+    // writes to REV, then every register and every address one bit from REV read back
+    for (int hop = 0; hop < u_ring.nodes; hop++) begin
+      ring_write(hop, ADDRESS_REV, 16'hFFFF);
+      ring_write(hop, ADDRESS_REV, 16'h0000);
+    end
+    for (int hop = 0; hop < u_ring.nodes; hop++)
+      for (int address = 0; address < 64; address++)
+        if (is_setting(hop, 6'(address)) || is_status(hop, 6'(address)) || address == ADDRESS_ID
+            || $countones(6'(address) ^ ADDRESS_REV) <= 1)
+          expect_register(hop, 6'(address), register_value(hop, 6'(address)), 16'hFFFF, is_status(hop, 6'(address)));
+
+    // frames for other hops right after a read of REV
+    addresses = '{ADDRESS_REV, ADDRESS_ID};
+    values[0] = METAL_REVISION;
+    for (int hop = 0; hop < u_ring.nodes; hop++) begin
+      hops[0] = 8'(hop);
+      for (int next = 0; next < 256; next++) begin
+        if (next != hop && (next < u_ring.nodes + 3 || next == 255)) begin
+          hops[1] = 8'(next);
+          values[1] = register_value(next, ADDRESS_ID);
+          u_ring.read_pair(hops, addresses, values, 4);
+        end
+      end
+      for (int length = 1; length < 4; length++) begin
+        for (int next = hop + 1; next <= hop + 2; next++) begin
+          hops[1] = 8'(next);
+          values[1] = register_value(next, ADDRESS_ID);
+          u_ring.read_pair(hops, addresses, values, length);
+        end
+      end
+    end
+
+    // ring resets during a read of REV
+    if (top) begin
+      leads = '{-1, 0, 6, 7, 8, 9};
+      for (int hop = 0; hop < 5; hop++)
+        revision_reset(hop, hop + 1);
+      foreach (leads[i])
+        revision_reset(4, leads[i]);
+    end else begin
+      for (int lead = -1; lead <= 4; lead++)
+        revision_reset(0, lead);
+    end
+    for (int hop = 0; hop < u_ring.nodes; hop++)
+      expect_register(hop, ADDRESS_REV, METAL_REVISION, 16'hFFFF, 0);
+  endtask
+
+  // ring_rst_n falls lead ring cycles after the read is queued, or one cycle before it for -1.
+  // ring_out reads 0 from the third edge after the fall on a partition and from the second at the
+  // top, whose return register masks its output one edge before the register clears.
+  task automatic revision_reset(input int hop, input int lead);
+    logic [7:0] bytes [4];
+    logic [8:0] answer [4];
+    logic [8:0] want;
+    int entry;
+    int clear_edge;
+    longint pushed;
+    longint fall;
+    longint first_out;
+    realtime asserted;
+
+    clear_edge = top ? 2 : 3;
+    u_ring.frame_bytes(8'(hop), 1'b0, ADDRESS_REV, 16'h0000, bytes);
+    answer = '{{1'b1, 8'(hop) - u_ring.nodes[7:0]}, {3'b001, ADDRESS_REV}, {1'b0, METAL_REVISION[7:0]},
+               {1'b0, METAL_REVISION[15:8]}};
+    while (u_ring.queue_head != u_ring.queue_tail)
+      u_ring.settle();
+    u_ring.wait_cycles(u_ring.latency + 4);
+    if (lead < 0) begin
+      ring_rst_n <= 1'b0;
+      asserted = $realtime;
+      forget_ring();
+      u_ring.settle();
+    end
+    u_ring.push_optional(bytes, entry);
+    pushed = u_ring.cycle;
+    fall = pushed + lead;
+    first_out = pushed + 1 + u_ring.latency;
+    while (u_ring.cycle < fall + clear_edge + 3) begin
+      if (lead >= 0 && u_ring.cycle == fall) begin
+        ring_rst_n <= 1'b0;
+        asserted = $realtime;
+        forget_ring();
+      end
+      want = 9'h000;
+      if (u_ring.cycle >= first_out && u_ring.cycle < first_out + 4 && u_ring.cycle < fall + clear_edge)
+        want = answer[u_ring.cycle - first_out];
+      if ({ring_out_sof, ring_out} !== want)
+        fail($sformatf("ring_out %h sof %b at ring cycle %0d of a read of hop %0d address %h with ring_rst_n falling in cycle %0d, expected %h sof %b",
+                       ring_out, ring_out_sof, u_ring.cycle, hop, ADDRESS_REV, fall, want[7:0], want[8]));
+      u_ring.settle();
+    end
+    ring_release(asserted, partition_hop[0]);
+  endtask
+
   task automatic expect_settings();
     for (int p = 0; p < partition_total; p++) begin
       expect_register(partition_hop[p], ADDRESS_ID, ID_POL, 16'hFFFF, 0);
diff -ru a/tb/ulc_tb_pkg.sv b/tb/ulc_tb_pkg.sv
--- a/tb/ulc_tb_pkg.sv
+++ b/tb/ulc_tb_pkg.sv
@@ -18,8 +18,8 @@
   localparam logic [15:0] RESET_P0 = 16'h8000;
   localparam logic [15:0] RESET_RHO = 16'd3277;
 
-  // metal revision of every node; address 0x03 holds no register on the base layers and reads 0
-  localparam logic [15:0] METAL_REVISION = 16'h0000;
+  // metal revision of every node, read at REV
+  localparam logic [15:0] METAL_REVISION = 16'h0001;
 
   int errors = 0;
 
diff -ru a/tb/ulc_tb_ring.sv b/tb/ulc_tb_ring.sv
--- a/tb/ulc_tb_ring.sv
+++ b/tb/ulc_tb_ring.sv
@@ -343,4 +343,56 @@
                      address, {returned[(start + 2) % SLOTS][3], returned[(start + 2) % SLOTS][2]}, value));
   endtask
 
+  // a frame that a ring reset may cut short or drop
+  task automatic push_optional(input logic [7:0] bytes [4], output int entry);
+    optional_returns = optional_returns + 1;
+    push(bytes, 4, entry);
+  endtask
+
+  // two reads without a gap, the first cut to length bytes, each checked against the rules of the ring
+  task automatic read_pair(input logic [7:0] hop [2], input logic [5:0] address [2], input logic [15:0] value [2],
+                           input int length);
+    logic [7:0] bytes [4];
+    logic [7:0] back [4];
+    logic [15:0] data;
+    int entry;
+    int index;
+    int start;
+    int returned_bytes;
+    longint first [2];
+    bit addressed;
+
+    start = returned_count;
+    expected_returns = expected_returns + 2;
+    frame_bytes(hop[0], 1'b0, address[0], 16'hC33C, bytes);
+    push(bytes, length, entry);
+    frame_bytes(hop[1], 1'b0, address[1], 16'hC33C, bytes);
+    push(bytes, 4, entry);
+    await_sampled(entry, first[1]);
+    first[0] = first[1] - length;
+    while (returned_count < start + 2 && cycle < first[1] + latency + 8)
+      settle();
+    if (returned_count < start + 2)
+      fail($sformatf("reads of hop %0d and hop %0d without a gap did not both return", hop[0], hop[1]));
+    for (int i = 0; i < 2; i++) begin
+      index = (start + i) % SLOTS;
+      returned_bytes = i == 0 ? length : 4;
+      for (int b = 0; b < 4; b++)
+        back[b] = returned[index][b];
+      addressed = hop[i] < nodes;
+      data = addressed ? value[i] : 16'hC33C;
+      if (returned_cycle[index] != first[i] + latency || returned_length[index] != returned_bytes)
+        fail($sformatf("frame %0d of a pair returned at ring cycle %0d with %0d bytes, expected %0d with %0d",
+                       i, returned_cycle[index], returned_length[index], first[i] + latency, returned_bytes));
+      if (back[0] !== hop[i] - nodes[7:0])
+        fail($sformatf("frame %0d of a pair returned hop %h, expected %h (sent %h after a read of hop %0d address %h cut to %0d bytes)",
+                       i, back[0], hop[i] - nodes[7:0], hop[i], hop[0], address[0], length));
+      if (returned_bytes > 1 && back[1] !== {1'b0, addressed, address[i]})
+        fail($sformatf("frame %0d of a pair returned control byte %h for hop %0d address %h", i, back[1], hop[i], address[i]));
+      if (returned_bytes == 4 && {back[3], back[2]} !== data)
+        fail($sformatf("frame %0d of a pair returned data %h from hop %0d address %h, expected %h",
+                       i, {back[3], back[2]}, hop[i], address[i], data));
+    end
+  endtask
+
 endmodule
