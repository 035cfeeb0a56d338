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
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_in_data = '0;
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
  // after the second edge, so +ring_settle_edges=2 judges them from the first
  // core cycle that ends after that edge
  int  ring_settle_edges = 0;
  int  ring_edges = 0;

  initial
    void'($value$plusargs("ring_settle_edges=%d", ring_settle_edges));

  always @(posedge ring_clk)
    ring_edges++;

  int  core_cycle = 0;
  int  checked = 0;
  int  unknown_cycles = 0;
  int  cycles_after_release = 0;
  bit  released = 1'b0;

  initial begin
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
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
    core_cycle++;
    if (core_cycle > SETTLE_CYCLES) begin
      checked++;
      if (released)
        cycles_after_release++;
      if ($isunknown({cand_strobe, cand_first, cand_second})
          || (ring_edges >= ring_settle_edges && $isunknown({ring_out_frame, ring_out_data}))) begin
        unknown_cycles++;
        if (unknown_cycles <= MAX_REPORTS)
          $display("%0.2f ns, core cycle %0d: cand_strobe %b cand_first %h cand_second %h ring_out_frame %b ring_out_data %h",
                   $realtime / 1ns, core_cycle, cand_strobe, cand_first, cand_second, ring_out_frame, ring_out_data);
      end
    end
    if (cycles_after_release == CHECK_CYCLES) begin
      $display("FIGURE xprop_checked_cycles %0d", checked);
      $display("FIGURE xprop_unknown_cycles %0d", unknown_cycles);
      if (unknown_cycles != 0)
        $error("xprop: FAIL, an output is unknown in %0d of %0d cycles", unknown_cycles, checked);
      else
        $display("xprop: PASS");
      $finish;
    end
  end

endmodule
