`timescale 1ns / 1ps

module reference_tb;

  import sl_pkg::*;

  localparam int MAX_REPORTS = 10;
  localparam int DRAIN_CYCLES = 40;
  localparam int RING_GAP = 6;
  localparam int RESET_LEAD = 10;

  // shared inputs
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
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // sky130 outputs
  logic         sky130_cand_strobe;
  logic [23:0]  sky130_cand_first;
  logic [23:0]  sky130_cand_second;
  logic         sky130_ring_out_frame;
  logic [7:0]   sky130_ring_out_data;
  logic [15:0]  sky130_scan_out;

  // SG13G2 outputs
  logic         ihp_cand_strobe;
  logic [23:0]  ihp_cand_first;
  logic [23:0]  ihp_cand_second;
  logic         ihp_ring_out_frame;
  logic [7:0]   ihp_ring_out_data;
  logic [15:0]  ihp_scan_out;

  sector_logic u_sky130 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hit_strobe      (hit_strobe),
    .hit_wire_l0     (hit_wire_l0),
    .hit_wire_l1     (hit_wire_l1),
    .hit_wire_l2     (hit_wire_l2),
    .hit_wire_pivot  (hit_wire_pivot),
    .hit_strip_l0    (hit_strip_l0),
    .hit_strip_l1    (hit_strip_l1),
    .hit_strip_pivot (hit_strip_pivot),
    .inner_map       (inner_map),
    .inner_tile      (inner_tile),
    .cand_strobe     (sky130_cand_strobe),
    .cand_first      (sky130_cand_first),
    .cand_second     (sky130_cand_second),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_frame   (ring_in_frame),
    .ring_in_data    (ring_in_data),
    .ring_out_frame  (sky130_ring_out_frame),
    .ring_out_data   (sky130_ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (sky130_scan_out)
  );

  sector_logic_ihp u_ihp (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hit_strobe      (hit_strobe),
    .hit_wire_l0     (hit_wire_l0),
    .hit_wire_l1     (hit_wire_l1),
    .hit_wire_l2     (hit_wire_l2),
    .hit_wire_pivot  (hit_wire_pivot),
    .hit_strip_l0    (hit_strip_l0),
    .hit_strip_l1    (hit_strip_l1),
    .hit_strip_pivot (hit_strip_pivot),
    .inner_map       (inner_map),
    .inner_tile      (inner_tile),
    .cand_strobe     (ihp_cand_strobe),
    .cand_first      (ihp_cand_first),
    .cand_second     (ihp_cand_second),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_frame   (ring_in_frame),
    .ring_in_data    (ring_in_data),
    .ring_out_frame  (ihp_ring_out_frame),
    .ring_out_data   (ihp_ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (ihp_scan_out)
  );

  // the sky130 SRAM model reports every access unless told not to
  defparam u_sky130.\u_window_lookup.u_window_map[0].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_window_lookup.u_window_map[1].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_window_lookup.u_window_map[2].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_window_lookup.u_window_map[3].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_window_lookup.u_window_map[4].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_window_lookup.u_window_map[5].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_window_lookup.u_window_map[6].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_window_lookup.u_window_map[7].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_confirm.u_confirm_map[0].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_confirm.u_confirm_map[1].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_confirm.u_confirm_map[2].u_sram.u_macro .VERBOSE = 0;
  defparam u_sky130.\u_confirm.u_confirm_map[3].u_sram.u_macro .VERBOSE = 0;

  // run settings
  int unsigned seed = 1;
  int system_cycles = 1500;
  int back_to_back_cycles = 1500;

  // tallies
  int unsigned core_cycles = 0;
  int unsigned ring_cycles = 0;
  int unsigned core_mismatches = 0;
  int unsigned ring_mismatches = 0;
  int unsigned unknown_cycles = 0;
  int unsigned crossings = 0;
  int unsigned strobes = 0;
  int unsigned first_valid = 0;
  int unsigned second_valid = 0;
  int unsigned ring_writes = 0;
  int unsigned refusals = 0;
  int unsigned stimulus_errors = 0;
  int unsigned reports = 0;
  int unsigned releases = 0;
  int unsigned assertions = 0;
  int unsigned workload_core_cycles = 0;
  int unsigned workload_ring_cycles = 0;
  int unsigned workload_mismatches = 0;
  bit out_of_reset = 1'b0;

  // clocks
  initial
    forever #4.99 core_clk = ~core_clk;

  initial begin
    #13.0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // comparison
  function automatic void report(string message);
    reports++;
    if (reports <= MAX_REPORTS)
      $display("%0.2f ns: %s", $realtime, message);
  endfunction

  always @(negedge core_clk) begin
    core_cycles++;
    if ({sky130_cand_strobe, sky130_cand_first, sky130_cand_second}
        !== {ihp_cand_strobe, ihp_cand_first, ihp_cand_second}) begin
      core_mismatches++;
      report($sformatf("MISMATCH core cycle %0d: sky130 %b %06h %06h, SG13G2 %b %06h %06h", core_cycles,
                       sky130_cand_strobe, sky130_cand_first, sky130_cand_second,
                       ihp_cand_strobe, ihp_cand_first, ihp_cand_second));
    end
    if (out_of_reset && $isunknown({sky130_cand_strobe, sky130_cand_first, sky130_cand_second,
                                    ihp_cand_strobe, ihp_cand_first, ihp_cand_second})) begin
      unknown_cycles++;
      report($sformatf("UNKNOWN candidate outputs in core cycle %0d", core_cycles));
    end
    if (sky130_cand_strobe === 1'b1) begin
      strobes++;
      first_valid += sky130_cand_first[CAND_VALID];
      second_valid += sky130_cand_second[CAND_VALID];
    end
  end

  always @(negedge ring_clk) begin
    ring_cycles++;
    if ({sky130_ring_out_frame, sky130_ring_out_data} !== {ihp_ring_out_frame, ihp_ring_out_data}) begin
      ring_mismatches++;
      report($sformatf("MISMATCH ring cycle %0d: sky130 %b %02h, SG13G2 %b %02h", ring_cycles,
                       sky130_ring_out_frame, sky130_ring_out_data, ihp_ring_out_frame, ihp_ring_out_data));
    end
    if (out_of_reset && $isunknown({sky130_ring_out_frame, sky130_ring_out_data,
                                    ihp_ring_out_frame, ihp_ring_out_data})) begin
      unknown_cycles++;
      report($sformatf("UNKNOWN ring outputs in ring cycle %0d", ring_cycles));
    end
  end

  function automatic void stimulus_error(string message);
    stimulus_errors++;
    report($sformatf("STIMULUS %s", message));
  endfunction

  // ring frames, with the status and data bytes taken from the sky130 echo
  task automatic ring_idle(int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  task automatic send_frame(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                            output logic [3:0] status, output logic [31:0] returned, input logic [7:0] hop = 8'd0);
    logic [7:0] bytes [8];
    logic [7:0] echo [8];

    bytes = '{hop, {4'h0, command}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i <= 8; i++) begin
      @(negedge ring_clk);
      if (i > 0)
        echo[i - 1] = sky130_ring_out_data;
      ring_in_frame <= (i < 8);
      ring_in_data <= (i < 8) ? bytes[i] : 8'd0;
    end
    status = echo[1][7:4];
    returned = {echo[4], echo[5], echo[6], echo[7]};
  endtask

  // a request is sent again while the previous handshake returns to zero
  task automatic request(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data);
    logic [3:0] status;
    logic [31:0] returned;

    for (int attempt = 0; attempt < 20; attempt++) begin
      send_frame(command, address, data, status, returned);
      if (status === STATUS_ACCEPTED)
        return;
      if (status !== STATUS_REFUSED)
        stimulus_error($sformatf("request %0d at %04h got status %h", command, address, status));
      refusals++;
      ring_idle(2);
    end
    stimulus_error($sformatf("request %0d at %04h never accepted", command, address));
  endtask

  task automatic fetch(output logic [3:0] outcome, output logic [31:0] data);
    for (int attempt = 0; attempt < 20; attempt++) begin
      send_frame(COMMAND_FETCH, 16'd0, 32'd0, outcome, data);
      if (outcome !== STATUS_BUSY)
        return;
    end
    stimulus_error("the outcome stays busy");
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    request(COMMAND_WRITE, address, data);
    ring_writes++;
    ring_idle(RING_GAP);
  endtask

  task automatic ring_read(input logic [15:0] address);
    logic [3:0] outcome;
    logic [31:0] data;

    request(COMMAND_READ, address, 32'd0);
    fetch(outcome, data);
    if (outcome !== STATUS_DONE)
      stimulus_error($sformatf("read of %04h ends with status %h", address, outcome));
  endtask

  // map contents
  function automatic int region_of(int row, int column);
    return 4 * (row / HALF_ROWS) + column;
  endfunction

  function automatic int slot_of(int row);
    return row % HALF_ROWS;
  endfunction

  function automatic logic [15:0] window_address(int row, int column, int dr);
    return ADDRESS_WINDOW + 16'(512 * region_of(row, column) + 16 * slot_of(row) + dr + WIRE_WINDOW);
  endfunction

  function automatic logic [15:0] confirm_address(int row, int column, int band);
    return ADDRESS_CONFIRM + 16'(64 * region_of(row, column) + 2 * slot_of(row) + band);
  endfunction

  function automatic logic [31:0] window_word();
    logic [31:0] word;
    for (int column = 0; column < 8; column++)
      word[4 * column +: 4] = ($urandom_range(0, 4) == 0) ? 4'd0 : 4'($urandom_range(1, 15));
    return word;
  endfunction

  // every word that a crossing can read
  task automatic load_maps();
    logic [3:0] outcome;
    logic [31:0] data;

    for (int row = 0; row < R_ROWS; row++)
      for (int column = 0; column < PHI_COLUMNS; column++) begin
        for (int dr = -WIRE_WINDOW; dr <= WIRE_WINDOW; dr++)
          ring_write(window_address(row, column, dr), window_word());
        for (int band = 0; band < 2; band++)
          ring_write(confirm_address(row, column, band), $urandom() & $urandom());
      end
    fetch(outcome, data);
    if (outcome !== STATUS_DONE)
      stimulus_error($sformatf("map loading ends with status %h", outcome));
  endtask

  // id read, thresholds and sparse masks on the wire triplet layers
  task automatic configure();
    logic [3:0] outcome;
    logic [31:0] data;

    request(COMMAND_READ, ADDRESS_ID, 32'd0);
    fetch(outcome, data);
    if (outcome !== STATUS_DONE || data !== 32'h534C_0200)
      stimulus_error($sformatf("id read gives status %h and %08h", outcome, data));
    ring_write(ADDRESS_CONTROL, 32'h0000_0082);
    for (int word = 0; word < MASK_WIRE_PIVOT / 32; word += 5)
      ring_write(ADDRESS_MASK + 16'(word), $urandom() & $urandom() & $urandom() & $urandom());
  endtask

  // crossings: tracks and noise
  function automatic int offset(int window);
    if ($urandom_range(0, 19) == 0)
      return ($urandom_range(0, 1) == 0) ? window + 1 : -window - 1;
    return $urandom_range(0, 2 * window) - window;
  endfunction

  task automatic drive_crossing();
    logic [191:0] wire_l0 = '0;
    logic [191:0] wire_l1 = '0;
    logic [191:0] wire_l2 = '0;
    logic [191:0] wire_pivot = '0;
    logic [95:0]  strip_l0 = '0;
    logic [95:0]  strip_l1 = '0;
    logic [95:0]  strip_pivot = '0;
    int tracks = $urandom_range(0, 6);

    for (int channel = 0; channel < WIRE_CHANNELS; channel++) begin
      wire_l0[channel] = ($urandom_range(0, 99) == 0);
      wire_l1[channel] = ($urandom_range(0, 99) == 0);
      wire_l2[channel] = ($urandom_range(0, 99) == 0);
      wire_pivot[channel] = ($urandom_range(0, 199) == 0);
    end
    for (int channel = 0; channel < STRIP_CHANNELS; channel++) begin
      strip_l0[channel] = ($urandom_range(0, 99) == 0);
      strip_l1[channel] = ($urandom_range(0, 99) == 0);
      strip_pivot[channel] = ($urandom_range(0, 99) == 0);
    end

    repeat (tracks) begin
      int row = $urandom_range(0, R_ROWS - 1);
      int pivot = row_first_channel(row) + $urandom_range(0, row_channels(row) - 1);
      int strip = $urandom_range(0, STRIP_CHANNELS - 1);
      int channel;

      wire_pivot[pivot] = 1'b1;
      for (int layer = 0; layer < 3; layer++) begin
        channel = pivot + offset(WIRE_WINDOW);
        if ($urandom_range(0, 99) < 85 && channel >= 0 && channel < WIRE_CHANNELS)
          case (layer)
            0: wire_l0[channel] = 1'b1;
            1: wire_l1[channel] = 1'b1;
            default: wire_l2[channel] = 1'b1;
          endcase
      end
      strip_pivot[strip] = 1'b1;
      for (int layer = 0; layer < 2; layer++) begin
        channel = strip + offset(STRIP_WINDOW);
        if ($urandom_range(0, 99) < 80 && channel >= 0 && channel < STRIP_CHANNELS)
          if (layer == 0)
            strip_l0[channel] = 1'b1;
          else
            strip_l1[channel] = 1'b1;
      end
    end

    hit_wire_l0 <= wire_l0;
    hit_wire_l1 <= wire_l1;
    hit_wire_l2 <= wire_l2;
    hit_wire_pivot <= wire_pivot;
    hit_strip_l0 <= strip_l0;
    hit_strip_l1 <= strip_l1;
    hit_strip_pivot <= strip_pivot;
    inner_map <= 24'($urandom() & $urandom());
    inner_tile <= 8'($urandom() & $urandom());
  endtask

  // strobes spaced by the given gaps in turn
  task automatic traffic(int cycles, int gaps [$]);
    int wait_cycles = 0;
    int turn = 0;

    repeat (cycles) begin
      @(negedge core_clk);
      hit_strobe <= (wait_cycles == 0);
      if (wait_cycles == 0) begin
        drive_crossing();
        crossings++;
        wait_cycles = gaps[turn % gaps.size()] - 1;
        turn++;
      end else
        wait_cycles--;
    end
    @(negedge core_clk);
    hit_strobe <= 1'b0;
  endtask

  // ring traffic beside the crossings: map reads and a threshold change
  bit traffic_done = 1'b0;

  task automatic ring_traffic();
    int reads = 0;

    ring_idle(20);
    while (!traffic_done) begin
      int row = $urandom_range(0, R_ROWS - 1);
      int column = $urandom_range(0, PHI_COLUMNS - 1);

      if (reads % 2 == 0)
        ring_read(window_address(row, column, $urandom_range(0, 2 * WIRE_WINDOW) - WIRE_WINDOW));
      else
        ring_read(confirm_address(row, column, $urandom_range(0, 1)) + 16'(512 * $urandom_range(0, 3)));
      reads++;
      if (reads == 8)
        ring_write(ADDRESS_CONTROL, 32'h0000_0071);
      ring_idle(4);
    end
    ring_read(ADDRESS_STATUS);
  endtask

  // ring run
  task automatic read_control(output logic [31:0] data);
    logic [3:0] outcome;

    request(COMMAND_READ, ADDRESS_CONTROL, 32'd0);
    fetch(outcome, data);
    if (outcome !== STATUS_DONE)
      stimulus_error($sformatf("control read ends with status %h", outcome));
  endtask

  // cycle 0 is the one in which the hop byte arrives, and the reset is held
  // low for RESET_LEAD + 1 + cycle ring cycles, never below the eight required
  task automatic release_in_frame(input logic [7:0] hop, input logic [31:0] control, input int cycle);
    logic [3:0] status;
    logic [31:0] returned;

    #3.1 ring_rst_n = 1'b0;
    fork
      begin
        ring_idle(RESET_LEAD + 1 + cycle);
        #3.1 ring_rst_n = 1'b1;
      end
      begin
        ring_idle(RESET_LEAD);
        send_frame(COMMAND_WRITE, ADDRESS_CONTROL, control, status, returned, hop);
      end
    join
    releases++;
  endtask

  // ring_rst_n falls phase ns from the edge that samples the given byte (8 is
  // the low cycle after the frame) and is held for the minimum of 320 ns
  task automatic assert_in_frame(input logic [7:0] hop, input logic [31:0] control, input int position,
                                 input real phase);
    logic [3:0] status;
    logic [31:0] returned;

    fork
      send_frame(COMMAND_WRITE, ADDRESS_CONTROL, control, status, returned, hop);
      begin
        repeat (position + 1)
          @(negedge ring_clk);
        #(20.0 + phase) ring_rst_n = 1'b0;
        #320.0 ring_rst_n = 1'b1;
      end
    join
    assertions++;
  endtask

  // a control write with hop counts 0 and 1, the reset released from three
  // cycles before the hop byte to the low cycle after the last byte
  task automatic ring_run();
    logic [31:0] control;
    logic [31:0] value;
    logic [31:0] data;

    read_control(control);
    for (int hop = 0; hop < 2; hop++)
      for (int cycle = -3; cycle <= 8; cycle++) begin
        value = control ^ 32'h0000_00ff;
        release_in_frame(8'(hop), value, cycle);
        ring_idle(RING_GAP);

        // only a frame whose hop byte follows a sampled low cycle is executed
        if (hop == 0 && cycle < -2)
          control = value;
        read_control(data);
        if (data !== control)
          stimulus_error($sformatf("control reads %08h after a release in cycle %0d of a hop %0d frame, not %08h",
                                   data, cycle, hop, control));
      end

    // The node enters reset at the second edge after the fall. Mid-period,
    // just before an edge and just after one, the frame is cut and never
    // executed. Just before the edge of the low cycle the request has risen,
    // and the write to this node is performed.
    for (int hop = 0; hop < 2; hop++)
      for (int turn = 0; turn < 4; turn++) begin
        int positions [4] = '{1, 3, 5, 8};
        real phases [4] = '{17.5, -0.3, 0.2, -0.3};

        value = control ^ 32'h0000_00ff;
        assert_in_frame(8'(hop), value, positions[turn], phases[turn]);
        ring_idle(RING_GAP);

        if (hop == 0 && positions[turn] == 8)
          control = value;
        read_control(data);
        if (data !== control)
          stimulus_error($sformatf("control reads %08h after a reset %0.1f ns from byte %0d of a hop %0d frame, not %08h",
                                   data, phases[turn], positions[turn], hop, control));
      end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("system_cycles=%d", system_cycles));
    void'($value$plusargs("back_to_back_cycles=%d", back_to_back_cycles));
    void'($urandom(seed));

    // the loading alone takes about 1.5 ms
    fork
      begin
        #(3ms + 20ns * (system_cycles + back_to_back_cycles));
        $display("reference: FAIL, the run did not finish");
        $fatal(1, "reference comparison timed out");
      end
    join_none

    // both resets for ten ring cycles, the ring released first
    ring_idle(10);
    #3.1 ring_rst_n = 1'b1;
    ring_idle(2);
    #5.3 core_rst_n = 1'b1;
    ring_idle(4);
    out_of_reset = 1'b1;

    configure();
    load_maps();
    $display("reference: %0d ring writes, %0d refused and sent again", ring_writes, refusals);

    // two crossings per five cycles, then one every two cycles, with ring accesses beside them
    fork
      begin
        traffic(system_cycles, '{2, 3});
        traffic(back_to_back_cycles, '{2});
        traffic_done = 1'b1;
      end
      ring_traffic();
    join
    repeat (DRAIN_CYCLES)
      @(negedge core_clk);
    ring_read(window_address(0, 0, 0));
    ring_idle(4);
    workload_core_cycles = core_cycles;
    workload_ring_cycles = ring_cycles;
    workload_mismatches = core_mismatches + ring_mismatches;

    // ring resets released around frames, after the workload
    ring_run();
    ring_idle(4);

    $display("reference: %0d crossings, %0d results, %0d first and %0d second candidates valid",
             crossings, strobes, first_valid, second_valid);
    $display("reference: %0d core cycles and %0d ring cycles compared, %0d mismatches",
             workload_core_cycles, workload_ring_cycles, workload_mismatches);
    $display("reference: %0d core cycles and %0d ring cycles compared in the ring run of %0d releases and %0d assertions, %0d mismatches",
             core_cycles - workload_core_cycles, ring_cycles - workload_ring_cycles, releases, assertions,
             core_mismatches + ring_mismatches - workload_mismatches);
    if (core_mismatches + ring_mismatches != 0)
      $display("reference: FAIL, %0d candidate and %0d ring output mismatches", core_mismatches, ring_mismatches);
    else if (unknown_cycles != 0)
      $display("reference: FAIL, outputs unknown in %0d cycles after reset", unknown_cycles);
    else if (stimulus_errors != 0)
      $display("reference: FAIL, %0d stimulus errors", stimulus_errors);
    else if (first_valid == 0 || second_valid == 0)
      $display("reference: FAIL, the workload gave no candidates to compare");
    else
      $display("reference: PASS");
    if (core_mismatches + ring_mismatches + unknown_cycles + stimulus_errors != 0 || first_valid == 0 || second_valid == 0)
      $error("reference comparison failed");
    $finish;
  end

endmodule
