`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 32;
  localparam realtime SHIFT_HALF = 20ns;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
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
  logic         ring_rst_n = 1'b1;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_frame;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  sector_logic dut (.*);

  always #SHIFT_HALF core_clk = ~core_clk;

  // the reset synchronizers sit on the chains as plain data in test mode
  logic [3:0] reset_stages;
  assign reset_stages = {dut.\u_core_reset_sync.u_first .Q,
                         dut.\u_core_reset_sync.u_second .Q,
                         dut.\u_ring_reset_sync.u_first .Q,
                         dut.\u_ring_reset_sync.u_second .Q};
  logic [3:0] reset_seen_0 = '0;
  logic [3:0] reset_seen_1 = '0;

  int  length [CHAINS];
  bit  inverted [CHAINS];
  int  longest;
  bit  pattern [CHAINS][$];
  int  mismatches [CHAINS];
  int  compared [CHAINS];
  bit  seen_0 [CHAINS];
  bit  seen_1 [CHAINS];
  logic [15:0] lfsr [CHAINS];

  initial begin
    int chains;
    int failures = 0;
    int total_mismatches = 0;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS)
      $fatal(1, "scan shift: the chain trace gave no count of %0d chains", CHAINS);
    if (!$value$plusargs("longest=%d", longest))
      $fatal(1, "scan shift: no length of the longest chain");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "scan shift: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), invert))
        $fatal(1, "scan shift: no inversion for chain %0d", chain);
      inverted[chain] = invert[0];
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35) | 16'h0001;
    end

    // a maximal-length sequence per chain, so that a chain one flop short or long, or
    // two chains crossed, cannot match
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int delay = length[chain];
        if (cycle >= delay) begin
          logic expected = pattern[chain][cycle - delay] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("scan_out[%0d] is %b in shift cycle %0d, expected %b", chain, scan_out[chain], cycle,
                       expected);
          end
          if (expected)
            seen_1[chain] = 1'b1;
          else
            seen_0[chain] = 1'b1;
        end
        pattern[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, %0d cycles compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      total_mismatches += mismatches[chain];
      if (mismatches[chain] != 0 || !seen_0[chain] || !seen_1[chain] || compared[chain] < MARGIN)
        failures++;
    end
    for (int stage = 0; stage < 4; stage++)
      if (!reset_seen_0[stage] || !reset_seen_1[stage]) begin
        $display("reset synchronizer stage %0d did not take both values", stage);
        failures++;
      end

    $display("FIGURE scan_shift_cycles %0d", longest + MARGIN);
    $display("FIGURE scan_shift_mismatches %0d", total_mismatches);
    if (failures != 0)
      $error("scan shift: FAIL, %0d chains or stages wrong", failures);
    else
      $display("scan shift: PASS");
    $finish;
  end

  always @(negedge core_clk) begin
    for (int stage = 0; stage < 4; stage++) begin
      if (reset_stages[stage] === 1'b0)
        reset_seen_0[stage] = 1'b1;
      if (reset_stages[stage] === 1'b1)
        reset_seen_1[stage] = 1'b1;
    end
  end

endmodule
