diff --git a/rtl/sl_ring_node.sv b/rtl/sl_ring_node.sv
index c39afe8..a621016 100644
--- a/rtl/sl_ring_node.sv
+++ b/rtl/sl_ring_node.sv
@@ -19,8 +19,8 @@ module sl_ring_node
   input  logic        core_ready
 );
 
-  // byte count of a frame that has run past its eighth byte or started
-  // before the reset, which is never executed
+  // byte count of a frame that has run past its ninth byte or started
+  // before the reset, which is neither executed nor forwarded
   localparam logic [3:0] PAST_END = 4'd9;
 
   logic            ack_sync;
@@ -134,7 +134,7 @@ module sl_ring_node
       ring_out_frame <= 1'b0;
       ring_out_data <= 8'd0;
     end else begin
-      ring_out_frame <= ring_in_frame;
+      ring_out_frame <= ring_in_frame & (byte_count != PAST_END);
       ring_out_data <= out_data;
     end
   end
diff --git a/tb/sector_logic_tb.sv b/tb/sector_logic_tb.sv
index 0195204..c64d2ab 100644
--- a/tb/sector_logic_tb.sv
+++ b/tb/sector_logic_tb.sv
@@ -96,12 +96,10 @@ module sector_logic_tb #(
   int             dropped_total = 0;
 
   // ring side
-  int unsigned   ring_cycle = 0;
-  domain_state_t ring_state = IN_RESET;
-  int unsigned   ring_settle_cycle = 0;
-  logic [31:0]   read_data_expected = '0;
-  bit            read_data_known = 1'b0;
-  int            ring_gap = 2;
+  int unsigned ring_cycle = 0;
+  logic [31:0] read_data_expected = '0;
+  bit          read_data_known = 1'b0;
+  int          ring_gap = 2;
 
   // a write whose order against crossings in flight is free
   bit          pending = 1'b0;
@@ -115,7 +113,8 @@ module sector_logic_tb #(
 
   function automatic void fail(string message);
     errors++;
-    $display("BENCH FAIL %0.1f ns, core cycle %0d: %s", $realtime / 1ns, core_cycle, message);
+    $display("BENCH FAIL %0.1f ns, core cycle %0d, ring cycle %0d: %s", $realtime / 1ns, core_cycle, ring_cycle,
+             message);
     if (errors >= MAX_ERRORS) begin
       $display("BENCH FAIL stopped after %0d errors", errors);
       $finish;
@@ -151,8 +150,6 @@ module sector_logic_tb #(
   function automatic void update_states();
     if (core_state == SETTLING && core_cycle >= settle_cycle)
       core_state = RUNNING;
-    if (ring_state == SETTLING && ring_cycle >= ring_settle_cycle)
-      ring_state = RUNNING;
   endfunction
 
   // candidate outputs
@@ -198,28 +195,50 @@ module sector_logic_tb #(
       check_outputs();
   end
 
-  // ring outputs follow the inputs by one cycle, and are cleared at once by the ring reset
-  logic ring_frame_taken = 1'b0;
-
-  always @(posedge ring_domain_clk)
-    ring_frame_taken <= ring_in_frame;
+  // ring node frame position
+  // The node leaves the ring reset one edge after the synchronizer's first
+  // stage takes the release, or at once in test mode, with its byte count
+  // saturated. Only bytes counted below nine are forwarded, so a frame under
+  // way at the release is dropped and a long one is cut to nine bytes.
+  localparam int FORWARDED_BYTES = 9;
+
+  int   ring_release_edges = 0;
+  int   frame_position = FORWARDED_BYTES;
+  logic ring_frame_expected = 1'b0;
+
+  always @(posedge ring_domain_clk or negedge ring_rst_n)
+    if (!ring_rst_n) begin
+      ring_release_edges <= 0;
+      frame_position <= FORWARDED_BYTES;
+      ring_frame_expected <= 1'b0;
+    end else if (ring_release_edges < 2 && !test_mode)
+      ring_release_edges <= ring_release_edges + 1;
+    else begin
+      ring_frame_expected <= ring_in_frame && frame_position < FORWARDED_BYTES;
+      if (!ring_in_frame)
+        frame_position <= 0;
+      else if (frame_position < FORWARDED_BYTES)
+        frame_position <= frame_position + 1;
+    end
 
+  // ring outputs one cycle after the inputs, and cleared at once by the ring reset
   always @(negedge ring_domain_clk) begin
     update_states();
     if (ring_rst_n === 1'b0) begin
       if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)
         fail("ring outputs not low during the ring reset");
-    end else if (ring_state == RUNNING && ring_out_frame !== ring_frame_taken)
-      fail("ring_out_frame does not follow ring_in_frame one cycle later");
+    end else if (ring_out_frame !== ring_frame_expected)
+      fail(ring_frame_expected ? "ring_out_frame does not follow ring_in_frame one cycle later" :
+           "ring_out_frame high for a byte that the node drops");
   end
 
   // In test mode the ring registers take their inputs at the rising edge of
   // core_clk. The falling-edge check above can't tell the two edges apart, so
   // the outputs are checked again early in the high phase.
   always @(posedge ring_domain_clk)
-    if (test_mode === 1'b1 && ring_rst_n === 1'b1 && ring_state == RUNNING) begin
+    if (test_mode === 1'b1 && ring_rst_n === 1'b1) begin
       #(core_half / 2);
-      if (ring_out_frame !== ring_frame_taken)
+      if (ring_out_frame !== ring_frame_expected)
         fail("test mode: ring_out_frame does not change at the rising edge of core_clk");
     end
 
@@ -599,14 +618,8 @@ module sector_logic_tb #(
     settle_cycle = core_cycle + 6;
   endfunction
 
-  function automatic void ring_reset_released(int cycles);
-    ring_state = SETTLING;
-    ring_settle_cycle = ring_cycle + cycles;
-  endfunction
-
   task automatic assert_ring_reset();
     ring_rst_n = 1'b0;
-    ring_state = IN_RESET;
     fork
       begin
         #(10ns);
@@ -637,7 +650,6 @@ module sector_logic_tb #(
     ring_idle(cycles);
     #(skew);
     ring_rst_n = 1'b1;
-    ring_reset_released(3);
   endtask
 
   task automatic both_reset_pulse(int cycles);
@@ -652,14 +664,12 @@ module sector_logic_tb #(
     core_rst_n = 1'b1;
     ring_rst_n = 1'b1;
     core_reset_released();
-    ring_reset_released(3);
   endtask
 
   task automatic start_up();
     ring_idle(10);
     #(real'(random.range(100, 800)) / 100.0 * 1ns);
     ring_rst_n = 1'b1;
-    ring_reset_released(3);
     #(real'(random.range(100, 800)) / 100.0 * 1ns);
     core_rst_n = 1'b1;
     core_reset_released();
@@ -923,7 +933,7 @@ module sector_logic_tb #(
     expect_outcome(STATUS_DONE, "fetch after frames for later nodes");
     check_read(ADDRESS_CONTROL);
 
-    // frames cut short or run long are forwarded and never executed
+    // frames cut short or run long are never executed, and bytes past the ninth are not forwarded
     for (int length = 1; length <= 12; length++) begin
       if (length == 8)
         continue;
@@ -1041,8 +1051,6 @@ module sector_logic_tb #(
     logic [31:0] data;
     bit error;
 
-    ring_state = SETTLING;
-    ring_settle_cycle = ring_cycle + 12;
     frame_bytes(bytes, 8'd0, COMMAND_WRITE, address, value);
     ring_send(bytes, echo);
     ring_idle(3);
@@ -1185,10 +1193,8 @@ module sector_logic_tb #(
         if (core) begin
           core_rst_n = 1'b1;
           core_reset_released();
-        end else begin
+        end else
           ring_rst_n = 1'b1;
-          ring_reset_released(12);
-        end
       end
     join
     ring_idle(4);
@@ -1441,7 +1447,6 @@ module sector_logic_tb #(
         ring_idle(RESET_RING_CYCLES);
         #(skew);
         ring_rst_n = 1'b1;
-        ring_reset_released(12);
       end
     join
     if (echo[1][7:4] !== STATUS_ACCEPTED)
@@ -1572,6 +1577,86 @@ module sector_logic_tb #(
     $display("dropped strobe: %0d crossings accepted, %0d dropped", accepted, dropped);
   endtask
 
+  // A ring reset released in time for edge k, with the hop byte of a control
+  // write sampled at edge k + hop_edge. The node samples from edge k+2, so the
+  // frame passes only when its hop byte comes at k+3 or later, after a low
+  // cycle. The reset is held for at least eight cycles before the release.
+  localparam int RELEASE_LEAD_CYCLES = 11;
+
+  task automatic release_around_frame(input logic [7:0] hop, input int hop_edge);
+    logic [7:0] bytes [$];
+    logic [7:0] echo [$];
+    logic [31:0] old;
+    logic [31:0] value;
+    realtime skew = real'(random.range(100, 800)) / 100.0 * 1ns;
+    bit passes = hop_edge >= 3;
+    bit executed = passes && hop == 8'd0;
+    string edge_name = (hop_edge < 0) ? $sformatf("k-%0d", -hop_edge) : $sformatf("k+%0d", hop_edge);
+    string what = $sformatf("hop count %0d with its hop byte at edge %s", hop, edge_name);
+    bit error;
+
+    model.read_register(ADDRESS_CONTROL, old, error);
+    do
+      value = random.word();
+    while (value[7:0] == old[7:0]);
+    frame_bytes(bytes, hop, COMMAND_WRITE, ADDRESS_CONTROL, value);
+    $display("%s: %s", what, executed ? "executed" : passes ? "forwarded" : "dropped");
+
+    @(negedge ring_domain_clk);
+    #(skew);
+    assert_ring_reset();
+    fork
+      begin
+        ring_idle(RELEASE_LEAD_CYCLES);
+        ring_send(bytes, echo);
+      end
+      begin
+        ring_idle(RELEASE_LEAD_CYCLES + 1 - hop_edge);
+        #(skew);
+        ring_rst_n = 1'b1;
+      end
+
+      // byte i is sampled at edge k + hop_edge + i, and byte 8 is the low cycle after the frame
+      begin
+        bit reported = 1'b0;
+
+        ring_idle(RELEASE_LEAD_CYCLES + 1);
+        for (int i = 0; i <= 8; i++) begin
+          bit in_reset = hop_edge + i <= 1;
+          bit data_checked = in_reset || i < 8;
+          logic frame_wanted = !in_reset && i < 8 && passes;
+          logic [7:0] data_wanted = in_reset ? 8'd0 : bytes[i % 8];
+
+          if (frame_wanted && i == 0)
+            data_wanted = hop - 8'd1;
+          else if (frame_wanted && i == 1 && hop == 8'd0)
+            data_wanted = {STATUS_ACCEPTED, COMMAND_WRITE};
+
+          @(negedge ring_domain_clk);
+          if (!reported && (ring_out_frame !== frame_wanted || data_checked && ring_out_data !== data_wanted)) begin
+            fail($sformatf("%s: byte %0d leaves with ring_out_frame %b data %02h, expected %b %02h", what, i,
+                           ring_out_frame, ring_out_data, frame_wanted, data_wanted));
+            reported = 1'b1;
+          end
+        end
+      end
+    join
+    ring_idle(2);
+
+    // the outcome is none after the ring reset unless this node executed the write
+    if (executed)
+      void'(issue_write(ADDRESS_CONTROL, value, 1'b0));
+    expect_outcome(executed ? STATUS_DONE : STATUS_NONE, what);
+    check_read(ADDRESS_CONTROL, 1'b1);
+  endtask
+
+  task automatic run_ring_reset_release();
+    for (int hop_edge = 4; hop_edge >= -8; hop_edge--) begin
+      release_around_frame(8'd0, hop_edge);
+      release_around_frame(8'(random.range(1, 254)), hop_edge);
+    end
+  endtask
+
   // coincidence sweep
   function automatic void place_wire_hit(inout crossing_t crossing, input int layer, input int channel);
     if (channel < 0 || channel >= WIRE_CHANNELS)
@@ -1784,6 +1869,7 @@ module sector_logic_tb #(
       "test_mode": run_test_mode();
       "readback_reset": run_readback_reset();
       "dropped_strobe": run_dropped_strobe();
+      "ring_reset_release": run_ring_reset_release();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tests/reference/reference_tb.sv b/tests/reference/reference_tb.sv
index 6893ab9..d58d2ae 100644
--- a/tests/reference/reference_tb.sv
+++ b/tests/reference/reference_tb.sv
@@ -7,6 +7,7 @@ module reference_tb;
   localparam int MAX_REPORTS = 10;
   localparam int DRAIN_CYCLES = 40;
   localparam int RING_GAP = 6;
+  localparam int RESET_LEAD = 10;
 
   // shared inputs
   logic         core_clk = 1'b0;
@@ -134,6 +135,10 @@ module reference_tb;
   int unsigned refusals = 0;
   int unsigned stimulus_errors = 0;
   int unsigned reports = 0;
+  int unsigned releases = 0;
+  int unsigned workload_core_cycles = 0;
+  int unsigned workload_ring_cycles = 0;
+  int unsigned workload_mismatches = 0;
   bit out_of_reset = 1'b0;
 
   // clocks
@@ -199,11 +204,11 @@ module reference_tb;
   endtask
 
   task automatic send_frame(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
-                            output logic [3:0] status, output logic [31:0] returned);
+                            output logic [3:0] status, output logic [31:0] returned, input logic [7:0] hop = 8'd0);
     logic [7:0] bytes [8];
     logic [7:0] echo [8];
 
-    bytes = '{8'd0, {4'h0, command}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
+    bytes = '{hop, {4'h0, command}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
     for (int i = 0; i <= 8; i++) begin
       @(negedge ring_clk);
       if (i > 0)
@@ -422,6 +427,60 @@ module reference_tb;
     ring_read(ADDRESS_STATUS);
   endtask
 
+  // ring run
+  task automatic read_control(output logic [31:0] data);
+    logic [3:0] outcome;
+
+    request(COMMAND_READ, ADDRESS_CONTROL, 32'd0);
+    fetch(outcome, data);
+    if (outcome !== STATUS_DONE)
+      stimulus_error($sformatf("control read ends with status %h", outcome));
+  endtask
+
+  // cycle 0 is the one in which the hop byte arrives, and the reset is held
+  // low for RESET_LEAD + 1 + cycle ring cycles, never below the eight required
+  task automatic release_in_frame(input logic [7:0] hop, input logic [31:0] control, input int cycle);
+    logic [3:0] status;
+    logic [31:0] returned;
+
+    #3.1 ring_rst_n = 1'b0;
+    fork
+      begin
+        ring_idle(RESET_LEAD + 1 + cycle);
+        #3.1 ring_rst_n = 1'b1;
+      end
+      begin
+        ring_idle(RESET_LEAD);
+        send_frame(COMMAND_WRITE, ADDRESS_CONTROL, control, status, returned, hop);
+      end
+    join
+    releases++;
+  endtask
+
+  // a control write with hop counts 0 and 1, the reset released from three
+  // cycles before the hop byte to the low cycle after the last byte
+  task automatic ring_run();
+    logic [31:0] control;
+    logic [31:0] value;
+    logic [31:0] data;
+
+    read_control(control);
+    for (int hop = 0; hop < 2; hop++)
+      for (int cycle = -3; cycle <= 8; cycle++) begin
+        value = control ^ 32'h0000_00ff;
+        release_in_frame(8'(hop), value, cycle);
+        ring_idle(RING_GAP);
+
+        // only a frame whose hop byte follows a sampled low cycle is executed
+        if (hop == 0 && cycle < -2)
+          control = value;
+        read_control(data);
+        if (data !== control)
+          stimulus_error($sformatf("control reads %08h after a release in cycle %0d of a hop %0d frame, not %08h",
+                                   data, cycle, hop, control));
+      end
+  endtask
+
   initial begin
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("system_cycles=%d", system_cycles));
@@ -462,11 +521,21 @@ module reference_tb;
       @(negedge core_clk);
     ring_read(window_address(0, 0, 0));
     ring_idle(4);
+    workload_core_cycles = core_cycles;
+    workload_ring_cycles = ring_cycles;
+    workload_mismatches = core_mismatches + ring_mismatches;
+
+    // ring resets released around frames, after the workload
+    ring_run();
+    ring_idle(4);
 
     $display("reference: %0d crossings, %0d results, %0d first and %0d second candidates valid",
              crossings, strobes, first_valid, second_valid);
     $display("reference: %0d core cycles and %0d ring cycles compared, %0d mismatches",
-             core_cycles, ring_cycles, core_mismatches + ring_mismatches);
+             workload_core_cycles, workload_ring_cycles, workload_mismatches);
+    $display("reference: %0d core cycles and %0d ring cycles compared in the ring run of %0d releases, %0d mismatches",
+             core_cycles - workload_core_cycles, ring_cycles - workload_ring_cycles, releases,
+             core_mismatches + ring_mismatches - workload_mismatches);
     if (core_mismatches + ring_mismatches != 0)
       $display("reference: FAIL, %0d candidate and %0d ring output mismatches", core_mismatches, ring_mismatches);
     else if (unknown_cycles != 0)
