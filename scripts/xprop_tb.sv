`timescale 1ns / 1ps

module xprop_tb;

  localparam realtime CORE_HALF = 4.99ns;
  localparam realtime RING_HALF = 20ns;
  localparam realtime RESET_LENGTH = 320ns;
  localparam int SETTLE_CYCLES = 2;
  localparam int CHECK_CYCLES = 250;
  localparam int MAX_REPORTS = 10;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hit_strobe = 1'b0;
  logic [191:0] hit_wire_l0 = '0;
  logic [191:0] hit_wire_l1 = '0;
  logic [191:0] hit_wire_l2 = '0;
  logic [191:0] hit_wire_pivot = '0;
  logic [95:0]  hit_strip_l0 = '0;
  logic [95:0]  hit_strip_l1 = '0;
  logic [95:0]  hit_strip_pivot = '0;
  logic [23:0]  inner_map = '0;
  logic [7:0]   inner_tile = '0;
  logic         cand_strobe;
  logic [23:0]  cand_first;
  logic [23:0]  cand_second;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_frame = 1'bx;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_out_frame;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sector_logic dut (.*);

  always #CORE_HALF core_clk = ~core_clk;

  // ring_clk off the core_clk grid, as it is asynchronous
  initial begin
    #13ns;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // the ring reset asserts at a ring_clk edge and clears the ring outputs just
  // after the second edge (+ring_settle_edges=2). The clear takes two unit
  // delays in the cell models, longer than the 1.85 ns from that edge to the
  // next core cycle, so the ring outputs are judged from half a ring_clk
  // period after the edge.
  localparam realtime RING_SETTLE = RING_HALF;

  int      ring_settle_edges = 0;
  int      ring_edges = 0;
  realtime ring_settled_at = 0ns;

  initial
    void'($value$plusargs("ring_settle_edges=%d", ring_settle_edges));

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges == ring_settle_edges)
      ring_settled_at = $realtime;
  end

  int  core_cycle = 0;
  int  checked = 0;
  int  ring_checked = 0;
  int  unknown_cycles = 0;
  int  core_unknown_cycles = 0;
  int  ring_unknown_cycles = 0;
  int  cycles_after_release = 0;
  bit  released = 1'b0;

  // the ring inputs stay unknown while the ring reset is held, so that a ring
  // output register that the reset does not clear takes an unknown from them;
  // held at zero they would load a known idle byte at the first edge
  initial begin
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    released = 1'b1;
  end

  // a run that starts from known registers proves nothing
  initial begin
    #1ns;
    if (!$isunknown(cand_strobe))
      $fatal(1, "xprop: cand_strobe is %b before any clock edge, so the registers did not start unknown",
             cand_strobe);
  end

  // the outputs are judged at the end of each cycle, from the first cycle that ends
  // after the synchronized core reset has acted at the second edge
  always @(posedge core_clk) begin
    bit core_unknown;
    bit ring_judged;
    bit ring_unknown;

    core_cycle++;
    if (core_cycle > SETTLE_CYCLES) begin
      checked++;
      if (released)
        cycles_after_release++;
      core_unknown = $isunknown({cand_strobe, cand_first, cand_second});
      ring_judged = ring_edges >= ring_settle_edges && $realtime >= ring_settled_at + RING_SETTLE;
      ring_unknown = ring_judged && $isunknown({ring_out_frame, ring_out_data});
      ring_checked += ring_judged;
      core_unknown_cycles += core_unknown;
      ring_unknown_cycles += ring_unknown;
      if (core_unknown || ring_unknown) begin
        unknown_cycles++;
        if (unknown_cycles <= MAX_REPORTS)
          $display("%0.2f ns, core cycle %0d: cand_strobe %b cand_first %h cand_second %h ring_out_frame %b ring_out_data %h",
                   $realtime / 1ns, core_cycle, cand_strobe, cand_first, cand_second, ring_out_frame, ring_out_data);
      end
    end
    if (cycles_after_release == CHECK_CYCLES) begin
      $display("FIGURE xprop_checked_cycles %0d", checked);
      $display("FIGURE xprop_unknown_cycles %0d", unknown_cycles);
      $display("FIGURE xprop_core_unknown_cycles %0d", core_unknown_cycles);
      $display("FIGURE xprop_ring_checked_cycles %0d", ring_checked);
      $display("FIGURE xprop_ring_unknown_cycles %0d", ring_unknown_cycles);
      if (core_unknown_cycles != 0)
        $display("xprop: FAIL, cand_* unknown in %0d of %0d cycles", core_unknown_cycles, checked);
      if (ring_unknown_cycles != 0)
        $display("xprop: FAIL, ring_out_* unknown in %0d of %0d cycles judged after ring_clk edge %0d",
                 ring_unknown_cycles, ring_checked, ring_settle_edges);
      if (unknown_cycles != 0)
        $error("xprop: FAIL, an output is unknown in %0d of %0d cycles", unknown_cycles, checked);
      else
        $display("xprop: PASS");
      $finish;
    end
  end

endmodule
