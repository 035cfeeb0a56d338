--- a/tb/sector_logic_tb.sv
+++ b/tb/sector_logic_tb.sv
@@ -230,13 +230,18 @@
         frame_position <= frame_position + 1;
     end
 
-  // ring outputs one cycle after the inputs, and low from the cycle in which the node enters reset
+  // Ring outputs one cycle after the inputs, and low from the cycle in which
+  // the node enters reset. A run that starts with the resets released
+  // judges the outputs only once the node has been in reset.
+  bit ring_judged = 1'b1;
+
   always @(negedge ring_domain_clk) begin
     update_states();
     if (ring_node_in_reset()) begin
+      ring_judged = 1'b1;
       if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)
         fail("ring outputs not low during the ring reset");
-    end else if (ring_out_frame !== ring_frame_expected)
+    end else if (ring_judged && ring_out_frame !== ring_frame_expected)
       fail(ring_frame_expected ? "ring_out_frame does not follow ring_in_frame one cycle later" :
            "ring_out_frame high for a byte that the node drops");
   end
@@ -251,17 +256,37 @@
   localparam real RING_PERIOD_NS = 40.0;
   localparam real RING_OUTPUT_WINDOW_NS = 2.0;
 
-  // unknown values at power-up, before the reset first reaches the ring
-  // registers, resolve along the clock tree of a netlist and are not judged
+  // At power-up the ring registers are unknown until the first reset reaches
+  // them, just after the second edge at which ring_rst_n is low, and in a
+  // netlist they resolve one by one after that edge. Unknown values are
+  // therefore skipped up to the falling edge after it, and are a fault from
+  // then on.
   bit ring_reset_taken = 1'b0;
+  int ring_reset_low_edges = 0;
+  bit ring_outputs_defined = 1'b0;
+
+  // The read data register is not reset, so in a four-state netlist a fetch
+  // before the first read returns unknown data bytes. Only those are skipped.
+  bit read_data_loaded = 1'b0;
 
   always @(posedge ring_domain_clk)
     if (ring_node_in_reset())
       ring_reset_taken <= 1'b1;
 
+  always @(posedge ring_domain_clk)
+    if (ring_rst_n === 1'b0 && ring_reset_low_edges < 2)
+      ring_reset_low_edges <= ring_reset_low_edges + 1;
+
+  always @(negedge ring_domain_clk)
+    if (ring_reset_low_edges == 2)
+      ring_outputs_defined <= 1'b1;
+
   always @(ring_out_frame or ring_out_data)
-    if (test_mode === 1'b0 && $realtime > ring_phase + 20ns && ring_reset_taken
-        && !$isunknown({ring_out_frame, ring_out_data})) begin
+    if (test_mode === 1'b0 && $realtime > ring_phase + 20ns && ring_outputs_defined
+        && $isunknown({ring_out_frame, ring_out_data}) && (read_data_loaded || $isunknown(ring_out_frame)))
+      fail($sformatf("ring outputs unknown, frame %b data %b", ring_out_frame, ring_out_data));
+    else if (test_mode === 1'b0 && $realtime > ring_phase + 20ns && ring_reset_taken
+             && !$isunknown({ring_out_frame, ring_out_data})) begin
       longint since_ps = longint'(($realtime - ring_phase - 20ns) / 1ps);
       real phase_ns = real'(since_ps % longint'(RING_PERIOD_NS * 1000.0)) / 1000.0;
       if (phase_ns > RING_OUTPUT_WINDOW_NS)
@@ -651,6 +676,7 @@
     fetch_settled(outcome, data);
     if (outcome !== (error ? STATUS_ERROR : STATUS_DONE))
       fail($sformatf("read of %04h: fetch gives status %h", address, outcome));
+    read_data_loaded = 1'b1;
   endtask
 
   task automatic check_read(input logic [15:0] address, input bit strict = 1'b0);
@@ -666,6 +692,7 @@
     fetch_settled(outcome, data);
     if (outcome !== STATUS_DONE)
       fail($sformatf("read of %04h: fetch gives status %h", address, outcome));
+    read_data_loaded = 1'b1;
     read_data_known = 1'b1;
     read_data_expected = data;
   endtask
@@ -701,7 +728,10 @@
       begin
         repeat (2)
           @(posedge ring_domain_clk);
-        #(RING_OUTPUT_WINDOW_NS * 1ns);
+
+        // a netlist clears the outputs at the end of the window itself, so
+        // they are sampled just after it
+        #(RING_OUTPUT_WINDOW_NS * 1ns + 1ps);
         if (ring_rst_n === 1'b0 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0))
           fail("ring outputs not cleared just after the second ring_clk edge of the ring reset");
       end
@@ -1861,6 +1891,597 @@
              open_performed, open_dropped);
   endtask
 
+  // both resets during a ring access
+  localparam realtime BOTH_RESETS_LOW = 320ns;
+  localparam real BOTH_RESETS_LOW_NS = 320.0;
+  localparam real RING_SETUP_WINDOW_NS = 10.0;
+  localparam int FETCH_HOP_GAP = 20;
+
+  typedef enum int {
+    WRITE_FRAME,
+    WRITE_HANDSHAKE,
+    READ_FRAME,
+    READ_HANDSHAKE,
+    FETCH_FRAME
+  } access_phase_t;
+
+  int both_cases = 0;
+  int both_performed = 0;
+  int both_not_performed = 0;
+  int both_unobserved = 0;
+  int read_data_new = 0;
+  int read_data_old = 0;
+  int strobe_first_candidate = 0;
+  int strobe_second_candidate = 0;
+  int request_at_earliest = 0;
+  int request_refused_open = 0;
+  int request_dropped_open = 0;
+  int request_after_fetch = 0;
+
+  // clock edges in ns
+  function automatic real time_ns();
+    return $realtime / 1ns;
+  endfunction
+
+  function automatic real core_period();
+    return 2.0 * core_half / 1ns;
+  endfunction
+
+  function automatic real core_edge_time(longint number);
+    return (2.0 * real'(number) + 1.0) * core_half / 1ns;
+  endfunction
+
+  function automatic longint core_edge_after(real t);
+    return longint'($floor((t - core_half / 1ns) / core_period() + 1.0e-9)) + 1;
+  endfunction
+
+  function automatic real ring_edge_time(longint number);
+    return ring_phase / 1ns + 20.0 + RING_PERIOD_NS * real'(number);
+  endfunction
+
+  function automatic longint ring_edge_after(real t);
+    return longint'($floor((t - ring_phase / 1ns - 20.0) / RING_PERIOD_NS + 1.0e-9)) + 1;
+  endfunction
+
+  task automatic wait_until(real t);
+    if (t > time_ns())
+      #((t - time_ns()) * 1ns);
+  endtask
+
+  function automatic real random_ns(real low, real high);
+    return low + real'(random.range(0, int'((high - low) * 100.0))) / 100.0;
+  endfunction
+
+  // A reset change in the time step of an edge would race with that edge in
+  // the simulator, so falls and rises keep 30 ps away from their own clock.
+  function automatic bit near_edge(real t, bit core);
+    real next = core ? core_edge_time(core_edge_after(t - 0.03)) : ring_edge_time(ring_edge_after(t - 0.03));
+    return next - t < 0.03;
+  endfunction
+
+  function automatic real clear_of_edges(real t, bit core);
+    while (near_edge(t, core) || near_edge(t + BOTH_RESETS_LOW_NS, core))
+      t += 0.05;
+    return t;
+  endfunction
+
+  // From the frame's end: four core cycles for the request to reach the core,
+  // ten for the access, two ring cycles for the acknowledge to reach the node
+  // and one for it to drop the request, four core cycles for the core to see
+  // the request low and two ring cycles for the node to see the acknowledge low.
+  function automatic real handshake_span_ns();
+    return 18.0 * core_period() + 5.0 * RING_PERIOD_NS;
+  endfunction
+
+  // The first fall lies in the cycle (low, high]. Mode 0 drops both resets
+  // together, 1 the core reset first, 2 the ring reset first, 3 core_rst_n
+  // within 1 ns before a core_clk edge and 4 ring_rst_n within 1 ns before a
+  // ring_clk edge.
+  function automatic void plan_falls(input real low, input real high, input int mode, input bit ring_cycle,
+                                     output real core_fall, output real ring_fall, output string how);
+    real anchor = random_ns(low + 0.05, high - 0.05);
+    real lag = random_ns(0.5, 3.0 * RING_PERIOD_NS);
+    real lead = random_ns(0.15, 0.9);
+    longint core_edge;
+
+    case (mode)
+      0: begin
+        core_fall = anchor;
+        while (near_edge(core_fall, 1'b1) || near_edge(core_fall, 1'b0) ||
+               near_edge(core_fall + BOTH_RESETS_LOW_NS, 1'b1) || near_edge(core_fall + BOTH_RESETS_LOW_NS, 1'b0))
+          core_fall += 0.05;
+        ring_fall = core_fall;
+        how = "together";
+      end
+      1: begin
+        core_fall = clear_of_edges(anchor, 1'b1);
+        ring_fall = clear_of_edges(anchor + lag, 1'b0);
+        how = "core first";
+      end
+      2: begin
+        ring_fall = clear_of_edges(anchor, 1'b0);
+        core_fall = clear_of_edges(anchor + lag, 1'b1);
+        how = "ring first";
+      end
+      3: begin
+        core_edge = core_edge_after(low + 1.0);
+        if (ring_cycle && core_edge_time(core_edge + 3) <= high)
+          core_edge += random.range(0, 3);
+        else if (ring_cycle)
+          core_edge += random.range(0, 2);
+        core_fall = clear_of_edges(core_edge_time(core_edge) - lead, 1'b1);
+        ring_fall = clear_of_edges(random.chance(30) ? core_fall : core_fall + lag, 1'b0);
+        how = $sformatf("core_rst_n %0.2f ns before a core_clk edge", core_edge_time(core_edge_after(core_fall)) -
+                        core_fall);
+      end
+      default: begin
+        if (ring_cycle) begin
+          ring_fall = clear_of_edges(high - lead, 1'b0);
+          core_fall = clear_of_edges(random.chance(30) ? ring_fall : ring_fall + lag, 1'b1);
+        end else begin
+          core_fall = clear_of_edges(anchor, 1'b1);
+          ring_fall = clear_of_edges(ring_edge_time(ring_edge_after(anchor + 1.0)) - lead, 1'b0);
+        end
+        how = $sformatf("ring_rst_n %0.2f ns before a ring_clk edge", ring_edge_time(ring_edge_after(ring_fall)) -
+                        ring_fall);
+      end
+    endcase
+  endfunction
+
+  function automatic string describe_falls(real core_fall, real ring_fall, string origin, string how);
+    return $sformatf("core_rst_n falls at %0.2f ns and ring_rst_n at %0.2f ns %s (%s, ring minus core %0.2f ns)",
+                     core_fall, ring_fall, origin, how, ring_fall - core_fall);
+  endfunction
+
+  task automatic ring_send_watched(input logic [7:0] bytes [$], output logic [7:0] echo [$], output bit frames [$]);
+    echo.delete();
+    frames.delete();
+    for (int i = 0; i <= bytes.size(); i++) begin
+      @(negedge ring_domain_clk);
+      if (i > 0) begin
+        echo.push_back(ring_out_data);
+        frames.push_back(ring_out_frame === 1'b1);
+      end
+      if (i < bytes.size()) begin
+        ring_in_frame <= 1'b1;
+        ring_in_data <= bytes[i];
+      end else begin
+        ring_in_frame <= 1'b0;
+        ring_in_data <= 8'(random.word());
+      end
+    end
+  endtask
+
+  task automatic traffic_until(real end_ns);
+    int wait_cycles = random.range(0, 3);
+
+    while (time_ns() < end_ns)
+      if (wait_cycles == 0) begin
+        core_step(1'b1, make_crossing(random.range(0, 3), 15), 1'b0);
+        wait_cycles = random.range(1, 4) - 1;
+      end else begin
+        core_step(1'b0, '0, random.chance(50));
+        wait_cycles--;
+      end
+    core_step(1'b0, '0, 1'b0);
+  endtask
+
+  // Strobes are sampled at edges c1+1, c1+2 and c1+3, c1 being the first
+  // core_clk edge after the rise. The first stage takes the rise at c1 or
+  // c1+1, so the strobe at c1+1 is ignored and exactly one of the other two
+  // is accepted. The other is then ignored or dropped by the overrun rule.
+  task automatic first_strobes(input real rise_ns, output string report);
+    longint first = core_edge_after(rise_ns);
+    expected_result candidates [2];
+    bit seen [2];
+
+    wait_until(core_edge_time(first + 1) - 0.75 * core_period());
+    recorded_cycles.delete();
+    recording = 1'b1;
+    @(negedge core_clk);
+    hit_strobe <= 1'b1;
+    drive_hits(make_crossing(random.range(0, 3), 15));
+    for (int i = 0; i < 2; i++) begin
+      crossing_t crossing = make_crossing(random.range(0, 3), 15);
+      @(negedge core_clk);
+      drive_hits(crossing);
+      candidates[i] = new();
+      candidates[i].strobe_cycle = core_cycle;
+      candidates[i].output_cycle = core_cycle + LATENCY;
+      candidates[i].crossing = crossing;
+      candidates[i].number = 2'd0;
+      candidates[i].optional = 1'b1;
+      evaluate(candidates[i]);
+      expected.push_back(candidates[i]);
+    end
+    @(negedge core_clk);
+    hit_strobe <= 1'b0;
+    core_idle(LATENCY + 2);
+    recording = 1'b0;
+
+    foreach (seen[i]) begin
+      seen[i] = 1'b0;
+      foreach (recorded_cycles[n])
+        if (recorded_cycles[n] == candidates[i].output_cycle)
+          seen[i] = 1'b1;
+    end
+    if (seen[0] == seen[1])
+      fail($sformatf("strobes sampled at edges c1+2 and c1+3 after the core reset: %0d accepted, expected one",
+                     seen[0] + seen[1]));
+
+    model.count_crossing();
+    if (seen[0]) begin
+      model.count_overrun();
+      strobe_first_candidate++;
+      report = "strobe accepted at c1+2";
+    end else begin
+      strobe_second_candidate++;
+      report = "strobe accepted at c1+3";
+    end
+    have_accepted = 1'b1;
+    accepted_cycle = seen[0] ? candidates[0].strobe_cycle : candidates[1].strobe_cycle;
+    crossing_number = 2'd1;
+    core_state = RUNNING;
+  endtask
+
+  // The first write after the ring reset has its command byte at edge e+2
+  // for the earliest e that the open edges allow. A fetch sent first holds
+  // the edges from k+3 on, and the write then follows it directly.
+  task automatic first_ring_access(input real ring_rise, input real core_rise, input bit fetch_first,
+                                   input logic [15:0] address, output logic [3:0] outcome,
+                                   output logic [31:0] read_data, output string report);
+    longint k_min = ring_edge_after(ring_rise);
+    longint k_max = k_min + (ring_edge_time(k_min) - ring_rise <= RING_SETUP_WINDOW_NS);
+    longint c_first = core_edge_after(core_rise);
+    longint e_min = 0;
+    longint e_max = 0;
+    longint hop_edge;
+    logic [31:0] value = random.word();
+    logic [7:0] bytes [$];
+    logic [7:0] echo [$];
+    bit frames [$];
+    bit refused;
+    bit dropped;
+
+    // e for every combination of the open edges
+    for (longint c = c_first; c <= c_first + 1; c++)
+      for (longint k = k_min; k <= k_max; k++) begin
+        real ready = core_edge_time(c + 2);
+        longint seen = ring_edge_after(ready);
+        for (longint x = seen; x <= seen + (ring_edge_time(seen) - ready <= core_period()); x++) begin
+          longint e = (x > k + 2) ? x : k + 2;
+          if (e_min == 0 || e < e_min)
+            e_min = e;
+          if (e > e_max)
+            e_max = e;
+        end
+      end
+
+    hop_edge = e_min + 1;
+    report = "";
+    if (fetch_first) begin
+      wait_until(ring_edge_time(k_max + 3) - 30.0);
+      fetch(outcome, read_data);
+      if (outcome !== STATUS_NONE)
+        fail($sformatf("first fetch after both resets gives status %h, expected none", outcome));
+      report = $sformatf("fetch at k+%0d none, ", k_max + 3 - k_min);
+      if (hop_edge < k_max + 12) begin
+        hop_edge = k_max + 12;
+        request_after_fetch++;
+      end
+    end
+
+    frame_bytes(bytes, 8'd0, COMMAND_WRITE, address, value);
+    wait_until(ring_edge_time(hop_edge) - 30.0);
+    ring_send_watched(bytes, echo, frames);
+    dropped = frames[0] == 1'b0 && frames[1] == 1'b0;
+    refused = frames[1] && echo[1][7:4] == STATUS_REFUSED;
+    report = {report, $sformatf("write command byte at k+%0d (e+2 from k+%0d to k+%0d)", hop_edge + 1 - k_min,
+                                e_min + 2 - k_min, e_max + 2 - k_min)};
+    if (frames[1] && echo[1][7:4] == STATUS_ACCEPTED) begin
+      if (echo[0] !== 8'd255)
+        fail($sformatf("first write after both resets: hop count leaves as %0d", echo[0]));
+      if (hop_edge == e_min + 1)
+        request_at_earliest++;
+      report = {report, " accepted"};
+    end else if (refused && hop_edge + 1 < e_max + 2) begin
+      request_refused_open++;
+      report = {report, " refused inside the open edge, then accepted"};
+      request(COMMAND_WRITE, address, value, 1'b1);
+    end else if (dropped && hop_edge < k_max + 3) begin
+      request_dropped_open++;
+      report = {report, " dropped with its hop byte at k+3 of an open k, then accepted"};
+      request(COMMAND_WRITE, address, value, 1'b1);
+    end else begin
+      fail($sformatf("first write after both resets, command byte at k+%0d: frame %s, status %h",
+                     hop_edge + 1 - k_min, dropped ? "dropped" : "forwarded", echo[1][7:4]));
+      request(COMMAND_WRITE, address, value, 1'b0);
+    end
+    void'(issue_write(address, value, 1'b0));
+
+    fetch_settled(outcome, read_data);
+    if (outcome !== STATUS_DONE)
+      fail($sformatf("first write after both resets: fetch gives status %h, expected done", outcome));
+  endtask
+
+  task automatic both_resets_case(input int index, input access_phase_t phase, input int cycle, input int mode,
+                                  input bit fetch_first);
+    string phase_names [5] = '{"write frame", "write handshake", "read frame", "read handshake", "fetch frame"};
+    bit write = phase == WRITE_FRAME || phase == WRITE_HANDSHAKE;
+    bit ring_cycle = phase == WRITE_FRAME || phase == READ_FRAME || phase == FETCH_FRAME;
+    int kind = index % 4;
+    logic [15:0] target;
+    logic [15:0] first_address;
+    logic [15:0] taken [$];
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [31:0] previous_data;
+    logic [31:0] read_data;
+    logic [31:0] data;
+    logic [3:0] outcome;
+    logic [3:0] status = 4'h0;
+    logic [7:0] bytes [$];
+    logic [7:0] echo [$];
+    bit frames [$];
+    real hop_time;
+    real frame_end;
+    real low;
+    real high;
+    real core_fall;
+    real ring_fall;
+    longint j_min;
+    longint j_max;
+    longint request_edge;
+    bit may_perform;
+    bit error;
+    string how;
+    string strobe_report;
+    string ring_report;
+    string result;
+
+    // target words
+    case (kind)
+      0, 1: begin
+        target = fresh_address(taken, kind == 1);
+        ring_write(target, random.word());
+      end
+      2: target = ADDRESS_CONTROL;
+      default: target = ADDRESS_MASK + 16'(random.range(0, 32));
+    endcase
+    taken.push_back(target);
+    first_address = fresh_address(taken, random.chance(50));
+    model.read_register(target, old_word, error);
+    do
+      new_word = random.word();
+    while (new_word[7:0] == old_word[7:0]);
+
+    // traffic, then other read data
+    traffic(random.range(20, 120), 1, 4, 3, 15, 1'b1);
+    if (!write || !read_data_known)
+      check_read(old_word === BLOCK_ID ? ADDRESS_CONTROL : ADDRESS_ID);
+    previous_data = read_data_expected;
+    read_data_known = write;
+
+    // cycle of the first fall
+    ring_idle(2);
+    hop_time = time_ns() + 60.0;
+    frame_end = hop_time + 8.0 * RING_PERIOD_NS;
+    case (phase)
+      WRITE_FRAME, READ_FRAME: low = hop_time + RING_PERIOD_NS * real'(cycle - 1);
+      FETCH_FRAME: low = hop_time + RING_PERIOD_NS * real'(FETCH_HOP_GAP + cycle - 1);
+      default: low = core_edge_time(core_edge_after(frame_end)) + core_period() * real'(cycle - 1);
+    endcase
+    high = low + (ring_cycle ? RING_PERIOD_NS : core_period());
+    plan_falls(low, high, mode, ring_cycle, core_fall, ring_fall, how);
+
+    // performed at most where the request rose at edge j+1
+    j_min = ring_edge_after(ring_fall);
+    j_max = j_min + (ring_edge_time(j_min) - ring_fall <= RING_SETUP_WINDOW_NS);
+    request_edge = ring_edge_after(frame_end - 1.0);
+    may_perform = request_edge <= j_max + 1;
+
+    frame_bytes(bytes, 8'd0, write ? COMMAND_WRITE : COMMAND_READ, target, write ? new_word : random.word());
+    fork
+      traffic_until(core_fall + BOTH_RESETS_LOW_NS - 3.0 * core_period());
+      begin
+        ring_send_watched(bytes, echo, frames);
+        if (frames[1])
+          status = echo[1][7:4];
+        if (write && core_fall > time_ns())
+          void'(issue_write(target, new_word, 1'b1));
+        if (phase == FETCH_FRAME) begin
+          frame_bytes(bytes, 8'd0, COMMAND_FETCH, 16'(random.word()), random.word());
+          wait_until(hop_time + RING_PERIOD_NS * real'(FETCH_HOP_GAP) - 30.0);
+          ring_send_watched(bytes, echo, frames);
+        end
+      end
+      begin
+        wait_until(core_fall);
+        core_rst_n = 1'b0;
+        core_reset_asserted();
+        #(BOTH_RESETS_LOW);
+        core_rst_n = 1'b1;
+        first_strobes(core_fall + BOTH_RESETS_LOW_NS, strobe_report);
+      end
+      begin
+        wait_until(ring_fall);
+        ring_rst_n = 1'b0;
+        #(BOTH_RESETS_LOW);
+        ring_rst_n = 1'b1;
+        first_ring_access(ring_fall + BOTH_RESETS_LOW_NS, core_fall + BOTH_RESETS_LOW_NS, fetch_first, first_address,
+                          outcome, read_data, ring_report);
+      end
+    join
+    pending = 1'b0;
+
+    if (status != 4'h0 && !(status inside {STATUS_ACCEPTED, STATUS_REFUSED}))
+      fail($sformatf("case %0d: the %s got status %h", index, write ? "write" : "read", status));
+    if (status == STATUS_REFUSED)
+      may_perform = 1'b0;
+
+    // read data register
+    if (!write) begin
+      if (read_data !== previous_data && read_data !== old_word)
+        fail($sformatf("case %0d: read data %08h, neither the previous %08h nor the word read %08h", index,
+                       read_data, previous_data, old_word));
+      else if (read_data === old_word && !may_perform)
+        fail($sformatf("case %0d: read data holds the word read, but the request rose after edge j+1 or was refused",
+                       index));
+      else if (read_data !== old_word && phase == FETCH_FRAME)
+        fail($sformatf("case %0d: read data %08h after a completed read of %08h", index, read_data, old_word));
+      if (read_data === old_word) begin
+        read_data_new++;
+        result = "read data new";
+      end else begin
+        read_data_old++;
+        result = "read data old";
+      end
+      read_data_known = 1'b1;
+      read_data_expected = read_data;
+    end
+
+    // core registers and counters
+    check_read(ADDRESS_CONTROL);
+    check_read(ADDRESS_STATUS);
+    for (int word = MASK_WIRE_PIVOT / 32; word < (MASK_WIRE_PIVOT + WIRE_CHANNELS) / 32; word++)
+      check_read(ADDRESS_MASK + 16'(word));
+    if (kind == 3)
+      check_read(target);
+    check_read(first_address);
+
+    // whole or not at all
+    if (write && kind < 2) begin
+      ring_read_raw(target, data);
+      if (data !== old_word && data !== new_word)
+        fail($sformatf("case %0d: %04h reads %08h, neither the old %08h nor the new %08h", index, target, data,
+                       old_word, new_word));
+      else if (data === new_word && !may_perform)
+        fail($sformatf("case %0d: %04h reads the new word, but the request rose after edge j+1 or was refused",
+                       index, target));
+      if (kind == 1)
+        for (int copy = 0; copy < 4; copy++) begin
+          logic [31:0] copy_data;
+          ring_read_raw(ADDRESS_CONFIRM + 16'(512 * copy) + (target & 16'h01FF), copy_data);
+          if (copy_data !== data)
+            fail($sformatf("case %0d: confirmation copy %0d reads %08h, copy read first %08h", index, copy,
+                           copy_data, data));
+        end
+      model.write_register(target, data, error);
+      if (data === new_word) begin
+        both_performed++;
+        result = "performed";
+      end else begin
+        both_not_performed++;
+        result = "not performed";
+      end
+    end else if (write) begin
+      both_unobserved++;
+      result = "register at its reset value";
+    end
+
+    both_cases++;
+    $display("case %0d: %s %s %0d at %04h, %s; %s; %s; %s", index, phase_names[phase],
+             ring_cycle ? "ring cycle" : "core cycle", cycle, target,
+             describe_falls(core_fall - hop_time, ring_fall - hop_time, "from the hop byte", how), result,
+             strobe_report, ring_report);
+
+    // new random configuration
+    fork
+      traffic(random.range(100, 200), 2, 4, 3, 15, 1'b1);
+      begin
+        ring_write(ADDRESS_CONTROL, {24'(random.word()), 4'(random.range(5, 10)), 4'(random.range(1, 3))});
+        for (int word = MASK_WIRE_PIVOT / 32; word < (MASK_WIRE_PIVOT + WIRE_CHANNELS) / 32; word++)
+          ring_write(ADDRESS_MASK + 16'(word), mask_word(word));
+        if (kind == 3)
+          ring_write(target, mask_word(int'(target - ADDRESS_MASK)));
+      end
+    join
+  endtask
+
+  // both resets at power-up, from the design's own start state
+  task automatic power_up_case(input int mode);
+    logic [15:0] first_address = spare_address();
+    logic [31:0] read_data;
+    logic [3:0] outcome;
+    real low = time_ns() + random_ns(60.0, 200.0);
+    real core_fall;
+    real ring_fall;
+    string how;
+    string strobe_report;
+    string ring_report;
+
+    set_rows('{});
+    plan_falls(low, low + RING_PERIOD_NS, mode, 1'b1, core_fall, ring_fall, how);
+    fork
+      begin
+        wait_until(core_fall);
+        core_rst_n = 1'b0;
+        core_reset_asserted();
+        #(5.0 * core_period() * 1ns);
+        judging = 1'b1;
+        #(BOTH_RESETS_LOW - 5.0 * core_period() * 1ns);
+        core_rst_n = 1'b1;
+        first_strobes(core_fall + BOTH_RESETS_LOW_NS, strobe_report);
+      end
+      begin
+        wait_until(ring_fall);
+        ring_rst_n = 1'b0;
+        #(BOTH_RESETS_LOW);
+        ring_rst_n = 1'b1;
+        first_ring_access(ring_fall + BOTH_RESETS_LOW_NS, core_fall + BOTH_RESETS_LOW_NS, 1'b1, first_address,
+                          outcome, read_data, ring_report);
+      end
+    join
+    read_data_known = 1'b1;
+    read_data_expected = read_data;
+
+    check_read(ADDRESS_ID);
+    check_read(ADDRESS_CONTROL);
+    check_read(ADDRESS_STATUS);
+    for (int word = 0; word < MASK_WORDS; word++)
+      check_read(ADDRESS_MASK + 16'(word));
+    check_read(first_address);
+    both_cases++;
+    $display("case 0: power-up, %s; %s; %s", describe_falls(core_fall, ring_fall, "from time 0", how),
+             strobe_report, ring_report);
+  endtask
+
+  task automatic run_both_resets_transfer();
+    int span = int'($ceil(handshake_span_ns() / core_period()));
+    int mode_start = random.range(0, 4);
+    int order_start = random.range(0, 1);
+    int index = 1;
+    int cycles [5];
+
+    $display("handshake span %0d core cycles from the frame's end (%0.1f ns)", span, handshake_span_ns());
+    power_up_case(mode_start);
+
+    seed_rows();
+    configure(random.range(1, 3), random.range(5, 10), 1'b1, 4);
+    load_maps();
+
+    cycles = '{9, span, 9, span, 9};
+    for (int phase = WRITE_FRAME; phase <= FETCH_FRAME; phase++)
+      for (int cycle = 0; cycle < cycles[phase]; cycle++) begin
+        both_resets_case(index, access_phase_t'(phase), cycle, (index + mode_start) % 5,
+                         (index + order_start) % 2 == 1);
+        index++;
+      end
+
+    drain();
+    check_counters("both resets");
+    $display("both resets: %0d cases, %0d memory writes performed, %0d not, %0d register writes", both_cases,
+             both_performed, both_not_performed, both_unobserved);
+    $display("both resets: %0d reads left the word read in the read data register, %0d the word before",
+             read_data_new, read_data_old);
+    $display("both resets: first strobe accepted at c1+2 in %0d cases and at c1+3 in %0d", strobe_first_candidate,
+             strobe_second_candidate);
+    $display("both resets: first write accepted at the earliest edge in %0d cases, refused in an open edge in %0d",
+             request_at_earliest, request_refused_open);
+    $display("both resets: first write dropped in an open edge in %0d cases, sent behind the fetch in %0d",
+             request_dropped_open, request_after_fetch);
+  endtask
+
   // coincidence sweep
   function automatic void place_wire_hit(inout crossing_t crossing, input int layer, input int channel);
     if (channel < 0 || channel >= WIRE_CHANNELS)
@@ -2058,8 +2679,18 @@
       fail($sformatf("PIVOT_PASSES = %0d needs BENCH_INSIDE, without which the design keeps its own pass count",
                      PIVOT_PASSES));
 
+    // both resets start released, over the design's own start state
+    if (test_name == "both_resets_transfer") begin
+      core_rst_n = 1'b1;
+      ring_rst_n = 1'b1;
+      ring_reset_first = 1'b1;
+      ring_reset_second = 1'b1;
+      ring_judged = 1'b0;
+    end
+
     run_clocks();
-    start_up();
+    if (test_name != "both_resets_transfer")
+      start_up();
 
     case (test_name)
       "workload": run_workload();
@@ -2075,6 +2706,7 @@
       "dropped_strobe": run_dropped_strobe();
       "ring_reset_release": run_ring_reset_release();
       "ring_reset_assert": run_ring_reset_assert();
+      "both_resets_transfer": run_both_resets_transfer();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2091,7 +2723,7 @@
 
   // watchdog
   initial begin
-    #(3ms);
+    #($test$plusargs("test=both_resets_transfer") ? 20ms : 3ms);
     $display("BENCH FAIL watchdog at %0.1f ns", $realtime / 1ns);
     $finish;
   end
