diff --git a/rtl/ihp/sl_reset_sync.sv b/rtl/ihp/sl_reset_sync.sv
index 8a5431e..c85a72c 100644
--- a/rtl/ihp/sl_reset_sync.sv
+++ b/rtl/ihp/sl_reset_sync.sv
@@ -1,5 +1,8 @@
 module sl_reset_sync #(
-  parameter bit SYNC_ASSERT = 1'b0
+  parameter bit SYNC_ASSERT     = 1'b0,
+  // the sky130 form's choice of cells for the synchronous assertion; this
+  // kit's form with SYNC_ASSERT already ties the reset pins, so it is ignored
+  parameter bit TIED_RESET_PINS = 1'b0
 ) (
   input  logic clk,
   input  logic rst_n,
diff --git a/rtl/sector_logic.sv b/rtl/sector_logic.sv
index 0ce41a0..6ae955f 100644
--- a/rtl/sector_logic.sv
+++ b/rtl/sector_logic.sv
@@ -155,8 +155,12 @@ module sector_logic #(
     .rst_n_sync (core_rst_sync_n)
   );
 
+  // release 1.2: the ring reset asserts at a ring_clk edge, like the core
+  // reset, so that every ring output changes only just after an edge; the
+  // routed synchronizer's cells are kept and rewired (TIED_RESET_PINS)
   sl_reset_sync #(
-    .SYNC_ASSERT (1'b0)
+    .SYNC_ASSERT     (1'b1),
+    .TIED_RESET_PINS (1'b1)
   ) u_ring_reset_sync (
     .clk        (ring_clk_int),
     .rst_n      (ring_rst_n),
diff --git a/rtl/sky130/sl_reset_sync.sv b/rtl/sky130/sl_reset_sync.sv
index 6056d3d..bad3828 100644
--- a/rtl/sky130/sl_reset_sync.sv
+++ b/rtl/sky130/sl_reset_sync.sv
@@ -1,5 +1,10 @@
 module sl_reset_sync #(
-  parameter bit SYNC_ASSERT = 1'b0
+  parameter bit SYNC_ASSERT     = 1'b0,
+  // TIED_RESET_PINS builds the synchronous assertion from the cells of the
+  // asynchronous form: the first flop samples the raw reset and both reset
+  // pins are tied inactive, as the metal-only change of release 1.2 rewired
+  // the routed ring reset synchronizer
+  parameter bit TIED_RESET_PINS = 1'b0
 ) (
   input  logic clk,
   input  logic rst_n,
@@ -12,7 +17,7 @@ module sl_reset_sync #(
 
   // with SYNC_ASSERT the raw reset is sampled as data, so the domain enters
   // reset at a clock edge as well as leaving it at one
-  if (SYNC_ASSERT) begin : g_sync_assert
+  if (SYNC_ASSERT && !TIED_RESET_PINS) begin : g_sync_assert
     sky130_fd_sc_hd__dfxtp_1 u_first (
       .CLK (clk),
       .D   (rst_n),
@@ -25,6 +30,8 @@ module sl_reset_sync #(
       .Q   (second)
     );
   end else begin : g_async_assert
+    // this block keeps its name with TIED_RESET_PINS set, so that the cells
+    // of the routed layout keep theirs
     logic tie_high;
 
     sky130_fd_sc_hd__conb_1 u_tie (
@@ -34,15 +41,15 @@ module sl_reset_sync #(
 
     sky130_fd_sc_hd__dfrtp_1 u_first (
       .CLK     (clk),
-      .D       (tie_high),
-      .RESET_B (rst_n),
+      .D       (SYNC_ASSERT ? rst_n : tie_high),
+      .RESET_B (SYNC_ASSERT ? tie_high : rst_n),
       .Q       (first)
     );
 
     sky130_fd_sc_hd__dfrtp_1 u_second (
       .CLK     (clk),
       .D       (first),
-      .RESET_B (rst_n),
+      .RESET_B (SYNC_ASSERT ? tie_high : rst_n),
       .Q       (second)
     );
   end
diff --git a/tb/sector_logic_tb.sv b/tb/sector_logic_tb.sv
index c64d2ab..e9223b9 100644
--- a/tb/sector_logic_tb.sv
+++ b/tb/sector_logic_tb.sv
@@ -196,24 +196,33 @@ module sector_logic_tb #(
   end
 
   // ring node frame position
-  // The node leaves the ring reset one edge after the synchronizer's first
-  // stage takes the release, or at once in test mode, with its byte count
-  // saturated. Only bytes counted below nine are forwarded, so a frame under
-  // way at the release is dropped and a long one is cut to nine bytes.
+  // The bench keeps its own copy of the ring reset synchronizer. The node is
+  // held in reset at every edge at which the second stage was low before the
+  // edge, or at once in test mode, where the reset bypasses the synchronizer.
+  // It leaves reset with its byte count saturated, and only bytes counted
+  // below nine are forwarded, so a frame under way at the release is dropped
+  // and a long one is cut to nine bytes.
   localparam int FORWARDED_BYTES = 9;
 
-  int   ring_release_edges = 0;
+  logic ring_reset_first = 1'b0;
+  logic ring_reset_second = 1'b0;
   int   frame_position = FORWARDED_BYTES;
   logic ring_frame_expected = 1'b0;
 
-  always @(posedge ring_domain_clk or negedge ring_rst_n)
-    if (!ring_rst_n) begin
-      ring_release_edges <= 0;
+  always @(posedge ring_domain_clk) begin
+    ring_reset_first <= ring_rst_n;
+    ring_reset_second <= ring_reset_first;
+  end
+
+  function automatic bit ring_node_in_reset();
+    return test_mode ? ring_rst_n !== 1'b1 : ring_reset_second !== 1'b1;
+  endfunction
+
+  always @(posedge ring_domain_clk)
+    if (ring_node_in_reset()) begin
       frame_position <= FORWARDED_BYTES;
       ring_frame_expected <= 1'b0;
-    end else if (ring_release_edges < 2 && !test_mode)
-      ring_release_edges <= ring_release_edges + 1;
-    else begin
+    end else begin
       ring_frame_expected <= ring_in_frame && frame_position < FORWARDED_BYTES;
       if (!ring_in_frame)
         frame_position <= 0;
@@ -221,10 +230,10 @@ module sector_logic_tb #(
         frame_position <= frame_position + 1;
     end
 
-  // ring outputs one cycle after the inputs, and cleared at once by the ring reset
+  // ring outputs one cycle after the inputs, and low from the cycle in which the node enters reset
   always @(negedge ring_domain_clk) begin
     update_states();
-    if (ring_rst_n === 1'b0) begin
+    if (ring_node_in_reset()) begin
       if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)
         fail("ring outputs not low during the ring reset");
     end else if (ring_out_frame !== ring_frame_expected)
@@ -232,6 +241,73 @@ module sector_logic_tb #(
            "ring_out_frame high for a byte that the node drops");
   end
 
+  // The ring outputs may change only within RING_OUTPUT_WINDOW_NS after a
+  // rising ring_clk edge. The cell models give the synchronizer flops 1 ns
+  // from clock to output, which the reset takes to the ring registers, and
+  // the window leaves one more cell delay on top. The phase comes from the
+  // clock's own start and period, so that a change in the time step of an
+  // edge never races with the edge. The first rising edge comes half a
+  // period after ring_phase.
+  localparam real RING_PERIOD_NS = 40.0;
+  localparam real RING_OUTPUT_WINDOW_NS = 2.0;
+
+  // unknown values at power-up, before the reset first reaches the ring
+  // registers, resolve along the clock tree of a netlist and are not judged
+  bit ring_reset_taken = 1'b0;
+
+  always @(posedge ring_domain_clk)
+    if (ring_node_in_reset())
+      ring_reset_taken <= 1'b1;
+
+  always @(ring_out_frame or ring_out_data)
+    if (test_mode === 1'b0 && $realtime > ring_phase + 20ns && ring_reset_taken
+        && !$isunknown({ring_out_frame, ring_out_data})) begin
+      longint since_ps = longint'(($realtime - ring_phase - 20ns) / 1ps);
+      real phase_ns = real'(since_ps % longint'(RING_PERIOD_NS * 1000.0)) / 1000.0;
+      if (phase_ns > RING_OUTPUT_WINDOW_NS)
+        fail($sformatf("ring outputs changed to frame %b data %02h %0.3f ns after a ring_clk rising edge",
+                       ring_out_frame, ring_out_data, phase_ns));
+    end
+
+  // what the next node takes at each rising edge, from the outputs settled after the edge before
+  localparam realtime RING_SETTLED = 10ns;
+
+  logic       next_node_frame = 1'b0;
+  logic [7:0] next_node_data = '0;
+  bit         leaving_watch = 1'b0;
+  logic [7:0] leaving [$];
+  logic [7:0] leaving_expected [$];
+  int         leaving_length = 0;
+  int         frames_left = 0;
+  string      leaving_case = "";
+
+  function automatic void check_leaving();
+    frames_left++;
+    foreach (leaving[i])
+      if (i >= leaving_expected.size() || leaving[i] !== leaving_expected[i]) begin
+        fail($sformatf("%s: byte %0d left as %02h, expected %s", leaving_case, i, leaving[i],
+                       i < leaving_expected.size() ? $sformatf("%02h", leaving_expected[i]) : "no byte"));
+        return;
+      end
+    if (leaving.size() != leaving_length)
+      fail($sformatf("%s: the frame left with %0d bytes, expected %0d", leaving_case, leaving.size(),
+                     leaving_length));
+  endfunction
+
+  always @(posedge ring_domain_clk) begin
+    if (leaving_watch) begin
+      if (next_node_frame === 1'b1)
+        leaving.push_back(next_node_data);
+      else if (leaving.size() > 0) begin
+        check_leaving();
+        leaving.delete();
+      end
+    end
+    #(RING_SETTLED);
+    next_node_frame = ring_out_frame;
+    next_node_data = ring_out_data;
+  end
+
   // In test mode the ring registers take their inputs at the rising edge of
   // core_clk. The falling-edge check above can't tell the two edges apart, so
   // the outputs are checked again early in the high phase.
@@ -618,13 +694,16 @@ module sector_logic_tb #(
     settle_cycle = core_cycle + 6;
   endfunction
 
+  // the first stage takes the low level at the next edge and the node enters reset at the one after
   task automatic assert_ring_reset();
     ring_rst_n = 1'b0;
     fork
       begin
-        #(10ns);
-        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)
-          fail("ring outputs not cleared at once by the ring reset");
+        repeat (2)
+          @(posedge ring_domain_clk);
+        #(RING_OUTPUT_WINDOW_NS * 1ns);
+        if (ring_rst_n === 1'b0 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0))
+          fail("ring outputs not cleared just after the second ring_clk edge of the ring reset");
       end
     join_none
   endtask
@@ -1156,6 +1235,14 @@ module sector_logic_tb #(
   endtask
 
   // a reset in each ring cycle of a write and its handshake
+  // A ring reset that falls in ring cycle at - 4 is taken by the first
+  // synchronizer stage at the edge that ends that cycle, and the request of
+  // the write rises at the edge that ends ring cycle 8 (at = 12). The write
+  // is performed where the request rises at or before the first stage's
+  // edge, may go either way where it rises one edge later, and is dropped
+  // where it rises later still.
+  localparam int RING_REQUEST_AT = 12;
+
   task automatic cut_write(bit core, int at);
     logic [15:0] address = spare_address();
     logic [7:0] bytes [$];
@@ -1214,8 +1301,10 @@ module sector_logic_tb #(
     ring_read_raw(address, data);
     if (core && status == STATUS_ACCEPTED && outcome == STATUS_DONE && data !== value)
       fail($sformatf("%s: outcome done but the word reads %08h, written %08h", what, data, value));
-    else if ((core && status == STATUS_REFUSED || !core && at <= 12) && data !== old)
+    else if ((core && status == STATUS_REFUSED || !core && at < RING_REQUEST_AT - 1) && data !== old)
       fail($sformatf("%s: the word reads %08h, expected it unchanged at %08h", what, data, old));
+    else if (!core && at >= RING_REQUEST_AT && data !== value)
+      fail($sformatf("%s: the word reads %08h, expected the write of %08h performed", what, data, value));
     else if (data !== old && data !== value)
       fail($sformatf("%s: the word reads %08h, neither %08h nor %08h", what, data, old, value));
     $display("%s: %s%s", what, core ? (status == STATUS_ACCEPTED ? "accepted, " : "refused, ") : "",
@@ -1373,7 +1462,7 @@ module sector_logic_tb #(
 
   // review case R2-2: a ring reset in each ring cycle of a map readback, with the strobe stopped
   localparam int RESET_RING_CYCLES = 8;
-  localparam int FRAME_CUT_CYCLES = 6;
+  localparam int RESULT_LOST_CYCLES = 6;
 
   // The root gate counts as closed after four core cycles with no gated edge
   // and its enable low. An access left under the closed gate would never end,
@@ -1511,13 +1600,15 @@ module sector_logic_tb #(
       ring_write(words[i], random.word(), 1'b1);
 
     // One reset in each ring cycle, until two after the first in which the
-    // read had completed. Resets up to FRAME_CUT_CYCLES after the status byte
-    // come before the node sees the frame end, so the frame is never executed.
+    // read had completed. The node enters reset at the second edge after the
+    // fall. Resets up to four cycles after the status byte cut the frame, and
+    // those up to RESULT_LOST_CYCLES clear the request within a ring cycle of
+    // its rise, long before an acknowledge can come back.
     while (first_completed < 0 || at <= first_completed + 2) begin
       cut_readback(at, target, previous, words, completed);
-      if (completed && at <= FRAME_CUT_CYCLES)
-        fail($sformatf("readback of %04h completed, but a reset %0d ring cycles after its status byte cut the frame",
-                       target, at));
+      if (completed && at <= RESULT_LOST_CYCLES)
+        fail($sformatf("readback of %04h completed, but a reset %0d ring cycles after its status byte %s", target,
+                       at, "withdrew the request before any acknowledge"));
       if (completed && first_completed < 0)
         first_completed = at;
       if (!completed && first_completed >= 0)
@@ -1657,6 +1748,119 @@ module sector_logic_tb #(
     end
   endtask
 
+  // review case F-1: a ring reset asserted in each byte of a control write, at three phases of ring_clk
+  localparam realtime RING_RESET_LOW = 320ns;
+  localparam int REQUEST_EDGE = 8;
+
+  int open_performed = 0;
+  int open_dropped = 0;
+
+  // Byte i of the frame is sampled at edge i and the low cycle after it at
+  // edge 8, where a write to this node raises its request. ring_rst_n falls
+  // phase_ns from the edge of the given byte and is held for the minimum low
+  // time, so the release comes at the same phase.
+  task automatic assert_in_frame(input logic [7:0] hop, input int position, input real phase_ns);
+    logic [7:0] bytes [$];
+    logic [7:0] echo [$];
+    logic [31:0] old;
+    logic [31:0] value;
+    logic [31:0] written;
+    logic [31:0] data;
+    int sample_edge = -1;
+    bit performed;
+    bit open;
+    bit error;
+    string side = (phase_ns < 0.0) ? "before" : "after";
+    string cycle = (position < 8) ? $sformatf("byte %0d", position) : "the low cycle";
+    string frame = (hop == 8'd0) ? "write to this node" : $sformatf("frame with hop count %0d", hop);
+    string what = $sformatf("ring reset %0.1f ns %s the edge of %s of a %s", phase_ns < 0.0 ? -phase_ns : phase_ns,
+                            side, cycle, frame);
+
+    model.read_register(ADDRESS_CONTROL, old, error);
+    do
+      value = random.word();
+    while (value[7:0] == old[7:0]);
+    model.write_register(ADDRESS_CONTROL, value, error);
+    model.read_register(ADDRESS_CONTROL, written, error);
+    model.write_register(ADDRESS_CONTROL, old, error);
+
+    frame_bytes(bytes, hop, COMMAND_WRITE, ADDRESS_CONTROL, value);
+    leaving_expected = bytes;
+    leaving_expected[0] = hop - 8'd1;
+    if (hop == 8'd0)
+      leaving_expected[1] = {STATUS_ACCEPTED, COMMAND_WRITE};
+    leaving_case = what;
+    frames_left = 0;
+    leaving.delete();
+
+    ring_idle(4);
+    leaving_watch = 1'b1;
+    fork
+      ring_send(bytes, echo);
+      begin
+        repeat (position + 1)
+          @(negedge ring_domain_clk);
+        #(20ns + phase_ns * 1ns);
+        assert_ring_reset();
+        #(RING_RESET_LOW);
+        ring_rst_n = 1'b1;
+      end
+
+      // the edge at which the bench's first synchronizer stage takes the low level
+      begin
+        @(negedge ring_domain_clk);
+        for (int i = 0; i < 16 && sample_edge < 0; i++) begin
+          @(posedge ring_domain_clk);
+          if (ring_rst_n === 1'b0)
+            sample_edge = i;
+        end
+        leaving_length = (sample_edge < 7) ? sample_edge + 1 : 8;
+      end
+    join
+    ring_idle(2);
+    leaving_watch = 1'b0;
+    if (frames_left != 1)
+      fail($sformatf("%s: %0d frames left the node, expected one", what, frames_left));
+
+    // the write is performed where its request rises at or before the first stage's edge
+    performed = hop == 8'd0 && REQUEST_EDGE <= sample_edge;
+    open = hop == 8'd0 && REQUEST_EDGE == sample_edge + 1;
+    ring_idle(4);
+    expect_outcome(STATUS_NONE, what);
+    if (open) begin
+      ring_read_raw(ADDRESS_CONTROL, data);
+      if (data !== old && data !== written)
+        fail($sformatf("%s: control reads %08h, neither the old %08h nor the new %08h", what, data, old, written));
+      if (data === written) begin
+        void'(issue_write(ADDRESS_CONTROL, value, 1'b0));
+        open_performed++;
+        $display("%s: request at the edge after the first stage took the reset, write performed", what);
+      end else begin
+        open_dropped++;
+        $display("%s: request at the edge after the first stage took the reset, write not performed", what);
+      end
+    end else begin
+      if (performed)
+        void'(issue_write(ADDRESS_CONTROL, value, 1'b0));
+      check_read(ADDRESS_CONTROL);
+    end
+  endtask
+
+  // sign-off's Verilator build leaves an unpacked array zero where its initializer calls a function
+  task automatic run_ring_reset_assert();
+    real phases [3] = '{17.5, -0.3, 0.2};
+    logic [7:0] hops [2];
+
+    hops[0] = 8'd0;
+    hops[1] = 8'(random.range(1, 254));
+    foreach (hops[h])
+      for (int position = 0; position <= 8; position++)
+        foreach (phases[p])
+          assert_in_frame(hops[h], position, phases[p]);
+    $display("ring reset assert: request at the edge after the first stage took the reset, %0d performed, %0d not",
+             open_performed, open_dropped);
+  endtask
+
   // coincidence sweep
   function automatic void place_wire_hit(inout crossing_t crossing, input int layer, input int channel);
     if (channel < 0 || channel >= WIRE_CHANNELS)
@@ -1870,6 +2074,7 @@ module sector_logic_tb #(
       "readback_reset": run_readback_reset();
       "dropped_strobe": run_dropped_strobe();
       "ring_reset_release": run_ring_reset_release();
+      "ring_reset_assert": run_ring_reset_assert();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tests/reference/reference_tb.sv b/tests/reference/reference_tb.sv
index d58d2ae..fdfddaf 100644
--- a/tests/reference/reference_tb.sv
+++ b/tests/reference/reference_tb.sv
@@ -136,6 +136,7 @@ module reference_tb;
   int unsigned stimulus_errors = 0;
   int unsigned reports = 0;
   int unsigned releases = 0;
+  int unsigned assertions = 0;
   int unsigned workload_core_cycles = 0;
   int unsigned workload_ring_cycles = 0;
   int unsigned workload_mismatches = 0;
@@ -457,6 +458,25 @@ module reference_tb;
     releases++;
   endtask
 
+  // ring_rst_n falls phase ns from the edge that samples the given byte (8 is
+  // the low cycle after the frame) and is held for the minimum of 320 ns
+  task automatic assert_in_frame(input logic [7:0] hop, input logic [31:0] control, input int position,
+                                 input real phase);
+    logic [3:0] status;
+    logic [31:0] returned;
+
+    fork
+      send_frame(COMMAND_WRITE, ADDRESS_CONTROL, control, status, returned, hop);
+      begin
+        repeat (position + 1)
+          @(negedge ring_clk);
+        #(20.0 + phase) ring_rst_n = 1'b0;
+        #320.0 ring_rst_n = 1'b1;
+      end
+    join
+    assertions++;
+  endtask
+
   // a control write with hop counts 0 and 1, the reset released from three
   // cycles before the hop byte to the low cycle after the last byte
   task automatic ring_run();
@@ -479,6 +499,27 @@ module reference_tb;
           stimulus_error($sformatf("control reads %08h after a release in cycle %0d of a hop %0d frame, not %08h",
                                    data, cycle, hop, control));
       end
+
+    // The node enters reset at the second edge after the fall. Mid-period,
+    // just before an edge and just after one, the frame is cut and never
+    // executed. Just before the edge of the low cycle the request has risen,
+    // and the write to this node is performed.
+    for (int hop = 0; hop < 2; hop++)
+      for (int turn = 0; turn < 4; turn++) begin
+        int positions [4] = '{1, 3, 5, 8};
+        real phases [4] = '{17.5, -0.3, 0.2, -0.3};
+
+        value = control ^ 32'h0000_00ff;
+        assert_in_frame(8'(hop), value, positions[turn], phases[turn]);
+        ring_idle(RING_GAP);
+
+        if (hop == 0 && positions[turn] == 8)
+          control = value;
+        read_control(data);
+        if (data !== control)
+          stimulus_error($sformatf("control reads %08h after a reset %0.1f ns from byte %0d of a hop %0d frame, not %08h",
+                                   data, phases[turn], positions[turn], hop, control));
+      end
   endtask
 
   initial begin
@@ -533,8 +574,8 @@ module reference_tb;
              crossings, strobes, first_valid, second_valid);
     $display("reference: %0d core cycles and %0d ring cycles compared, %0d mismatches",
              workload_core_cycles, workload_ring_cycles, workload_mismatches);
-    $display("reference: %0d core cycles and %0d ring cycles compared in the ring run of %0d releases, %0d mismatches",
-             core_cycles - workload_core_cycles, ring_cycles - workload_ring_cycles, releases,
+    $display("reference: %0d core cycles and %0d ring cycles compared in the ring run of %0d releases and %0d assertions, %0d mismatches",
+             core_cycles - workload_core_cycles, ring_cycles - workload_ring_cycles, releases, assertions,
              core_mismatches + ring_mismatches - workload_mismatches);
     if (core_mismatches + ring_mismatches != 0)
       $display("reference: FAIL, %0d candidate and %0d ring output mismatches", core_mismatches, ring_mismatches);
