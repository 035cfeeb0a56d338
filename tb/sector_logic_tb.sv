module sector_logic_tb #(
  parameter int PIVOT_PASSES = 1
);

  import sl_pkg::*;
  import sl_bench_pkg::*;

  typedef sl_model_pkg::crossing_t crossing_t;

  typedef enum int {
    IN_RESET,
    SETTLING,
    RUNNING
  } domain_state_t;

  localparam int LATENCY = 14 + PIVOT_PASSES;
  localparam int MAX_ERRORS = 10;

  // ports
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

  // Sign-off builds this bench on the RTL and on flat netlists, where no
  // parameter of the design and no name inside it may be used. The pass count
  // and the root gate probe are therefore only built with BENCH_INSIDE.
`ifdef BENCH_INSIDE
  sector_logic #(.PIVOT_PASSES(PIVOT_PASSES)) dut (.*);

  localparam bit INSIDE = 1'b1;

  int unsigned root_gate_edges = 0;

  always @(posedge dut.u_core_gate.gated_clk)
    root_gate_edges++;
`else
  sector_logic dut (.*);

  localparam bit INSIDE = 1'b0;
`endif

  // the ring domain runs on core_clk in test mode
  // a net would step from x to 0 at time 0, a falling edge before any reset
  logic ring_domain_clk = 1'b0;

  always @* ring_domain_clk = test_mode ? core_clk : ring_clk;

  // run settings
  string   test_name = "workload";
  int      seed = 1;
  real     period_ns = 9.98;
  realtime core_half = 4.99ns;
  realtime ring_phase = 13.0ns;

  // A run holds one test or several in turn. Each part counts its clock
  // edges from origin, where its ring clock starts.
  string   part_names [$];
  int      part_seeds [$];
  realtime origin = 0ns;
  longint  cycles_before = 0;

  bench_random random;
  sl_model_pkg::sl_model model;
  int errors = 0;

  // core side
  int unsigned    core_cycle = 0;
  domain_state_t  core_state = IN_RESET;
  int unsigned    settle_cycle = 0;
  bit             judging = 1'b0;
  bit             have_accepted = 1'b0;
  int unsigned    accepted_cycle = 0;
  logic [1:0]     crossing_number = '0;
  expected_result expected [$];
  int unsigned    last_output_cycle = 0;
  logic [23:0]    last_first = '0;
  logic [23:0]    last_second = '0;
  bit             recording = 1'b0;
  int unsigned    recorded_cycles [$];
  int             accepted_total = 0;
  int             dropped_total = 0;

  // ring side
  int unsigned ring_cycle = 0;
  logic [31:0] read_data_expected = '0;
  bit          read_data_known = 1'b0;
  int          ring_gap = 2;

  // a write whose order against crossings in flight is free
  bit          pending = 1'b0;
  logic [15:0] pending_address = '0;
  logic [31:0] pending_old = '0;
  logic [31:0] pending_new = '0;

  // rows whose map words are loaded
  int           active_rows [$];
  logic [191:0] active_pivots = '0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns, core cycle %0d, ring cycle %0d: %s", $realtime / 1ns, core_cycle, ring_cycle,
             message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_domain_clk)
    ring_cycle <= ring_cycle + 1;

  task automatic start_core_clock();
    fork
      forever #(core_half) core_clk = ~core_clk;
    join_none
  endtask

  // A ring clock that a later part has replaced stops low at its next falling edge.
  int ring_clock_generation = 0;

  task automatic start_ring_clock();
    int generation;

    ring_clock_generation++;
    generation = ring_clock_generation;
    fork
      begin
        #(ring_phase);
        forever begin
          #(20ns);
          if (generation != ring_clock_generation && ring_clk == 1'b0)
            break;
          ring_clk = ~ring_clk;
        end
      end
    join_none
  endtask

  // the ring phase must not be a multiple of the core period
  function automatic realtime choose_ring_phase();
    real phase = real'(random.range(100, 3900)) / 100.0;
    real remainder = phase - period_ns * $floor(phase / period_ns);
    if (remainder < 0.3 || period_ns - remainder < 0.3)
      phase = phase + 1.37;
    return phase * 1ns;
  endfunction

  function automatic void update_states();
    if (core_state == SETTLING && core_cycle >= settle_cycle)
      core_state = RUNNING;
  endfunction

  // candidate outputs
  function automatic void check_outputs();
    expected_result entry;

    while (expected.size() > 0 && expected[0].output_cycle < core_cycle) begin
      if (!expected[0].optional)
        fail($sformatf("no result for the crossing of cycle %0d", expected[0].strobe_cycle));
      void'(expected.pop_front());
    end
    if (expected.size() > 0 && expected[0].output_cycle == core_cycle)
      entry = expected.pop_front();

    if (cand_strobe === 1'b1) begin
      last_output_cycle = core_cycle;
      last_first = cand_first;
      last_second = cand_second;
      if (recording)
        recorded_cycles.push_back(core_cycle);
      if (entry == null)
        fail($sformatf("cand_strobe high without an accepted strobe %0d cycles before", LATENCY));
      else if (!entry.allows(cand_first, cand_second)) begin
        fail($sformatf("crossing of cycle %0d: got first %s second %s", entry.strobe_cycle,
                       describe_word(cand_first), describe_word(cand_second)));
        foreach (entry.first[i])
          $display("  expected first %s second %s", describe_word(entry.first[i]), describe_word(entry.second[i]));
      end
    end else begin
      if (cand_strobe !== 1'b0)
        fail("cand_strobe unknown");
      if (entry != null && !entry.optional)
        fail($sformatf("no cand_strobe %0d cycles after the accepted strobe of cycle %0d", LATENCY,
                       entry.strobe_cycle));
      if (cand_first !== 24'd0 || cand_second !== 24'd0)
        fail($sformatf("candidate words %06h %06h while cand_strobe is low", cand_first, cand_second));
    end
  endfunction

  always @(negedge core_clk) begin
    update_states();
    if (judging)
      check_outputs();
  end

  // ring node frame position
  // The bench keeps its own copy of the ring reset synchronizer. The node is
  // held in reset at every edge at which the second stage was low before the
  // edge, or at once in test mode, where the reset bypasses the synchronizer.
  // It leaves reset with its byte count saturated, and only bytes counted
  // below nine are forwarded, so a frame under way at the release is dropped
  // and a long one is cut to nine bytes.
  localparam int FORWARDED_BYTES = 9;

  logic ring_reset_first = 1'b0;
  logic ring_reset_second = 1'b0;
  int   frame_position = FORWARDED_BYTES;
  logic ring_frame_expected = 1'b0;

  always @(posedge ring_domain_clk) begin
    ring_reset_first <= ring_rst_n;
    ring_reset_second <= ring_reset_first;
  end

  function automatic bit ring_node_in_reset();
    return test_mode ? ring_rst_n !== 1'b1 : ring_reset_second !== 1'b1;
  endfunction

  always @(posedge ring_domain_clk)
    if (ring_node_in_reset()) begin
      frame_position <= FORWARDED_BYTES;
      ring_frame_expected <= 1'b0;
    end else begin
      ring_frame_expected <= ring_in_frame && frame_position < FORWARDED_BYTES;
      if (!ring_in_frame)
        frame_position <= 0;
      else if (frame_position < FORWARDED_BYTES)
        frame_position <= frame_position + 1;
    end

  // Ring outputs one cycle after the inputs, and low from the cycle in which
  // the node enters reset. A run that starts with the resets released
  // judges the outputs only once the node has been in reset.
  bit ring_judged = 1'b1;

  always @(negedge ring_domain_clk) begin
    update_states();
    if (ring_node_in_reset()) begin
      ring_judged = 1'b1;
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0)
        fail("ring outputs not low during the ring reset");
    end else if (ring_judged && ring_out_frame !== ring_frame_expected)
      fail(ring_frame_expected ? "ring_out_frame does not follow ring_in_frame one cycle later" :
           "ring_out_frame high for a byte that the node drops");
  end

  // The ring outputs may change only within RING_OUTPUT_WINDOW_NS after a
  // rising ring_clk edge. The cell models give the synchronizer flops 1 ns
  // from clock to output, which the reset takes to the ring registers, and
  // the window leaves one more cell delay on top. The phase comes from the
  // clock's own start and period, so that a change in the time step of an
  // edge never races with the edge. The first rising edge of a part comes
  // half a period after ring_phase, counted from origin.
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_OUTPUT_WINDOW_NS = 2.0;

  // At power-up the ring registers are unknown until the first reset reaches
  // them, just after the second edge at which ring_rst_n is low, and in a
  // netlist they resolve one by one after that edge. Unknown values are
  // therefore skipped up to the falling edge after it, and are a fault from
  // then on.
  bit ring_reset_taken = 1'b0;
  int ring_reset_low_edges = 0;
  bit ring_outputs_defined = 1'b0;

  // The read data register is not reset, so in a four-state netlist a fetch
  // before the first read returns unknown data bytes. Only those are skipped.
  bit read_data_loaded = 1'b0;

  always @(posedge ring_domain_clk)
    if (ring_node_in_reset())
      ring_reset_taken <= 1'b1;

  always @(posedge ring_domain_clk)
    if (ring_rst_n === 1'b0 && ring_reset_low_edges < 2)
      ring_reset_low_edges <= ring_reset_low_edges + 1;

  always @(negedge ring_domain_clk)
    if (ring_reset_low_edges == 2)
      ring_outputs_defined <= 1'b1;

  always @(ring_out_frame or ring_out_data)
    if (test_mode === 1'b0 && $realtime - origin > ring_phase + 20ns && ring_outputs_defined
        && $isunknown({ring_out_frame, ring_out_data}) && (read_data_loaded || $isunknown(ring_out_frame)))
      fail($sformatf("ring outputs unknown, frame %b data %b", ring_out_frame, ring_out_data));
    else if (test_mode === 1'b0 && $realtime - origin > ring_phase + 20ns && ring_reset_taken
             && !$isunknown({ring_out_frame, ring_out_data})) begin
      longint since_ps = longint'(($realtime - origin - ring_phase - 20ns) / 1ps);
      real phase_ns = real'(since_ps % longint'(RING_PERIOD_NS * 1000.0)) / 1000.0;
      if (phase_ns > RING_OUTPUT_WINDOW_NS)
        fail($sformatf("ring outputs changed to frame %b data %02h %0.3f ns after a ring_clk rising edge",
                       ring_out_frame, ring_out_data, phase_ns));
    end

  // what the next node takes at each rising edge, from the outputs settled after the edge before
  localparam realtime RING_SETTLED = 10ns;

  logic       next_node_frame = 1'b0;
  logic [7:0] next_node_data = '0;
  bit         leaving_watch = 1'b0;
  logic [7:0] leaving [$];
  logic [7:0] leaving_expected [$];
  int         leaving_length = 0;
  int         frames_left = 0;
  string      leaving_case = "";

  function automatic void check_leaving();
    frames_left++;
    foreach (leaving[i])
      if (i >= leaving_expected.size() || leaving[i] !== leaving_expected[i]) begin
        fail($sformatf("%s: byte %0d left as %02h, expected %s", leaving_case, i, leaving[i],
                       i < leaving_expected.size() ? $sformatf("%02h", leaving_expected[i]) : "no byte"));
        return;
      end
    if (leaving.size() != leaving_length)
      fail($sformatf("%s: the frame left with %0d bytes, expected %0d", leaving_case, leaving.size(),
                     leaving_length));
  endfunction

  always @(posedge ring_domain_clk) begin
    if (leaving_watch) begin
      if (next_node_frame === 1'b1)
        leaving.push_back(next_node_data);
      else if (leaving.size() > 0) begin
        check_leaving();
        leaving.delete();
      end
    end
    #(RING_SETTLED);
    next_node_frame = ring_out_frame;
    next_node_data = ring_out_data;
  end

  // In test mode the ring registers take their inputs at the rising edge of
  // core_clk. The falling-edge check above can't tell the two edges apart, so
  // the outputs are checked again early in the high phase.
  always @(posedge ring_domain_clk)
    if (test_mode === 1'b1 && ring_rst_n === 1'b1) begin
      #(core_half / 2);
      if (ring_out_frame !== ring_frame_expected)
        fail("test mode: ring_out_frame does not change at the rising edge of core_clk");
    end

  // crossings
  function automatic void evaluate(expected_result entry);
    logic [23:0] first;
    logic [23:0] second;
    bit error;

    model.evaluate(entry.crossing, entry.number, first, second);
    entry.add(first, second);
    if (pending) begin
      model.write_register(pending_address, pending_old, error);
      model.evaluate(entry.crossing, entry.number, first, second);
      entry.add(first, second);
      model.write_register(pending_address, pending_new, error);
    end
  endfunction

  function automatic void present(crossing_t crossing);
    expected_result entry;

    if (core_state != RUNNING)
      return;

    if (have_accepted && accepted_cycle == core_cycle - 1) begin
      model.count_overrun();
      dropped_total++;
      return;
    end

    have_accepted = 1'b1;
    accepted_cycle = core_cycle;
    model.count_crossing();
    accepted_total++;

    entry = new();
    entry.strobe_cycle = core_cycle;
    entry.output_cycle = core_cycle + LATENCY;
    entry.crossing = crossing;
    entry.number = crossing_number;
    crossing_number = crossing_number + 2'd1;
    evaluate(entry);
    expected.push_back(entry);
  endfunction

  task automatic drive_hits(crossing_t crossing);
    hit_wire_l0 <= crossing.wire_l0;
    hit_wire_l1 <= crossing.wire_l1;
    hit_wire_l2 <= crossing.wire_l2;
    hit_wire_pivot <= crossing.wire_pivot;
    hit_strip_l0 <= crossing.strip_l0;
    hit_strip_l1 <= crossing.strip_l1;
    hit_strip_pivot <= crossing.strip_pivot;
    inner_map <= crossing.inner_map;
    inner_tile <= crossing.inner_tile;
  endtask

  function automatic crossing_t junk_crossing();
    crossing_t crossing;
    for (int i = 0; i < $bits(crossing_t); i += 32)
      crossing[i +: 32] = random.word();
    return crossing;
  endfunction

  // one core cycle: a strobe is never driven while the core leaves reset
  task automatic core_step(input bit strobe, input crossing_t crossing, input bit scramble);
    @(negedge core_clk);
    update_states();
    if (core_state == SETTLING)
      strobe = 1'b0;
    hit_strobe <= strobe;
    if (strobe) begin
      drive_hits(crossing);
      present(crossing);
    end else if (scramble)
      drive_hits(junk_crossing());
  endtask

  task automatic core_idle(int cycles);
    repeat (cycles)
      core_step(1'b0, '0, 1'b0);
  endtask

  // hit maps
  function automatic int track_offset(int window);
    if (random.chance(5))
      return random.chance(50) ? window + 1 : -window - 1;
    if (random.chance(50))
      return random.range(-2, 2);
    return random.range(-window, window);
  endfunction

  function automatic void add_wire_track(inout crossing_t crossing);
    int row;
    int pivot;
    int channel;

    if (active_rows.size() == 0)
      return;

    row = active_rows[random.range(0, active_rows.size() - 1)];
    pivot = row_first_channel(row) + random.range(0, row_channels(row) - 1);
    crossing.wire_pivot[pivot] = 1'b1;
    for (int layer = 0; layer < 3; layer++) begin
      if (!random.chance(75))
        continue;
      channel = pivot + track_offset(WIRE_WINDOW);
      if (channel < 0 || channel >= WIRE_CHANNELS)
        continue;
      case (layer)
        0: crossing.wire_l0[channel] = 1'b1;
        1: crossing.wire_l1[channel] = 1'b1;
        default: crossing.wire_l2[channel] = 1'b1;
      endcase
    end
  endfunction

  function automatic void add_strip_track(inout crossing_t crossing);
    int pivot = random.range(0, STRIP_CHANNELS - 1);
    int channel;

    crossing.strip_pivot[pivot] = 1'b1;
    for (int layer = 0; layer < 2; layer++) begin
      if (!random.chance(75))
        continue;
      channel = pivot + track_offset(STRIP_WINDOW);
      if (channel < 0 || channel >= STRIP_CHANNELS)
        continue;
      if (layer == 0)
        crossing.strip_l0[channel] = 1'b1;
      else
        crossing.strip_l1[channel] = 1'b1;
    end
  endfunction

  // Wire pivot hits stay in the loaded rows or on masked channels, so that no
  // crossing reads a map word that the run has not loaded. A mask write in
  // progress counts only where the old and the new word agree.
  function automatic crossing_t make_crossing(int tracks, int noise);
    crossing_t crossing = '0;
    logic [1055:0] masked = model.channel_mask;
    logic [191:0] allowed;

    if (pending && pending_address >= ADDRESS_MASK && pending_address < ADDRESS_MASK + 16'(MASK_WORDS))
      masked[32 * (pending_address - ADDRESS_MASK) +: 32] &= pending_old;
    allowed = active_pivots | masked[MASK_WIRE_PIVOT +: WIRE_CHANNELS];

    for (int n = 0; n < WIRE_CHANNELS; n++) begin
      crossing.wire_l0[n] = random.per_mille(noise);
      crossing.wire_l1[n] = random.per_mille(noise);
      crossing.wire_l2[n] = random.per_mille(noise);
      crossing.wire_pivot[n] = allowed[n] && random.per_mille(noise);
    end
    for (int n = 0; n < STRIP_CHANNELS; n++) begin
      crossing.strip_l0[n] = random.per_mille(noise);
      crossing.strip_l1[n] = random.per_mille(noise);
      crossing.strip_pivot[n] = random.per_mille(noise);
    end

    for (int i = 0; i < tracks; i++) begin
      add_wire_track(crossing);
      add_strip_track(crossing);
    end
    if (tracks > 0)
      repeat (random.range(0, 2))
        add_strip_track(crossing);

    crossing.inner_map = 24'(random.word() & random.word() & random.word());
    crossing.inner_tile = 8'(random.word() & random.word());
    return crossing;
  endfunction

  // random strobe spacing from minimum_gap to maximum_gap cycles
  task automatic traffic(int cycles, int minimum_gap, int maximum_gap, int tracks, int noise, bit scramble);
    int wait_cycles = 0;

    repeat (cycles) begin
      if (wait_cycles == 0) begin
        core_step(1'b1, make_crossing(random.range(0, tracks), noise), 1'b0);
        wait_cycles = random.range(minimum_gap, maximum_gap) - 1;
      end else begin
        core_step(1'b0, '0, scramble && random.chance(50));
        wait_cycles--;
      end
    end
    core_idle(1);
  endtask

  // ring frames
  task automatic ring_idle(int cycles);
    repeat (cycles)
      @(negedge ring_domain_clk);
  endtask

  // one byte per ring cycle, then one low cycle; the echo is the output one cycle later
  task automatic ring_send(input logic [7:0] bytes [$], output logic [7:0] echo [$]);
    echo.delete();
    for (int i = 0; i <= bytes.size(); i++) begin
      @(negedge ring_domain_clk);
      if (i > 0)
        echo.push_back(ring_out_data);
      if (i < bytes.size()) begin
        ring_in_frame <= 1'b1;
        ring_in_data <= bytes[i];
      end else begin
        ring_in_frame <= 1'b0;
        ring_in_data <= 8'(random.word());
      end
    end
  endtask

  function automatic void frame_bytes(output logic [7:0] bytes [$], input logic [7:0] hop, input logic [3:0] command,
                                      input logic [15:0] address, input logic [31:0] data);
    bytes = '{hop, {4'h0, command}, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
  endfunction

  task automatic ring_command(input logic [7:0] hop, input logic [3:0] command, input logic [15:0] address,
                              input logic [31:0] data, output logic [3:0] status, output logic [31:0] returned);
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    logic [7:0] hop_out;

    frame_bytes(bytes, hop, command, address, data);
    ring_send(bytes, echo);
    status = echo[1][7:4];
    returned = {echo[4], echo[5], echo[6], echo[7]};

    hop_out = (hop == 8'd0) ? 8'd255 : hop - 8'd1;
    if (echo[0] !== hop_out)
      fail($sformatf("hop count %0d leaves as %0d, expected %0d", hop, echo[0], hop_out));
    if (echo[1][3:0] !== command || echo[2] !== address[15:8] || echo[3] !== address[7:0])
      fail($sformatf("command or address bytes changed on the ring: %h %h %h", echo[1], echo[2], echo[3]));
    if (hop != 8'd0 && status !== 4'h0)
      fail($sformatf("a frame with hop count %0d got status %h", hop, status));
    if ((hop != 8'd0 || command != COMMAND_FETCH) && returned !== data)
      fail($sformatf("data bytes changed on the ring: %08h, sent %08h", returned, data));
  endtask

  task automatic fetch(output logic [3:0] outcome, output logic [31:0] data);
    ring_command(8'd0, COMMAND_FETCH, 16'(random.word()), random.word(), outcome, data);
    if (!(outcome inside {STATUS_NONE, STATUS_BUSY, STATUS_DONE, STATUS_ERROR, STATUS_ABORTED}))
      fail($sformatf("fetch gives status %h", outcome));
    if (outcome != STATUS_BUSY && read_data_known && data !== read_data_expected)
      fail($sformatf("fetch gives read data %08h, expected %08h", data, read_data_expected));
  endtask

  task automatic fetch_settled(output logic [3:0] outcome, output logic [31:0] data);
    for (int i = 0; i < 30; i++) begin
      fetch(outcome, data);
      if (outcome != STATUS_BUSY)
        return;
    end
    fail("the outcome stays busy");
  endtask

  task automatic expect_outcome(input logic [3:0] outcome_wanted, input string what);
    logic [3:0] outcome;
    logic [31:0] data;
    fetch_settled(outcome, data);
    if (outcome !== outcome_wanted)
      fail($sformatf("%s: fetch gives status %h, expected %h", what, outcome, outcome_wanted));
  endtask

  // A refusal is legal while the previous handshake returns to zero, so a
  // request is sent again until taken unless strict is set.
  task automatic request(input logic [3:0] command, input logic [15:0] address, input logic [31:0] data,
                         input bit strict);
    logic [3:0] status;
    logic [31:0] returned;

    for (int i = 0; i < 40; i++) begin
      ring_command(8'd0, command, address, data, status, returned);
      if (status == STATUS_ACCEPTED)
        return;
      if (status != STATUS_REFUSED)
        fail($sformatf("request %0d at %04h got status %h", command, address, status));
      else if (strict)
        fail($sformatf("request %0d at %04h refused with no access in progress", command, address));
      if (i == 0 && ring_gap < 12)
        ring_gap++;
    end
    fail($sformatf("request %0d at %04h never accepted", command, address));
  endtask

  // the model takes the write when its frame ends
  function automatic bit issue_write(logic [15:0] address, logic [31:0] data, bit track);
    logic [31:0] old;
    logic [23:0] first;
    logic [23:0] second;
    bit read_error;
    bit error;

    model.read_register(address, old, read_error);
    model.write_register(address, data, error);
    if (track && !error && address != ADDRESS_STATUS) begin
      pending = 1'b1;
      pending_address = address;
      pending_old = old;
      pending_new = data;
      foreach (expected[i])
        if (expected[i].strobe_cycle + LATENCY - 3 >= core_cycle) begin
          model.evaluate(expected[i].crossing, expected[i].number, first, second);
          expected[i].add(first, second);
        end
    end
    return error;
  endfunction

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input bit strict = 1'b0);
    bit error;
    request(COMMAND_WRITE, address, data, strict);
    error = issue_write(address, data, 1'b1);
    expect_outcome(error ? STATUS_ERROR : STATUS_DONE, $sformatf("write to %04h", address));
    pending = 1'b0;
  endtask

  // loading with the strobe stopped: no fetch after each write
  task automatic ring_write_fast(input logic [15:0] address, input logic [31:0] data);
    request(COMMAND_WRITE, address, data, 1'b0);
    void'(issue_write(address, data, 1'b0));
    ring_idle(ring_gap);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data, input bit strict = 1'b0);
    logic [31:0] wanted;
    logic [3:0] outcome;
    bit error;

    request(COMMAND_READ, address, 32'(random.word()), strict);
    model.read_register(address, wanted, error);
    read_data_known = !error;
    read_data_expected = wanted;
    fetch_settled(outcome, data);
    if (outcome !== (error ? STATUS_ERROR : STATUS_DONE))
      fail($sformatf("read of %04h: fetch gives status %h", address, outcome));
    read_data_loaded = 1'b1;
  endtask

  task automatic check_read(input logic [15:0] address, input bit strict = 1'b0);
    logic [31:0] data;
    ring_read(address, data, strict);
  endtask

  // reads that the model can't predict, after a cut access
  task automatic ring_read_raw(input logic [15:0] address, output logic [31:0] data);
    logic [3:0] outcome;
    request(COMMAND_READ, address, 32'(random.word()), 1'b0);
    read_data_known = 1'b0;
    fetch_settled(outcome, data);
    if (outcome !== STATUS_DONE)
      fail($sformatf("read of %04h: fetch gives status %h", address, outcome));
    read_data_loaded = 1'b1;
    read_data_known = 1'b1;
    read_data_expected = data;
  endtask

  // resets
  function automatic void core_reset_asserted();
    expected_result kept [$];

    foreach (expected[i])
      if (expected[i].output_cycle <= core_cycle + 4) begin
        if (expected[i].output_cycle >= core_cycle + 1)
          expected[i].optional = 1'b1;
        kept.push_back(expected[i]);
      end
    expected = kept;

    model.core_reset();
    crossing_number = '0;
    have_accepted = 1'b0;
    pending = 1'b0;
    core_state = IN_RESET;
  endfunction

  function automatic void core_reset_released();
    core_state = SETTLING;
    settle_cycle = core_cycle + 6;
  endfunction

  // the first stage takes the low level at the next edge and the node enters reset at the one after
  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (2)
          @(posedge ring_domain_clk);

        // a netlist clears the outputs at the end of the window itself, so
        // they are sampled just after it
        #(RING_OUTPUT_WINDOW_NS * 1ns + 1ps);
        if (ring_rst_n === 1'b0 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0))
          fail("ring outputs not cleared just after the second ring_clk edge of the ring reset");
      end
    join_none
  endtask

  // reset pulses start a few ns after a ring_clk falling edge, which is never a core_clk edge
  task automatic core_reset_pulse(int cycles);
    realtime skew = real'(random.range(100, 800)) / 100.0 * 1ns;
    @(negedge ring_domain_clk);
    #(skew);
    core_rst_n = 1'b0;
    core_reset_asserted();
    ring_idle(cycles);
    #(skew);
    core_rst_n = 1'b1;
    core_reset_released();
  endtask

  task automatic ring_reset_pulse(int cycles);
    realtime skew = real'(random.range(100, 800)) / 100.0 * 1ns;
    @(negedge ring_domain_clk);
    #(skew);
    assert_ring_reset();
    ring_idle(cycles);
    #(skew);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(int cycles);
    realtime skew = real'(random.range(100, 800)) / 100.0 * 1ns;
    @(negedge ring_domain_clk);
    #(skew);
    core_rst_n = 1'b0;
    core_reset_asserted();
    assert_ring_reset();
    ring_idle(cycles);
    #(skew);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_released();
  endtask

  task automatic start_up();
    ring_idle(10);
    #(real'(random.range(100, 800)) / 100.0 * 1ns);
    ring_rst_n = 1'b1;
    #(real'(random.range(100, 800)) / 100.0 * 1ns);
    core_rst_n = 1'b1;
    core_reset_released();
    judging = 1'b1;
    ring_idle(4);
  endtask

  // map contents
  function automatic logic [31:0] window_word(int zero_chance = 20);
    logic [31:0] word;
    for (int column = 0; column < 8; column++)
      word[4 * column +: 4] = random.chance(zero_chance) ? 4'd0 : 4'(random.range(1, 15));
    return word;
  endfunction

  function automatic logic [31:0] confirm_word();
    return {8'(random.word() & random.word()), 24'(random.word() & random.word() & random.word())};
  endfunction

  function automatic int region_of(int row, int column);
    return 4 * (row / HALF_ROWS) + column;
  endfunction

  function automatic int slot_of(int row);
    return row - HALF_ROWS * (row / HALF_ROWS);
  endfunction

  function automatic logic [15:0] window_address(int region, int slot, int dr);
    return ADDRESS_WINDOW + 16'(512 * region + 16 * slot + dr + 7);
  endfunction

  function automatic logic [15:0] confirm_address(int copy, int region, int slot, int band);
    return ADDRESS_CONFIRM + 16'(512 * copy + 64 * region + 2 * slot + band);
  endfunction

  function automatic void set_rows(int rows [$]);
    active_rows = rows;
    active_pivots = '0;
    foreach (rows[i])
      for (int p = row_first_channel(rows[i]); p < row_first_channel(rows[i]) + row_channels(rows[i]); p++)
        active_pivots[p] = 1'b1;
  endfunction

  // Three adjacent rows in each half, chosen by the seed, so that seeds 0 to 5
  // modulo 6 between them load every row but 18.
  function automatic void seed_rows();
    int low = 3 * (seed % 6);
    set_rows('{low, low + 1, low + 2, HALF_ROWS + low, HALF_ROWS + low + 1, HALF_ROWS + low + 2});
  endfunction

  task automatic load_maps(int zero_chance = 20);
    foreach (active_rows[i])
      for (int column = 0; column < PHI_COLUMNS; column++) begin
        int region = region_of(active_rows[i], column);
        int slot = slot_of(active_rows[i]);
        for (int dr = -WIRE_WINDOW; dr <= WIRE_WINDOW; dr++)
          ring_write_fast(window_address(region, slot, dr), window_word(zero_chance));
        for (int band = 0; band < 2; band++)
          ring_write_fast(confirm_address(random.range(0, 3), region, slot, band), confirm_word());
      end
    expect_outcome(STATUS_DONE, "map loading");
  endtask

  // Pivot channels outside the loaded rows can be masked, so that the wire
  // pivot layer gets noise over its whole width.
  bit idle_pivots_masked = 1'b0;
  int active_mask_chance = 30;

  function automatic logic [31:0] mask_word(int word);
    logic [31:0] value = random.word() & random.word() & random.word() & random.word();
    if (word >= MASK_WIRE_PIVOT / 32 && word < (MASK_WIRE_PIVOT + WIRE_CHANNELS) / 32) begin
      logic [31:0] active = active_pivots[32 * (word - MASK_WIRE_PIVOT / 32) +: 32];
      value = (random.chance(active_mask_chance) ? value & active : '0) | (idle_pivots_masked ? ~active : '0);
    end
    return value;
  endfunction

  task automatic configure(int output_threshold, int band_threshold, bit mask_idle_pivots, int random_words);
    idle_pivots_masked = mask_idle_pivots;
    ring_write(ADDRESS_CONTROL, {24'(random.word()), 4'(band_threshold), 4'(output_threshold)});
    for (int word = MASK_WIRE_PIVOT / 32; word < (MASK_WIRE_PIVOT + WIRE_CHANNELS) / 32; word++)
      ring_write(ADDRESS_MASK + 16'(word), mask_word(word));
    repeat (random_words) begin
      int word = random.range(0, 32);
      if (word >= MASK_WIRE_PIVOT / 32 && word < (MASK_WIRE_PIVOT + WIRE_CHANNELS) / 32)
        continue;
      ring_write(ADDRESS_MASK + 16'(word), mask_word(word));
    end
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    check_read(ADDRESS_STATUS);
    $display("%s: %0d crossings accepted, %0d dropped", what, accepted_total, dropped_total);
  endtask

  task automatic drain();
    core_idle(LATENCY + 4);
  endtask

  // workload: the system's rate, back-to-back crossings, then the strobe stopped
  task automatic run_workload();
    int unsigned strobe_cycle;
    int unsigned phase_start;
    int unsigned phase_end;
    int outputs;
    int unsigned first_output;
    int unsigned last_output;
    real interval;

    set_rows('{16, 17, 18, 19, 20, 21});
    configure(OUTPUT_THRESHOLD_RESET, BAND_THRESHOLD_RESET, 1'b1, 4);
    load_maps();

    core_idle(LATENCY + 5);
    core_step(1'b1, make_crossing(2, 15), 1'b0);
    strobe_cycle = core_cycle;
    core_idle(LATENCY + 5);
    $display("FIGURE latency_cycles %0d", last_output_cycle - strobe_cycle);

    $display("FIGURE load_start_ns %0.1f", $realtime / 1ns);
    repeat (200) begin
      core_step(1'b1, make_crossing(random.range(0, 3), 15), 1'b0);
      core_step(1'b0, '0, 1'b0);
      core_step(1'b1, make_crossing(random.range(0, 3), 15), 1'b0);
      core_step(1'b0, '0, 1'b0);
      core_step(1'b0, '0, 1'b0);
    end
    $display("FIGURE load_end_ns %0.1f", $realtime / 1ns);

    phase_start = core_cycle + 1;
    recording = 1'b1;
    repeat (200) begin
      core_step(1'b1, make_crossing(random.range(0, 3), 15), 1'b0);
      core_step(1'b0, '0, 1'b0);
    end
    phase_end = core_cycle + 1;
    drain();
    recording = 1'b0;

    outputs = 0;
    foreach (recorded_cycles[i])
      if (recorded_cycles[i] >= phase_start + LATENCY && recorded_cycles[i] < phase_end + LATENCY) begin
        if (outputs == 0)
          first_output = recorded_cycles[i];
        last_output = recorded_cycles[i];
        outputs++;
      end
    interval = (outputs > 1) ? real'(last_output - first_output) / real'(outputs - 1) : 0.0;
    $display("FIGURE crossing_interval_cycles %0.3f", interval);
    if (outputs != 200)
      fail($sformatf("%0d results from 200 crossings two cycles apart", outputs));

    core_idle(10);
    $display("FIGURE idle_start_ns %0.1f", $realtime / 1ns);
    core_idle(260);
    $display("FIGURE idle_end_ns %0.1f", $realtime / 1ns);

    check_counters("workload");
  endtask

  // ring: every register class, every status, and frames that must not execute
  task automatic run_ring();
    logic [3:0] status;
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    logic [15:0] undecoded [$] = '{16'h0003, 16'h00FF, 16'h0121, 16'h0200, 16'h0FFF, 16'h2800, 16'h8000, 16'hFFFF};
    logic [3:0] unknown [$] = '{4'h0, 4'h4, 4'h7, 4'hF};
    logic [15:0] addresses [$];

    // reset values
    expect_outcome(STATUS_NONE, "first fetch after the ring reset");
    check_read(ADDRESS_ID);
    check_read(ADDRESS_CONTROL, 1'b1);
    check_read(ADDRESS_STATUS);
    for (int word = 0; word < 33; word++)
      check_read(ADDRESS_MASK + 16'(word));

    // control ignores its reserved bits, id is read-only
    ring_write(ADDRESS_CONTROL, {24'hFFFFFF, 4'(random.range(1, 15)), 4'(random.range(1, 15))});
    check_read(ADDRESS_CONTROL);
    ring_write(ADDRESS_ID, random.word());
    check_read(ADDRESS_ID);

    // undecoded addresses
    foreach (undecoded[i]) begin
      ring_write(undecoded[i], random.word());
      check_read(undecoded[i]);
    end
    check_read(ADDRESS_CONTROL);

    // unknown commands are ignored and leave the outcome
    foreach (unknown[i]) begin
      ring_idle(12);
      ring_command(8'd0, unknown[i], ADDRESS_CONTROL, random.word(), status, data);
      if (status !== STATUS_UNKNOWN)
        fail($sformatf("command %h got status %h", unknown[i], status));
      expect_outcome(STATUS_DONE, "fetch after an unknown command");
    end
    check_read(ADDRESS_CONTROL);

    // busy, and a write or a read request while an access is in progress
    ring_idle(12);
    address = ADDRESS_MASK + 16'(random.range(0, 32));
    value = random.word();
    request(COMMAND_WRITE, address, value, 1'b1);
    void'(issue_write(address, value, 1'b0));
    fetch(status, data);
    if (status !== STATUS_BUSY)
      fail($sformatf("fetch right after a write gives status %h, expected busy", status));
    expect_outcome(STATUS_DONE, "write followed by a fetch");

    for (int command = COMMAND_WRITE; command <= COMMAND_READ; command++) begin
      ring_idle(12);
      address = ADDRESS_MASK + 16'(random.range(0, 32));
      value = random.word();
      request(COMMAND_WRITE, address, value, 1'b1);
      void'(issue_write(address, value, 1'b0));
      ring_command(8'd0, 4'(command), ADDRESS_CONTROL, 32'h0000_00FF, status, data);
      if (status !== STATUS_REFUSED)
        fail($sformatf("command %0d during an access got status %h, expected refused", command, status));
      expect_outcome(STATUS_DONE, "write with a refused request behind it");
      check_read(address);
      check_read(ADDRESS_CONTROL);
    end

    // every mask word
    for (int word = 0; word < 33; word++)
      ring_write(ADDRESS_MASK + 16'(word), random.word());
    for (int word = 0; word < 33; word++)
      check_read(ADDRESS_MASK + 16'(word));

    // window maps, first, last and a random word of each
    for (int map = 0; map < REGIONS; map++) begin
      int words [$] = '{0, 511, random.range(1, 510)};
      foreach (words[i]) begin
        address = ADDRESS_WINDOW + 16'(512 * map + words[i]);
        ring_write(address, random.word());
        check_read(address);
      end
    end

    // a confirmation write reaches every copy
    repeat (3) begin
      int word = random.range(0, 511);
      ring_write(ADDRESS_CONFIRM + 16'(512 * random.range(0, 3) + word), random.word());
      for (int copy = 0; copy < 4; copy++)
        check_read(ADDRESS_CONFIRM + 16'(512 * copy + word));
    end

    // frames for later nodes pass with the hop count less one
    check_read(ADDRESS_CONTROL);
    foreach (unknown[i]) begin
      logic [7:0] hop = (i == 0) ? 8'd255 : 8'(random.range(1, 254));
      ring_command(hop, COMMAND_WRITE, ADDRESS_CONTROL, random.word(), status, data);
      ring_command(hop, COMMAND_FETCH, ADDRESS_CONTROL, random.word(), status, data);
    end
    expect_outcome(STATUS_DONE, "fetch after frames for later nodes");
    check_read(ADDRESS_CONTROL);

    // frames cut short or run long are never executed, and bytes past the ninth are not forwarded
    for (int length = 1; length <= 12; length++) begin
      if (length == 8)
        continue;
      ring_idle(12);
      frame_bytes(bytes, 8'd0, COMMAND_WRITE, ADDRESS_CONTROL, {24'd0, 8'(random.range(0, 255))});
      while (bytes.size() > length)
        void'(bytes.pop_back());
      while (bytes.size() < length)
        bytes.push_back(8'(random.word()));
      ring_send(bytes, echo);
      for (int i = 2; i < length; i++)
        if (echo[i] !== bytes[i])
          fail($sformatf("byte %0d of a frame of %0d bytes changed on the ring", i, length));
      ring_idle(12);
      expect_outcome(STATUS_DONE, $sformatf("fetch after a frame of %0d bytes", length));
      check_read(ADDRESS_CONTROL);
    end

    // back-to-back writes and reads
    repeat (12) begin
      address = ADDRESS_WINDOW + 16'(random.range(0, 4095));
      value = random.word();
      addresses.push_back(address);
      request(COMMAND_WRITE, address, value, 1'b0);
      void'(issue_write(address, value, 1'b0));
    end
    expect_outcome(STATUS_DONE, "back-to-back writes");
    foreach (addresses[i])
      check_read(addresses[i]);

    // status counters, from crossings that read no map word
    set_rows('{});
    ring_write(ADDRESS_STATUS, random.word());
    check_read(ADDRESS_STATUS);
    traffic(300, 1, 4, 0, 20, 1'b1);
    drain();
    check_counters("ring");
    ring_write(ADDRESS_STATUS, random.word());
    check_read(ADDRESS_STATUS);
  endtask

  // a word that no crossing reads: slots above 18 are never addressed
  function automatic logic [15:0] spare_address();
    if (random.chance(50))
      return ADDRESS_WINDOW + 16'(512 * random.range(0, REGIONS - 1) + random.range(16 * HALF_ROWS, 511));
    return ADDRESS_CONFIRM + 16'(512 * random.range(0, 3) + 64 * random.range(0, REGIONS - 1) +
                                 random.range(2 * HALF_ROWS, 63));
  endfunction

  function automatic logic [15:0] loaded_address(bit confirm);
    int row = active_rows[random.range(0, active_rows.size() - 1)];
    int region = region_of(row, random.range(0, PHI_COLUMNS - 1));
    if (confirm)
      return confirm_address(random.range(0, 3), region, slot_of(row), random.range(0, 1));
    return window_address(region, slot_of(row), random.range(-WIRE_WINDOW, WIRE_WINDOW));
  endfunction

  // map, mask and threshold writes while crossings flow
  task automatic rewrite_something();
    int choice = random.range(0, 99);
    if (choice < 45)
      ring_write(loaded_address(1'b0), window_word());
    else if (choice < 65)
      ring_write(loaded_address(1'b1), confirm_word());
    else if (choice < 80) begin
      int word = random.range(0, 32);
      ring_write(ADDRESS_MASK + 16'(word), mask_word(word));
    end else if (choice < 90)
      ring_write(ADDRESS_CONTROL, {24'(random.word()), 4'(random.range(1, 15)), 4'(random.range(0, 5))});
    else
      check_read(loaded_address(random.chance(50)));
  endtask

  task automatic run_map_writes();
    bit traffic_done = 1'b0;

    seed_rows();
    configure(random.range(1, 3), random.range(5, 10), 1'b1, 4);
    load_maps();

    fork
      begin
        traffic(2500, 2, 3, 3, 15, 1'b0);
        traffic(2500, 2, 2, 3, 15, 1'b0);
        traffic_done = 1'b1;
      end
      while (!traffic_done)
        rewrite_something();
    join
    drain();
  endtask

  // strobes one cycle apart are dropped and counted
  task automatic run_overrun();
    seed_rows();
    configure(random.range(1, 3), random.range(5, 10), 1'b1, 4);
    load_maps();
    ring_write(ADDRESS_STATUS, random.word());

    traffic(1500, 1, 3, 3, 15, 1'b1);
    repeat (15)
      core_step(1'b1, make_crossing(3, 15), 1'b0);
    traffic(500, 1, 2, 3, 15, 1'b1);
    drain();
    check_counters("overrun");
  endtask

  // An access whose frame starts in the first ring cycle after the ring reset
  // ends may be ignored by the node, but never half done.
  task automatic access_after_ring_reset(logic [15:0] address);
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    logic [31:0] value = random.word();
    logic [3:0] outcome;
    logic [31:0] data;
    bit error;

    frame_bytes(bytes, 8'd0, COMMAND_WRITE, address, value);
    ring_send(bytes, echo);
    ring_idle(3);
    fetch_settled(outcome, data);
    if (outcome == STATUS_DONE)
      error = issue_write(address, value, 1'b0);
    else if (outcome != STATUS_NONE)
      fail($sformatf("write in the first cycle after the ring reset: fetch gives status %h", outcome));
    check_read(address);
  endtask

  task automatic refused_in_core_reset();
    logic [15:0] address = spare_address();
    logic [3:0] status;
    logic [31:0] data;

    ring_write(address, random.word());
    fork
      core_reset_pulse(14);
      begin
        ring_idle(5);
        ring_command(8'd0, COMMAND_WRITE, address, random.word(), status, data);
        if (status !== STATUS_REFUSED)
          fail($sformatf("write during the core reset got status %h, expected refused", status));
      end
    join
    expect_outcome(STATUS_DONE, "fetch after a refused write in the core reset");
    check_read(address);
  endtask

  task automatic restore_configuration();
    for (int word = MASK_WIRE_PIVOT / 32; word < (MASK_WIRE_PIVOT + WIRE_CHANNELS) / 32; word++)
      ring_write(ADDRESS_MASK + 16'(word), mask_word(word));
    ring_write(ADDRESS_CONTROL, {24'd0, 4'(random.range(5, 10)), 4'(random.range(1, 3))});
  endtask

  // each reset alone, both together, and overlapping, with crossings flowing
  task automatic run_resets();
    logic [15:0] address = spare_address();

    seed_rows();
    configure(random.range(1, 3), random.range(5, 10), 1'b1, 4);
    load_maps();
    ring_write(address, random.word());

    fork
      traffic(1200, 2, 4, 3, 15, 1'b1);
      begin
        ring_idle(random.range(5, 10));
        core_reset_pulse(8);
        check_read(ADDRESS_CONTROL);
        check_read(ADDRESS_MASK + 16'(random.range(0, 32)));
        restore_configuration();
      end
    join

    fork
      traffic(1200, 2, 4, 3, 15, 1'b1);
      begin
        ring_idle(random.range(5, 10));
        ring_reset_pulse(8);
        access_after_ring_reset(address);
        ring_idle(20);
        ring_reset_pulse(8);
        ring_idle(3);
        expect_outcome(STATUS_NONE, "fetch after the ring reset");
        check_read(ADDRESS_CONTROL);
      end
    join

    fork
      traffic(1200, 2, 4, 3, 15, 1'b1);
      begin
        ring_idle(random.range(5, 10));
        both_reset_pulse(8);
        access_after_ring_reset(address);
        check_read(ADDRESS_CONTROL);
        restore_configuration();
      end
    join

    fork
      traffic(1500, 1, 4, 3, 15, 1'b1);
      begin
        ring_idle(random.range(5, 10));
        fork
          core_reset_pulse(random.range(8, 14));
          begin
            ring_idle(random.range(0, 6));
            ring_reset_pulse(random.range(8, 12));
          end
        join
        ring_idle(3);
        check_read(ADDRESS_CONTROL);
        restore_configuration();
        refused_in_core_reset();
        restore_configuration();
      end
    join

    drain();
    check_counters("resets");
  endtask

  // a reset in each ring cycle of a write and its handshake
  // A ring reset that falls in ring cycle at - 4 is taken by the first
  // synchronizer stage at the edge that ends that cycle, and the request of
  // the write rises at the edge that ends ring cycle 8 (at = 12). The write
  // is performed where the request rises at or before the first stage's
  // edge, may go either way where it rises one edge later, and is dropped
  // where it rises later still.
  localparam int RING_REQUEST_AT = 12;

  task automatic cut_write(bit core, int at);
    logic [15:0] address = spare_address();
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] status;
    logic [3:0] outcome;
    realtime skew = real'(random.range(100, 800)) / 100.0 * 1ns;
    string what = $sformatf("%s reset in ring cycle %0d of a write", core ? "core" : "ring", at - 4);
    bit error;

    ring_write(address, random.word());
    ring_idle(12);
    model.read_register(address, old, error);
    value = random.word();
    frame_bytes(bytes, 8'd0, COMMAND_WRITE, address, value);

    fork
      begin
        ring_idle(3);
        ring_send(bytes, echo);
      end
      begin
        ring_idle(at);
        #(skew);
        if (core) begin
          core_rst_n = 1'b0;
          core_reset_asserted();
        end else
          assert_ring_reset();
        ring_idle(8);
        #(skew);
        if (core) begin
          core_rst_n = 1'b1;
          core_reset_released();
        end else
          ring_rst_n = 1'b1;
      end
    join
    ring_idle(4);

    fetch_settled(outcome, data);
    status = echo[1][7:4];
    if (core) begin
      if (echo[0] !== 8'd255 || !(status inside {STATUS_ACCEPTED, STATUS_REFUSED}))
        fail($sformatf("%s: echo %h %h", what, echo[0], echo[1]));
      if (status == STATUS_REFUSED && outcome !== STATUS_DONE)
        fail($sformatf("%s: refused, then fetch gives status %h", what, outcome));
      if (status == STATUS_ACCEPTED && !(outcome inside {STATUS_DONE, STATUS_ABORTED}))
        fail($sformatf("%s: accepted, then fetch gives status %h", what, outcome));
    end else if (outcome !== STATUS_NONE)
      fail($sformatf("%s: fetch gives status %h, expected none", what, outcome));

    ring_read_raw(address, data);
    if (core && status == STATUS_ACCEPTED && outcome == STATUS_DONE && data !== value)
      fail($sformatf("%s: outcome done but the word reads %08h, written %08h", what, data, value));
    else if ((core && status == STATUS_REFUSED || !core && at < RING_REQUEST_AT - 1) && data !== old)
      fail($sformatf("%s: the word reads %08h, expected it unchanged at %08h", what, data, old));
    else if (!core && at >= RING_REQUEST_AT && data !== value)
      fail($sformatf("%s: the word reads %08h, expected the write of %08h performed", what, data, value));
    else if (data !== old && data !== value)
      fail($sformatf("%s: the word reads %08h, neither %08h nor %08h", what, data, old, value));
    $display("%s: %s%s", what, core ? (status == STATUS_ACCEPTED ? "accepted, " : "refused, ") : "",
             data === value ? "performed" : "not performed");

    // a confirmation write is whole in all four copies
    if (address >= ADDRESS_CONFIRM)
      for (int copy = 0; copy < 4; copy++) begin
        logic [31:0] copy_data;
        ring_read_raw(ADDRESS_CONFIRM + 16'(512 * copy) + (address & 16'h01FF), copy_data);
        if (copy_data !== data)
          fail($sformatf("%s: confirmation copy %0d reads %08h, copy read first %08h", what, copy, copy_data, data));
      end
    void'(issue_write(address, data, 1'b0));
  endtask

  task automatic run_reset_transfer();
    for (int at = 0; at <= 22; at++)
      cut_write(1'b1, at);
    for (int at = 0; at <= 22; at++)
      cut_write(1'b0, at);
    ring_write(ADDRESS_CONTROL, random.word());
    check_read(ADDRESS_CONTROL);
  endtask

  // review cases
  task automatic duplicate_example();
    int pts [3] = '{9, 7, 5};
    crossing_t crossing = '0;
    logic [31:0] word;
    logic [1:0] number;
    int unsigned strobe_cycle;

    ring_write(ADDRESS_CONTROL, {24'd0, 4'd8, 4'd1});
    for (int column = 0; column < 3; column++) begin
      word = window_word();
      word[19:16] = 4'(pts[column]);
      ring_write(window_address(column, 10, 0), word);
      for (int band = 0; band < 2; band++)
        ring_write(confirm_address(random.range(0, 3), column, 10, band), 32'h0100_0001);
      crossing.strip_pivot[24 * column + 5] = 1'b1;
      crossing.strip_l0[24 * column + 5] = 1'b1;
    end
    crossing.wire_pivot[50] = 1'b1;
    crossing.wire_l0[50] = 1'b1;
    crossing.wire_l1[50] = 1'b1;
    crossing.inner_map = 24'h00_0001;
    crossing.inner_tile = 8'h01;

    core_idle(5);
    number = crossing_number;
    core_step(1'b1, crossing, 1'b0);
    strobe_cycle = core_cycle;
    core_idle(LATENCY + 5);
    if (last_output_cycle != strobe_cycle + LATENCY ||
        last_first[23:2] !== candidate_word(40, 9, 1'b1, 1'b1, 0, 0, number) >> 2 ||
        last_second[23:2] !== candidate_word(42, 5, 1'b1, 1'b1, 0, 0, number) >> 2)
      fail($sformatf("three-column duplicate example: first %s second %s", describe_word(last_first),
                     describe_word(last_second)));
  endtask

  task automatic class_zero_case(int output_threshold);
    crossing_t crossing = '0;
    logic [31:0] word;
    logic [1:0] number;
    int unsigned strobe_cycle;

    ring_write(ADDRESS_CONTROL, {24'd0, 4'd8, 4'(output_threshold)});
    for (int column = 0; column < 3; column++) begin
      word = window_word();
      word[19:16] = 4'd0;
      ring_write(window_address(column, 10, 0), word);
      word = window_word();
      word[19:16] = (column == 1) ? 4'd12 : 4'd0;
      ring_write(window_address(4 + column, 7, 0), word);
      for (int band = 0; band < 2; band++) begin
        ring_write(confirm_address(random.range(0, 3), column, 10, band), (column == 1) ? 32'd0 : 32'h0100_0001);
        ring_write(confirm_address(random.range(0, 3), 4 + column, 7, band), 32'd0);
      end
      crossing.strip_pivot[24 * column + 5] = 1'b1;
      crossing.strip_l0[24 * column + 5] = 1'b1;
    end
    crossing.wire_pivot[50] = 1'b1;
    crossing.wire_l0[50] = 1'b1;
    crossing.wire_l1[50] = 1'b1;
    crossing.wire_pivot[130] = 1'b1;
    crossing.wire_l0[130] = 1'b1;
    crossing.wire_l1[130] = 1'b1;
    crossing.inner_map = 24'h00_0001;
    crossing.inner_tile = 8'h01;

    core_idle(5);
    number = crossing_number;
    core_step(1'b1, crossing, 1'b0);
    strobe_cycle = core_cycle;
    core_idle(LATENCY + 5);
    if (last_output_cycle != strobe_cycle + LATENCY ||
        last_first[23:2] !== candidate_word(105, 12, 1'b0, 1'b0, 0, 0, number) >> 2 || last_second !== 24'd0)
      fail($sformatf("class 0 and class 12 case, threshold %0d: first %s second %s", output_threshold,
                     describe_word(last_first), describe_word(last_second)));
  endtask

  task automatic run_review();
    logic [15:0] address;
    logic [31:0] value;

    set_rows('{9, 10, 11, 25, 26, 27});
    active_mask_chance = 0;
    check_read(ADDRESS_ID, 1'b1);
    check_read(ADDRESS_CONTROL);
    check_read(ADDRESS_STATUS);
    configure(1, 8, 1'b1, 0);
    load_maps();
    traffic(400, 2, 5, 3, 15, 1'b1);
    drain();

    duplicate_example();
    class_zero_case(0);
    class_zero_case(1);

    // ring accesses after each reset, with the strobe stopped
    fork
      traffic(300, 2, 4, 3, 15, 1'b1);
      begin
        ring_idle(5);
        core_reset_pulse(8);
      end
    join
    drain();
    check_read(ADDRESS_CONTROL);
    configure(1, 8, 1'b1, 0);
    check_read(ADDRESS_CONTROL);
    traffic(200, 2, 5, 3, 15, 1'b1);
    drain();

    ring_reset_pulse(8);
    ring_idle(3);
    expect_outcome(STATUS_NONE, "fetch after the ring reset");
    address = spare_address();
    ring_write(address, random.word());
    check_read(address);

    // a ring reset while a readback is in flight, then a write
    for (int delay = 0; delay < 6; delay++) begin
      request(COMMAND_READ, loaded_address(random.chance(50)), random.word(), 1'b0);
      read_data_known = 1'b0;
      ring_idle(delay);
      ring_reset_pulse(8);
      ring_idle(3);
      address = spare_address();
      ring_write(address, random.word());
      check_read(address);
    end
  endtask

  // review case R2-2: a ring reset in each ring cycle of a map readback, with the strobe stopped
  localparam int RESET_RING_CYCLES = 8;
  localparam int RESULT_LOST_CYCLES = 6;

  // The root gate counts as closed after four core cycles with no gated edge
  // and its enable low. An access left under the closed gate would never end,
  // so the access-active and handshake busy flags must be low as well.
  task automatic expect_root_gate_closed(string what);
`ifdef BENCH_INSIDE
    int quiet = 0;

    for (int cycle = 0; cycle < 40 && quiet < 4; cycle++) begin
      int unsigned edges = root_gate_edges;
      @(negedge core_clk);
      quiet = (root_gate_edges == edges && dut.u_core_gate.enable === 1'b0) ? quiet + 1 : 0;
    end
    if (quiet < 4)
      fail($sformatf("%s: root gate u_core_gate still open after 40 core cycles", what));
    else if (dut.u_config.active !== 1'b0 || dut.u_config.handshake_busy !== 1'b0)
      fail($sformatf("%s: access left under the closed root gate (active %b, handshake busy %b)", what,
                     dut.u_config.active, dut.u_config.handshake_busy));
`endif
  endtask

  // confirmation copies hold one word, so their addresses name it once
  function automatic logic [15:0] word_key(logic [15:0] address);
    return (address >= ADDRESS_CONFIRM) ? address & ~16'h0600 : address;
  endfunction

  function automatic logic [15:0] fresh_address(logic [15:0] taken [$], bit confirm);
    logic [15:0] address;
    bit clash;

    do begin
      address = spare_address();
      clash = (address >= ADDRESS_CONFIRM) != confirm;
      foreach (taken[i])
        clash |= word_key(taken[i]) == word_key(address);
    end while (clash);
    return address;
  endfunction

  // The read data register holds the previous word before the readback, so
  // the fetch after the reset tells whether the node took the readback's
  // result before the reset.
  task automatic cut_readback(input int at, input logic [15:0] target, input logic [15:0] previous,
                              input logic [15:0] words [$], output bit completed);
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    logic [31:0] target_word;
    logic [31:0] previous_word;
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0] outcome;
    logic [15:0] address = words[at % words.size()];
    realtime skew = real'(random.range(100, 800)) / 100.0 * 1ns;
    string what = $sformatf("ring reset %0d ring cycles after the status byte of a readback of %04h", at, target);
    bit error;

    check_read(previous, 1'b1);
    model.read_register(target, target_word, error);
    model.read_register(previous, previous_word, error);
    ring_idle(4);
    expect_root_gate_closed($sformatf("%s, before the readback", what));

    frame_bytes(bytes, 8'd0, COMMAND_READ, target, random.word());
    read_data_known = 1'b0;
    fork
      ring_send(bytes, echo);
      begin
        ring_idle(3 + at);
        #(skew);
        assert_ring_reset();
        ring_idle(RESET_RING_CYCLES);
        #(skew);
        ring_rst_n = 1'b1;
      end
    join
    if (echo[1][7:4] !== STATUS_ACCEPTED)
      fail($sformatf("%s: the readback got status %h, expected accepted", what, echo[1][7:4]));

    // the outcome is lost with the ring reset, and the read data register is not reset
    ring_idle(3);
    fetch(outcome, data);
    if (outcome !== STATUS_NONE)
      fail($sformatf("%s: fetch gives status %h, expected none", what, outcome));
    if (data !== previous_word && data !== target_word)
      fail($sformatf("%s: read data %08h, neither the previous %08h nor the readback %08h", what, data,
                     previous_word, target_word));
    completed = data === target_word;
    read_data_known = 1'b1;
    read_data_expected = data;
    expect_root_gate_closed($sformatf("%s, after the reset", what));

    // a write and its readback, then every watched word
    value = random.word();
    request(COMMAND_WRITE, address, value, 1'b1);
    void'(issue_write(address, value, 1'b0));
    expect_outcome(STATUS_DONE, $sformatf("%s: write to %04h", what, address));
    check_read(address, 1'b1);
    foreach (words[i])
      if (words[i] != address)
        check_read(words[i], 1'b1);
    check_read(target, 1'b1);

    // no late acknowledge and no access left behind
    ring_idle(20);
    fetch(outcome, data);
    if (outcome !== STATUS_DONE)
      fail($sformatf("%s: fetch after the accesses gives status %h, expected done", what, outcome));
    expect_root_gate_closed($sformatf("%s, after the write", what));
    $display("%s: read %s before the reset", what, completed ? "completed" : "not completed");
  endtask

  task automatic readback_sweep(bit confirm);
    logic [15:0] taken [$];
    logic [15:0] target;
    logic [15:0] previous;
    logic [15:0] words [$];
    logic [31:0] target_word;
    bit completed;
    int first_completed = -1;
    int at = 0;

    target = fresh_address(taken, confirm);
    taken.push_back(target);
    previous = fresh_address(taken, random.chance(50));
    taken.push_back(previous);
    repeat (4) begin
      words.push_back(fresh_address(taken, random.chance(50)));
      taken.push_back(words[$]);
    end

    target_word = random.word();
    ring_write(target, target_word, 1'b1);
    ring_write(previous, ~target_word, 1'b1);
    foreach (words[i])
      ring_write(words[i], random.word(), 1'b1);

    // One reset in each ring cycle, until two after the first in which the
    // read had completed. The node enters reset at the second edge after the
    // fall. Resets up to four cycles after the status byte cut the frame, and
    // those up to RESULT_LOST_CYCLES clear the request within a ring cycle of
    // its rise, long before an acknowledge can come back.
    while (first_completed < 0 || at <= first_completed + 2) begin
      cut_readback(at, target, previous, words, completed);
      if (completed && at <= RESULT_LOST_CYCLES)
        fail($sformatf("readback of %04h completed, but a reset %0d ring cycles after its status byte %s", target,
                       at, "withdrew the request before any acknowledge"));
      if (completed && first_completed < 0)
        first_completed = at;
      if (!completed && first_completed >= 0)
        fail($sformatf("readback of %04h not completed before a reset at ring cycle %0d, but before one at %0d",
                       target, at, first_completed));
      at++;
      if (at > 30) begin
        fail($sformatf("readback of %04h never completed before a reset within 30 ring cycles", target));
        break;
      end
    end
    $display("readback of %04h: %0d resets, completed before those from ring cycle %0d on", target, at,
             first_completed);
  endtask

  // A readback that a ring reset withdraws at each point of the core's read,
  // then a control write whose request rises at edge j of a second ring
  // reset. The core finishes the withdrawn read without an acknowledge, so
  // the write must be performed as from an idle core. At WITHDRAWN_FIRST the
  // first stage takes the reset one edge before the readback's request rises,
  // and at WITHDRAWN_LAST the read has ended before the reset.
  localparam int WITHDRAWN_FIRST = 5;
  localparam int WITHDRAWN_LAST = 9;

  task automatic write_after_withdrawn_read(input int at);
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    logic [15:0] target = spare_address();
    realtime skew = real'(random.range(100, 800)) / 100.0 * 1ns;

    ring_write(target, random.word());
    ring_idle(4);
    frame_bytes(bytes, 8'd0, COMMAND_READ, target, random.word());
    read_data_known = 1'b0;
    fork
      ring_send(bytes, echo);
      begin
        ring_idle(3 + at);
        #(skew);
        assert_ring_reset();
        ring_idle(RESET_RING_CYCLES);
        #(skew);
        ring_rst_n = 1'b1;
      end
    join
    if (echo[1][7:4] !== STATUS_ACCEPTED)
      fail($sformatf("readback of %04h got status %h, expected accepted", target, echo[1][7:4]));

    ring_idle(3);
    assert_in_frame(8'd0, 7, 17.5);
    $display("readback of %04h withdrawn by a ring reset %0d ring cycles after its status byte, %s", target, at,
             "then a control write with its request at edge j of the next reset");
  endtask

  task automatic run_readback_reset();
    set_rows('{});
    configure(random.range(1, 3), random.range(5, 10), 1'b1, 0);
    traffic(300, 2, 4, 3, 15, 1'b1);
    drain();
    if (!INSIDE)
      $display("root gate not observed: the bench is built without BENCH_INSIDE");
    readback_sweep(1'b0);
    readback_sweep(1'b1);
    check_counters("readback reset");
    for (int at = WITHDRAWN_FIRST; at <= WITHDRAWN_LAST; at++)
      write_after_withdrawn_read(at);
  endtask

  // Mask word 31 covers strip pivots 32 to 63, so with two pivot passes both
  // halves read it. It is written again and again while crossings come every
  // two cycles, and each crossing must see the old or the new word. Pivots 40
  // and 56 are masked together or not at all, so a crossing that took one
  // half with each word shows column 1 without column 2.
  task automatic run_mask_race();
    crossing_t crossing = '0;
    logic [31:0] both = (32'd1 << (40 - 32)) | (32'd1 << (56 - 32));
    bit traffic_done = 1'b0;

    set_rows('{2, HALF_ROWS + 11});
    ring_write(ADDRESS_CONTROL, {24'd0, 4'd8, 4'd1});
    load_maps(0);
    foreach (active_rows[i]) begin
      int pivot = row_first_channel(active_rows[i]) + 2;
      crossing.wire_pivot[pivot] = 1'b1;
      crossing.wire_l0[pivot] = 1'b1;
      crossing.wire_l1[pivot] = 1'b1;
    end
    crossing.strip_pivot[40] = 1'b1;
    crossing.strip_l0[40] = 1'b1;
    crossing.strip_pivot[56] = 1'b1;
    crossing.strip_l0[56] = 1'b1;

    fork
      begin
        repeat (3000) begin
          core_step(1'b1, crossing, 1'b0);
          core_step(1'b0, '0, 1'b0);
        end
        traffic_done = 1'b1;
      end
      for (int i = 0; !traffic_done; i++)
        ring_write(ADDRESS_MASK + 16'd31, i % 2 ? both : 32'd0);
    join
    drain();
  endtask

  // review case R2-5: a strobe one cycle after an accepted one, while the input register is held
  task automatic run_dropped_strobe();
    int dropped = 0;
    int accepted = 0;
    logic [31:0] data;

    seed_rows();
    configure(random.range(1, 3), random.range(5, 10), 1'b1, 4);
    load_maps();
    ring_write(ADDRESS_STATUS, random.word());

    // the dropped crossing is noisier, so that loading it would change the result of the held one
    repeat (300) begin
      core_step(1'b1, make_crossing(3, 15), 1'b0);
      core_step(1'b1, make_crossing(3, 60), 1'b0);
      accepted++;
      dropped++;
      if (random.chance(30)) begin
        core_step(1'b1, make_crossing(3, 15), 1'b0);
        accepted++;
      end
      core_idle(random.range(1, 3));
    end
    drain();

    ring_read(ADDRESS_STATUS, data, 1'b1);
    if (data[15:0] !== 16'(dropped) || data[31:16] !== 16'(accepted))
      fail($sformatf("status reads %0d dropped and %0d accepted, expected %0d and %0d", data[15:0], data[31:16],
                     dropped, accepted));
    $display("dropped strobe: %0d crossings accepted, %0d dropped", accepted, dropped);
  endtask

  // A ring reset released in time for edge k, with the hop byte of a control
  // write sampled at edge k + hop_edge. The node samples from edge k+2, so the
  // frame passes only when its hop byte comes at k+3 or later, after a low
  // cycle. The reset is held for at least eight cycles before the release.
  localparam int RELEASE_LEAD_CYCLES = 11;

  task automatic release_around_frame(input logic [7:0] hop, input int hop_edge);
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    logic [31:0] old;
    logic [31:0] value;
    realtime skew = real'(random.range(100, 800)) / 100.0 * 1ns;
    bit passes = hop_edge >= 3;
    bit executed = passes && hop == 8'd0;
    string edge_name = (hop_edge < 0) ? $sformatf("k-%0d", -hop_edge) : $sformatf("k+%0d", hop_edge);
    string what = $sformatf("hop count %0d with its hop byte at edge %s", hop, edge_name);
    bit error;

    model.read_register(ADDRESS_CONTROL, old, error);
    do
      value = random.word();
    while (value[7:0] == old[7:0]);
    frame_bytes(bytes, hop, COMMAND_WRITE, ADDRESS_CONTROL, value);
    $display("%s: %s", what, executed ? "executed" : passes ? "forwarded" : "dropped");

    @(negedge ring_domain_clk);
    #(skew);
    assert_ring_reset();
    fork
      begin
        ring_idle(RELEASE_LEAD_CYCLES);
        ring_send(bytes, echo);
      end
      begin
        ring_idle(RELEASE_LEAD_CYCLES + 1 - hop_edge);
        #(skew);
        ring_rst_n = 1'b1;
      end

      // byte i is sampled at edge k + hop_edge + i, and byte 8 is the low cycle after the frame
      begin
        bit reported = 1'b0;

        ring_idle(RELEASE_LEAD_CYCLES + 1);
        for (int i = 0; i <= 8; i++) begin
          bit in_reset = hop_edge + i <= 1;
          bit data_checked = in_reset || i < 8;
          logic frame_wanted = !in_reset && i < 8 && passes;
          logic [7:0] data_wanted = in_reset ? 8'd0 : bytes[i % 8];

          if (frame_wanted && i == 0)
            data_wanted = hop - 8'd1;
          else if (frame_wanted && i == 1 && hop == 8'd0)
            data_wanted = {STATUS_ACCEPTED, COMMAND_WRITE};

          @(negedge ring_domain_clk);
          if (!reported && (ring_out_frame !== frame_wanted || data_checked && ring_out_data !== data_wanted)) begin
            fail($sformatf("%s: byte %0d leaves with ring_out_frame %b data %02h, expected %b %02h", what, i,
                           ring_out_frame, ring_out_data, frame_wanted, data_wanted));
            reported = 1'b1;
          end
        end
      end
    join
    ring_idle(2);

    // the outcome is none after the ring reset unless this node executed the write
    if (executed)
      void'(issue_write(ADDRESS_CONTROL, value, 1'b0));
    expect_outcome(executed ? STATUS_DONE : STATUS_NONE, what);
    check_read(ADDRESS_CONTROL, 1'b1);
  endtask

  task automatic run_ring_reset_release();
    for (int hop_edge = 4; hop_edge >= -8; hop_edge--) begin
      release_around_frame(8'd0, hop_edge);
      release_around_frame(8'(random.range(1, 254)), hop_edge);
    end
  endtask

  // review case F-1: a ring reset asserted in each byte of a control write, at three phases of ring_clk
  localparam realtime RING_RESET_LOW = 320ns;
  localparam int REQUEST_EDGE = 8;

  int open_performed = 0;
  int open_dropped = 0;

  // Byte i of the frame is sampled at edge i and the low cycle after it at
  // edge 8, where a write to this node raises its request. ring_rst_n falls
  // phase_ns from the edge of the given byte and is held for the minimum low
  // time, so the release comes at the same phase.
  task automatic assert_in_frame(input logic [7:0] hop, input int position, input real phase_ns);
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    logic [31:0] old;
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] data;
    int sample_edge = -1;
    bit performed;
    bit open;
    bit error;
    string side = (phase_ns < 0.0) ? "before" : "after";
    string cycle = (position < 8) ? $sformatf("byte %0d", position) : "the low cycle";
    string frame = (hop == 8'd0) ? "write to this node" : $sformatf("frame with hop count %0d", hop);
    string what = $sformatf("ring reset %0.1f ns %s the edge of %s of a %s", phase_ns < 0.0 ? -phase_ns : phase_ns,
                            side, cycle, frame);

    model.read_register(ADDRESS_CONTROL, old, error);
    do
      value = random.word();
    while (value[7:0] == old[7:0]);
    model.write_register(ADDRESS_CONTROL, value, error);
    model.read_register(ADDRESS_CONTROL, written, error);
    model.write_register(ADDRESS_CONTROL, old, error);

    frame_bytes(bytes, hop, COMMAND_WRITE, ADDRESS_CONTROL, value);
    leaving_expected = bytes;
    leaving_expected[0] = hop - 8'd1;
    if (hop == 8'd0)
      leaving_expected[1] = {STATUS_ACCEPTED, COMMAND_WRITE};
    leaving_case = what;
    frames_left = 0;
    leaving.delete();

    ring_idle(4);
    leaving_watch = 1'b1;
    fork
      ring_send(bytes, echo);
      begin
        repeat (position + 1)
          @(negedge ring_domain_clk);
        #(20ns + phase_ns * 1ns);
        assert_ring_reset();
        #(RING_RESET_LOW);
        ring_rst_n = 1'b1;
      end

      // the edge at which the bench's first synchronizer stage takes the low level
      begin
        @(negedge ring_domain_clk);
        for (int i = 0; i < 16 && sample_edge < 0; i++) begin
          @(posedge ring_domain_clk);
          if (ring_rst_n === 1'b0)
            sample_edge = i;
        end
        leaving_length = (sample_edge < 7) ? sample_edge + 1 : 8;
      end
    join
    ring_idle(2);
    leaving_watch = 1'b0;
    if (frames_left != 1)
      fail($sformatf("%s: %0d frames left the node, expected one", what, frames_left));

    // the write is performed where its request rises at or before the first stage's edge
    performed = hop == 8'd0 && REQUEST_EDGE <= sample_edge;
    open = hop == 8'd0 && REQUEST_EDGE == sample_edge + 1;
    ring_idle(4);
    expect_outcome(STATUS_NONE, what);
    if (open) begin
      ring_read_raw(ADDRESS_CONTROL, data);
      if (data !== old && data !== written)
        fail($sformatf("%s: control reads %08h, neither the old %08h nor the new %08h", what, data, old, written));
      if (data === written) begin
        void'(issue_write(ADDRESS_CONTROL, value, 1'b0));
        open_performed++;
        $display("%s: request at the edge after the first stage took the reset, write performed", what);
      end else begin
        open_dropped++;
        $display("%s: request at the edge after the first stage took the reset, write not performed", what);
      end
    end else begin
      if (performed)
        void'(issue_write(ADDRESS_CONTROL, value, 1'b0));
      check_read(ADDRESS_CONTROL);
    end
  endtask

  // sign-off's Verilator build leaves an unpacked array zero where its initializer calls a function
  task automatic run_ring_reset_assert();
    real phases [3] = '{17.5, -0.3, 0.2};
    logic [7:0] hops [2];

    hops[0] = 8'd0;
    hops[1] = 8'(random.range(1, 254));
    foreach (hops[h])
      for (int position = 0; position <= 8; position++)
        foreach (phases[p])
          assert_in_frame(hops[h], position, phases[p]);
    $display("ring reset assert: request at the edge after the first stage took the reset, %0d performed, %0d not",
             open_performed, open_dropped);
  endtask

  // both resets during a ring access
  localparam realtime BOTH_RESETS_LOW = 320ns;
  localparam real BOTH_RESETS_LOW_NS = 320.0;
  localparam real RING_SETUP_WINDOW_NS = 10.0;
  localparam int FETCH_HOP_GAP = 20;

  typedef enum int {
    WRITE_FRAME,
    WRITE_HANDSHAKE,
    READ_FRAME,
    READ_HANDSHAKE,
    FETCH_FRAME
  } access_phase_t;

  int both_cases = 0;
  int both_performed = 0;
  int both_not_performed = 0;
  int both_unobserved = 0;
  int read_data_new = 0;
  int read_data_old = 0;
  int strobe_first_candidate = 0;
  int strobe_second_candidate = 0;
  int request_at_earliest = 0;
  int request_refused_open = 0;
  int request_dropped_open = 0;
  int request_after_fetch = 0;

  // clock edges in ns
  function automatic real time_ns();
    return ($realtime - origin) / 1ns;
  endfunction

  function automatic real core_period();
    return 2.0 * core_half / 1ns;
  endfunction

  function automatic real core_edge_time(longint number);
    return (2.0 * real'(number) + 1.0) * core_half / 1ns;
  endfunction

  function automatic longint core_edge_after(real t);
    return longint'($floor((t - core_half / 1ns) / core_period() + 1.0e-9)) + 1;
  endfunction

  function automatic real ring_edge_time(longint number);
    return ring_phase / 1ns + 20.0 + RING_PERIOD_NS * real'(number);
  endfunction

  function automatic longint ring_edge_after(real t);
    return longint'($floor((t - ring_phase / 1ns - 20.0) / RING_PERIOD_NS + 1.0e-9)) + 1;
  endfunction

  task automatic wait_until(real t);
    if (t > time_ns())
      #((t - time_ns()) * 1ns);
  endtask

  function automatic real random_ns(real low, real high);
    return low + real'(random.range(0, int'((high - low) * 100.0))) / 100.0;
  endfunction

  // A reset change in the time step of an edge would race with that edge in
  // the simulator, so falls and rises keep 30 ps away from their own clock.
  function automatic bit near_edge(real t, bit core);
    real next = core ? core_edge_time(core_edge_after(t - 0.03)) : ring_edge_time(ring_edge_after(t - 0.03));
    return next - t < 0.03;
  endfunction

  function automatic real clear_of_edges(real t, bit core);
    while (near_edge(t, core) || near_edge(t + BOTH_RESETS_LOW_NS, core))
      t += 0.05;
    return t;
  endfunction

  // From the frame's end: four core cycles for the request to reach the core,
  // ten for the access, two ring cycles for the acknowledge to reach the node
  // and one for it to drop the request, four core cycles for the core to see
  // the request low and two ring cycles for the node to see the acknowledge low.
  function automatic real handshake_span_ns();
    return 18.0 * core_period() + 5.0 * RING_PERIOD_NS;
  endfunction

  // The first fall lies in the cycle (low, high]. Mode 0 drops both resets
  // together, 1 the core reset first, 2 the ring reset first, 3 core_rst_n
  // within 1 ns before a core_clk edge and 4 ring_rst_n within 1 ns before a
  // ring_clk edge.
  function automatic void plan_falls(input real low, input real high, input int mode, input bit ring_cycle,
                                     output real core_fall, output real ring_fall, output string how);
    real anchor = random_ns(low + 0.05, high - 0.05);
    real lag = random_ns(0.5, 3.0 * RING_PERIOD_NS);
    real lead = random_ns(0.15, 0.9);
    longint core_edge;

    case (mode)
      0: begin
        core_fall = anchor;
        while (near_edge(core_fall, 1'b1) || near_edge(core_fall, 1'b0) ||
               near_edge(core_fall + BOTH_RESETS_LOW_NS, 1'b1) || near_edge(core_fall + BOTH_RESETS_LOW_NS, 1'b0))
          core_fall += 0.05;
        ring_fall = core_fall;
        how = "together";
      end
      1: begin
        core_fall = clear_of_edges(anchor, 1'b1);
        ring_fall = clear_of_edges(anchor + lag, 1'b0);
        how = "core first";
      end
      2: begin
        ring_fall = clear_of_edges(anchor, 1'b0);
        core_fall = clear_of_edges(anchor + lag, 1'b1);
        how = "ring first";
      end
      3: begin
        core_edge = core_edge_after(low + 1.0);
        if (ring_cycle && core_edge_time(core_edge + 3) <= high)
          core_edge += random.range(0, 3);
        else if (ring_cycle)
          core_edge += random.range(0, 2);
        core_fall = clear_of_edges(core_edge_time(core_edge) - lead, 1'b1);
        ring_fall = clear_of_edges(random.chance(30) ? core_fall : core_fall + lag, 1'b0);
        how = $sformatf("core_rst_n %0.2f ns before a core_clk edge", core_edge_time(core_edge_after(core_fall)) -
                        core_fall);
      end
      default: begin
        if (ring_cycle) begin
          ring_fall = clear_of_edges(high - lead, 1'b0);
          core_fall = clear_of_edges(random.chance(30) ? ring_fall : ring_fall + lag, 1'b1);
        end else begin
          core_fall = clear_of_edges(anchor, 1'b1);
          ring_fall = clear_of_edges(ring_edge_time(ring_edge_after(anchor + 1.0)) - lead, 1'b0);
        end
        how = $sformatf("ring_rst_n %0.2f ns before a ring_clk edge", ring_edge_time(ring_edge_after(ring_fall)) -
                        ring_fall);
      end
    endcase
  endfunction

  function automatic string describe_falls(real core_fall, real ring_fall, string origin, string how);
    return $sformatf("core_rst_n falls at %0.2f ns and ring_rst_n at %0.2f ns %s (%s, ring minus core %0.2f ns)",
                     core_fall, ring_fall, origin, how, ring_fall - core_fall);
  endfunction

  task automatic ring_send_watched(input logic [7:0] bytes [$], output logic [7:0] echo [$], output bit frames [$]);
    echo.delete();
    frames.delete();
    for (int i = 0; i <= bytes.size(); i++) begin
      @(negedge ring_domain_clk);
      if (i > 0) begin
        echo.push_back(ring_out_data);
        frames.push_back(ring_out_frame === 1'b1);
      end
      if (i < bytes.size()) begin
        ring_in_frame <= 1'b1;
        ring_in_data <= bytes[i];
      end else begin
        ring_in_frame <= 1'b0;
        ring_in_data <= 8'(random.word());
      end
    end
  endtask

  task automatic traffic_until(real end_ns);
    int wait_cycles = random.range(0, 3);

    while (time_ns() < end_ns)
      if (wait_cycles == 0) begin
        core_step(1'b1, make_crossing(random.range(0, 3), 15), 1'b0);
        wait_cycles = random.range(1, 4) - 1;
      end else begin
        core_step(1'b0, '0, random.chance(50));
        wait_cycles--;
      end
    core_step(1'b0, '0, 1'b0);
  endtask

  // Strobes are sampled at edges c1+1, c1+2 and c1+3, c1 being the first
  // core_clk edge after the rise. The first stage takes the rise at c1 or
  // c1+1, so the strobe at c1+1 is ignored and exactly one of the other two
  // is accepted. The other is then ignored or dropped by the overrun rule.
  task automatic first_strobes(input real rise_ns, output string report);
    longint first = core_edge_after(rise_ns);
    expected_result candidates [2];
    bit seen [2];

    wait_until(core_edge_time(first + 1) - 0.75 * core_period());
    recorded_cycles.delete();
    recording = 1'b1;
    @(negedge core_clk);
    hit_strobe <= 1'b1;
    drive_hits(make_crossing(random.range(0, 3), 15));
    for (int i = 0; i < 2; i++) begin
      crossing_t crossing = make_crossing(random.range(0, 3), 15);
      @(negedge core_clk);
      drive_hits(crossing);
      candidates[i] = new();
      candidates[i].strobe_cycle = core_cycle;
      candidates[i].output_cycle = core_cycle + LATENCY;
      candidates[i].crossing = crossing;
      candidates[i].number = 2'd0;
      candidates[i].optional = 1'b1;
      evaluate(candidates[i]);
      expected.push_back(candidates[i]);
    end
    @(negedge core_clk);
    hit_strobe <= 1'b0;
    core_idle(LATENCY + 2);
    recording = 1'b0;

    foreach (seen[i]) begin
      seen[i] = 1'b0;
      foreach (recorded_cycles[n])
        if (recorded_cycles[n] == candidates[i].output_cycle)
          seen[i] = 1'b1;
    end
    if (seen[0] == seen[1])
      fail($sformatf("strobes sampled at edges c1+2 and c1+3 after the core reset: %0d accepted, expected one",
                     seen[0] + seen[1]));

    model.count_crossing();
    if (seen[0]) begin
      model.count_overrun();
      strobe_first_candidate++;
      report = "strobe accepted at c1+2";
    end else begin
      strobe_second_candidate++;
      report = "strobe accepted at c1+3";
    end
    have_accepted = 1'b1;
    accepted_cycle = seen[0] ? candidates[0].strobe_cycle : candidates[1].strobe_cycle;
    crossing_number = 2'd1;
    core_state = RUNNING;
  endtask

  // The first write after the ring reset has its command byte at edge e+2
  // for the earliest e that the open edges allow. A fetch sent first holds
  // the edges from k+3 on, and the write then follows it directly.
  task automatic first_ring_access(input real ring_rise, input real core_rise, input bit fetch_first,
                                   input logic [15:0] address, output logic [3:0] outcome,
                                   output logic [31:0] read_data, output string report);
    longint k_min = ring_edge_after(ring_rise);
    longint k_max = k_min + (ring_edge_time(k_min) - ring_rise <= RING_SETUP_WINDOW_NS);
    longint c_first = core_edge_after(core_rise);
    longint e_min = 0;
    longint e_max = 0;
    longint hop_edge;
    logic [31:0] value = random.word();
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    bit frames [$];
    bit refused;
    bit dropped;

    // e for every combination of the open edges
    for (longint c = c_first; c <= c_first + 1; c++)
      for (longint k = k_min; k <= k_max; k++) begin
        real ready = core_edge_time(c + 2);
        longint seen = ring_edge_after(ready);
        for (longint x = seen; x <= seen + (ring_edge_time(seen) - ready <= core_period()); x++) begin
          longint e = (x > k + 2) ? x : k + 2;
          if (e_min == 0 || e < e_min)
            e_min = e;
          if (e > e_max)
            e_max = e;
        end
      end

    hop_edge = e_min + 1;
    report = "";
    if (fetch_first) begin
      wait_until(ring_edge_time(k_max + 3) - 30.0);
      fetch(outcome, read_data);
      if (outcome !== STATUS_NONE)
        fail($sformatf("first fetch after both resets gives status %h, expected none", outcome));
      report = $sformatf("fetch at k+%0d none, ", k_max + 3 - k_min);
      if (hop_edge < k_max + 12) begin
        hop_edge = k_max + 12;
        request_after_fetch++;
      end
    end

    frame_bytes(bytes, 8'd0, COMMAND_WRITE, address, value);
    wait_until(ring_edge_time(hop_edge) - 30.0);
    ring_send_watched(bytes, echo, frames);
    dropped = frames[0] == 1'b0 && frames[1] == 1'b0;
    refused = frames[1] && echo[1][7:4] == STATUS_REFUSED;
    report = {report, $sformatf("write command byte at k+%0d (e+2 from k+%0d to k+%0d)", hop_edge + 1 - k_min,
                                e_min + 2 - k_min, e_max + 2 - k_min)};
    if (frames[1] && echo[1][7:4] == STATUS_ACCEPTED) begin
      if (echo[0] !== 8'd255)
        fail($sformatf("first write after both resets: hop count leaves as %0d", echo[0]));
      if (hop_edge == e_min + 1)
        request_at_earliest++;
      report = {report, " accepted"};
    end else if (refused && hop_edge + 1 < e_max + 2) begin
      request_refused_open++;
      report = {report, " refused inside the open edge, then accepted"};
      request(COMMAND_WRITE, address, value, 1'b1);
    end else if (dropped && hop_edge < k_max + 3) begin
      request_dropped_open++;
      report = {report, " dropped with its hop byte at k+3 of an open k, then accepted"};
      request(COMMAND_WRITE, address, value, 1'b1);
    end else begin
      fail($sformatf("first write after both resets, command byte at k+%0d: frame %s, status %h",
                     hop_edge + 1 - k_min, dropped ? "dropped" : "forwarded", echo[1][7:4]));
      request(COMMAND_WRITE, address, value, 1'b0);
    end
    void'(issue_write(address, value, 1'b0));

    fetch_settled(outcome, read_data);
    if (outcome !== STATUS_DONE)
      fail($sformatf("first write after both resets: fetch gives status %h, expected done", outcome));
  endtask

  task automatic both_resets_case(input int index, input access_phase_t phase, input int cycle, input int mode,
                                  input bit fetch_first);
    string phase_names [5] = '{"write frame", "write handshake", "read frame", "read handshake", "fetch frame"};
    bit write = phase == WRITE_FRAME || phase == WRITE_HANDSHAKE;
    bit ring_cycle = phase == WRITE_FRAME || phase == READ_FRAME || phase == FETCH_FRAME;
    int kind = index % 4;
    logic [15:0] target;
    logic [15:0] first_address;
    logic [15:0] taken [$];
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] previous_data;
    logic [31:0] read_data;
    logic [31:0] data;
    logic [3:0] outcome;
    logic [3:0] status = 4'h0;
    logic [7:0] bytes [$];
    logic [7:0] echo [$];
    bit frames [$];
    real hop_time;
    real frame_end;
    real low;
    real high;
    real core_fall;
    real ring_fall;
    longint j_min;
    longint j_max;
    longint request_edge;
    bit may_perform;
    bit error;
    string how;
    string strobe_report;
    string ring_report;
    string result;

    // target words
    case (kind)
      0, 1: begin
        target = fresh_address(taken, kind == 1);
        ring_write(target, random.word());
      end
      2: target = ADDRESS_CONTROL;
      default: target = ADDRESS_MASK + 16'(random.range(0, 32));
    endcase
    taken.push_back(target);
    first_address = fresh_address(taken, random.chance(50));
    model.read_register(target, old_word, error);
    do
      new_word = random.word();
    while (new_word[7:0] == old_word[7:0]);

    // traffic, then other read data
    traffic(random.range(20, 120), 1, 4, 3, 15, 1'b1);
    if (!write || !read_data_known)
      check_read(old_word === sl_model_pkg::ID_VALUE ? ADDRESS_CONTROL : ADDRESS_ID);
    previous_data = read_data_expected;
    read_data_known = write;

    // cycle of the first fall
    ring_idle(2);
    hop_time = time_ns() + 60.0;
    frame_end = hop_time + 8.0 * RING_PERIOD_NS;
    case (phase)
      WRITE_FRAME, READ_FRAME: low = hop_time + RING_PERIOD_NS * real'(cycle - 1);
      FETCH_FRAME: low = hop_time + RING_PERIOD_NS * real'(FETCH_HOP_GAP + cycle - 1);
      default: low = core_edge_time(core_edge_after(frame_end)) + core_period() * real'(cycle - 1);
    endcase
    high = low + (ring_cycle ? RING_PERIOD_NS : core_period());
    plan_falls(low, high, mode, ring_cycle, core_fall, ring_fall, how);

    // performed at most where the request rose at edge j+1
    j_min = ring_edge_after(ring_fall);
    j_max = j_min + (ring_edge_time(j_min) - ring_fall <= RING_SETUP_WINDOW_NS);
    request_edge = ring_edge_after(frame_end - 1.0);
    may_perform = request_edge <= j_max + 1;

    frame_bytes(bytes, 8'd0, write ? COMMAND_WRITE : COMMAND_READ, target, write ? new_word : random.word());
    fork
      traffic_until(core_fall + BOTH_RESETS_LOW_NS - 3.0 * core_period());
      begin
        ring_send_watched(bytes, echo, frames);
        if (frames[1])
          status = echo[1][7:4];
        if (write && core_fall > time_ns())
          void'(issue_write(target, new_word, 1'b1));
        if (phase == FETCH_FRAME) begin
          frame_bytes(bytes, 8'd0, COMMAND_FETCH, 16'(random.word()), random.word());
          wait_until(hop_time + RING_PERIOD_NS * real'(FETCH_HOP_GAP) - 30.0);
          ring_send_watched(bytes, echo, frames);
        end
      end
      begin
        wait_until(core_fall);
        core_rst_n = 1'b0;
        core_reset_asserted();
        #(BOTH_RESETS_LOW);
        core_rst_n = 1'b1;
        first_strobes(core_fall + BOTH_RESETS_LOW_NS, strobe_report);
      end
      begin
        wait_until(ring_fall);
        ring_rst_n = 1'b0;
        #(BOTH_RESETS_LOW);
        ring_rst_n = 1'b1;
        first_ring_access(ring_fall + BOTH_RESETS_LOW_NS, core_fall + BOTH_RESETS_LOW_NS, fetch_first, first_address,
                          outcome, read_data, ring_report);
      end
    join
    pending = 1'b0;

    if (status != 4'h0 && !(status inside {STATUS_ACCEPTED, STATUS_REFUSED}))
      fail($sformatf("case %0d: the %s got status %h", index, write ? "write" : "read", status));
    if (status == STATUS_REFUSED)
      may_perform = 1'b0;

    // read data register
    if (!write) begin
      if (read_data !== previous_data && read_data !== old_word)
        fail($sformatf("case %0d: read data %08h, neither the previous %08h nor the word read %08h", index,
                       read_data, previous_data, old_word));
      else if (read_data === old_word && !may_perform)
        fail($sformatf("case %0d: read data holds the word read, but the request rose after edge j+1 or was refused",
                       index));
      else if (read_data !== old_word && phase == FETCH_FRAME)
        fail($sformatf("case %0d: read data %08h after a completed read of %08h", index, read_data, old_word));
      if (read_data === old_word) begin
        read_data_new++;
        result = "read data new";
      end else begin
        read_data_old++;
        result = "read data old";
      end
      read_data_known = 1'b1;
      read_data_expected = read_data;
    end

    // core registers and counters
    check_read(ADDRESS_CONTROL);
    check_read(ADDRESS_STATUS);
    for (int word = MASK_WIRE_PIVOT / 32; word < (MASK_WIRE_PIVOT + WIRE_CHANNELS) / 32; word++)
      check_read(ADDRESS_MASK + 16'(word));
    if (kind == 3)
      check_read(target);
    check_read(first_address);

    // whole or not at all
    if (write && kind < 2) begin
      ring_read_raw(target, data);
      if (data !== old_word && data !== new_word)
        fail($sformatf("case %0d: %04h reads %08h, neither the old %08h nor the new %08h", index, target, data,
                       old_word, new_word));
      else if (data === new_word && !may_perform)
        fail($sformatf("case %0d: %04h reads the new word, but the request rose after edge j+1 or was refused",
                       index, target));
      if (kind == 1)
        for (int copy = 0; copy < 4; copy++) begin
          logic [31:0] copy_data;
          ring_read_raw(ADDRESS_CONFIRM + 16'(512 * copy) + (target & 16'h01FF), copy_data);
          if (copy_data !== data)
            fail($sformatf("case %0d: confirmation copy %0d reads %08h, copy read first %08h", index, copy,
                           copy_data, data));
        end
      model.write_register(target, data, error);
      if (data === new_word) begin
        both_performed++;
        result = "performed";
      end else begin
        both_not_performed++;
        result = "not performed";
      end
    end else if (write) begin
      both_unobserved++;
      result = "register at its reset value";
    end

    both_cases++;
    $display("case %0d: %s %s %0d at %04h, %s; %s; %s; %s", index, phase_names[phase],
             ring_cycle ? "ring cycle" : "core cycle", cycle, target,
             describe_falls(core_fall - hop_time, ring_fall - hop_time, "from the hop byte", how), result,
             strobe_report, ring_report);

    // new random configuration
    fork
      traffic(random.range(100, 200), 2, 4, 3, 15, 1'b1);
      begin
        ring_write(ADDRESS_CONTROL, {24'(random.word()), 4'(random.range(5, 10)), 4'(random.range(1, 3))});
        for (int word = MASK_WIRE_PIVOT / 32; word < (MASK_WIRE_PIVOT + WIRE_CHANNELS) / 32; word++)
          ring_write(ADDRESS_MASK + 16'(word), mask_word(word));
        if (kind == 3)
          ring_write(target, mask_word(int'(target - ADDRESS_MASK)));
      end
    join
  endtask

  // both resets at power-up, from the design's own start state
  task automatic power_up_case(input int mode);
    logic [15:0] first_address = spare_address();
    logic [31:0] read_data;
    logic [3:0] outcome;
    real low = time_ns() + random_ns(60.0, 200.0);
    real core_fall;
    real ring_fall;
    string how;
    string strobe_report;
    string ring_report;

    set_rows('{});
    plan_falls(low, low + RING_PERIOD_NS, mode, 1'b1, core_fall, ring_fall, how);
    fork
      begin
        wait_until(core_fall);
        core_rst_n = 1'b0;
        core_reset_asserted();
        #(5.0 * core_period() * 1ns);
        judging = 1'b1;
        #(BOTH_RESETS_LOW - 5.0 * core_period() * 1ns);
        core_rst_n = 1'b1;
        first_strobes(core_fall + BOTH_RESETS_LOW_NS, strobe_report);
      end
      begin
        wait_until(ring_fall);
        ring_rst_n = 1'b0;
        #(BOTH_RESETS_LOW);
        ring_rst_n = 1'b1;
        first_ring_access(ring_fall + BOTH_RESETS_LOW_NS, core_fall + BOTH_RESETS_LOW_NS, 1'b1, first_address,
                          outcome, read_data, ring_report);
      end
    join
    read_data_known = 1'b1;
    read_data_expected = read_data;

    check_read(ADDRESS_ID);
    check_read(ADDRESS_CONTROL);
    check_read(ADDRESS_STATUS);
    for (int word = 0; word < MASK_WORDS; word++)
      check_read(ADDRESS_MASK + 16'(word));
    check_read(first_address);
    both_cases++;
    $display("case 0: power-up, %s; %s; %s", describe_falls(core_fall, ring_fall, "from time 0", how),
             strobe_report, ring_report);
  endtask

  task automatic run_both_resets_transfer();
    int span = int'($ceil(handshake_span_ns() / core_period()));
    int mode_start = random.range(0, 4);
    int order_start = random.range(0, 1);
    int index = 1;
    int cycles [5];

    $display("handshake span %0d core cycles from the frame's end (%0.1f ns)", span, handshake_span_ns());
    power_up_case(mode_start);

    seed_rows();
    configure(random.range(1, 3), random.range(5, 10), 1'b1, 4);
    load_maps();

    cycles = '{9, span, 9, span, 9};
    for (int phase = WRITE_FRAME; phase <= FETCH_FRAME; phase++)
      for (int cycle = 0; cycle < cycles[phase]; cycle++) begin
        both_resets_case(index, access_phase_t'(phase), cycle, (index + mode_start) % 5,
                         (index + order_start) % 2 == 1);
        index++;
      end

    drain();
    check_counters("both resets");
    $display("both resets: %0d cases, %0d memory writes performed, %0d not, %0d register writes", both_cases,
             both_performed, both_not_performed, both_unobserved);
    $display("both resets: %0d reads left the word read in the read data register, %0d the word before",
             read_data_new, read_data_old);
    $display("both resets: first strobe accepted at c1+2 in %0d cases and at c1+3 in %0d", strobe_first_candidate,
             strobe_second_candidate);
    $display("both resets: first write accepted at the earliest edge in %0d cases, refused in an open edge in %0d",
             request_at_earliest, request_refused_open);
    $display("both resets: first write dropped in an open edge in %0d cases, sent behind the fetch in %0d",
             request_dropped_open, request_after_fetch);
  endtask

  // coincidence sweep
  function automatic void place_wire_hit(inout crossing_t crossing, input int layer, input int channel);
    if (channel < 0 || channel >= WIRE_CHANNELS)
      return;
    case (layer)
      0: crossing.wire_l0[channel] = 1'b1;
      1: crossing.wire_l1[channel] = 1'b1;
      default: crossing.wire_l2[channel] = 1'b1;
    endcase
  endfunction

  // Layers is a set of triplet layers (bit n for layer n). The first of them
  // sits at the lead offset, which is the dR wherever the set gives a
  // coincidence. A second hit in the lead layer, no nearer than the first,
  // tests the nearest-hit order, ties included.
  function automatic void add_coincidence(inout crossing_t crossing, input int pivot, input int layers,
                                          input int lead);
    bit lead_placed = 1'b0;

    crossing.wire_pivot[pivot] = 1'b1;
    for (int layer = 0; layer < 3; layer++) begin
      if (!layers[layer])
        continue;
      if (!lead_placed) begin
        place_wire_hit(crossing, layer, pivot + lead);
        if (random.chance(25)) begin
          int distance = random.range((lead < 0 ? -lead : lead), WIRE_WINDOW + 1);
          place_wire_hit(crossing, layer, pivot + (random.chance(50) ? distance : -distance));
        end
        lead_placed = 1'b1;
      end else
        place_wire_hit(crossing, layer, pivot + random.range(-WIRE_WINDOW, WIRE_WINDOW));
    end
  endfunction

  function automatic int two_of_three();
    int sets [5] = '{3, 5, 6, 6, 7};
    return sets[random.range(0, 4)];
  endfunction

  function automatic void add_strip_coincidence(inout crossing_t crossing, input int column);
    int pivot = STRIPS_PER_COLUMN * column + random.range(0, STRIPS_PER_COLUMN - 1);
    int layers = random.range(1, 3);

    crossing.strip_pivot[pivot] = 1'b1;
    for (int layer = 0; layer < 2; layer++) begin
      int channel = pivot + random.range(-STRIP_WINDOW, STRIP_WINDOW);
      if (!layers[layer] || channel < 0 || channel >= STRIP_CHANNELS)
        continue;
      if (layer == 0)
        crossing.strip_l0[channel] = 1'b1;
      else
        crossing.strip_l1[channel] = 1'b1;
    end
  endfunction

  function automatic void add_strips(inout crossing_t crossing);
    int column = random.range(0, PHI_COLUMNS - 1);

    add_strip_coincidence(crossing, column);
    if (random.chance(20))
      add_strip_coincidence(crossing, random.range(0, PHI_COLUMNS - 1));
    crossing.inner_map = 24'(random.word() & random.word());
    crossing.inner_tile = 8'(random.word() & random.word());
  endfunction

  task automatic present_spaced(crossing_t crossing);
    core_step(1'b1, crossing, 1'b0);
    core_idle(random.range(1, 2));
  endtask

  // One coincidence in each half, so that both are outputs. Pivot k modulo 95
  // of half 0 goes with pivot 95 + k of half 1. Even passes take dR from l0
  // and odd passes from l1 with l0 absent, and each pair of passes moves the
  // lead offset by one, so every pivot gives every dR from both layers. The
  // last passes hold a single triplet layer, or no pivot hit, and give no
  // coincidence there.
  task automatic coincidence_sweep();
    localparam int OFFSETS = 2 * WIRE_WINDOW + 1;
    localparam int PASSES = 2 * OFFSETS + 3;
    localparam int SPLIT = 5 * HALF_ROWS;

    for (int pass = 0; pass < PASSES; pass++)
      for (int k = 0; k < WIRE_CHANNELS - SPLIT; k++) begin
        crossing_t crossing = '0;

        for (int half = 0; half < 2; half++) begin
          int pivot = half ? SPLIT + k : k % SPLIT;
          int lead = (pass / 2 + k + 5 * half) % OFFSETS - WIRE_WINDOW;
          int layers;

          if (pass >= 2 * OFFSETS)
            layers = 1 << random.range(0, 2);
          else if (pass % 2 == 0)
            layers = 1 | (random.chance(50) ? 2 : 4) | (random.chance(30) ? 6 : 0);
          else
            layers = 6;
          add_coincidence(crossing, pivot, layers, lead);

          // an l0 hit just outside the window
          if (pass % 2 == 1 && random.chance(20))
            place_wire_hit(crossing, 0, pivot + (random.chance(50) ? 8 : -8));
          if (pass == PASSES - 1)
            crossing.wire_pivot[pivot] = 1'b0;
        end
        add_strips(crossing);
        present_spaced(crossing);
      end
  endtask

  // Rows with two coincidences and regions with three or more qualified RoIs,
  // where the smallest |dR| decides what is kept, with negative dR as often as
  // positive.
  task automatic ranking_crossings(int count);
    repeat (count) begin
      crossing_t crossing = '0;

      for (int half = 0; half < 2; half++) begin
        int rows = random.range(1, 4);
        repeat (rows) begin
          int row = HALF_ROWS * half + random.range(0, (half ? R_ROWS - HALF_ROWS : HALF_ROWS) - 1);
          int first = row_first_channel(row);
          int coincidences = random.chance(50) ? 2 : 1;
          repeat (coincidences)
            add_coincidence(crossing, first + random.range(0, row_channels(row) - 1), two_of_three(),
                            random.range(-WIRE_WINDOW, WIRE_WINDOW));
        end
      end
      for (int n = 0; n < WIRE_CHANNELS; n++)
        if (random.per_mille(4))
          place_wire_hit(crossing, random.range(0, 2), n);
      add_strips(crossing);
      present_spaced(crossing);
    end
  endtask

  task automatic run_coincidences();
    int rows [$];

    for (int row = 0; row < R_ROWS; row++)
      rows.push_back(row);
    set_rows(rows);
    active_mask_chance = 0;
    configure(1, random.range(5, 10), 1'b0, 0);
    load_maps(0);

    coincidence_sweep();
    drain();
    ring_write(ADDRESS_CONTROL, {24'd0, 4'(random.range(5, 10)), 4'(random.range(1, 4))});
    ranking_crossings(1500);
    drain();
    check_counters("coincidences");
  endtask

  // test mode with scan_en low: the ring domain runs on core_clk and the resets bypass their synchronizers
  task automatic run_test_mode();
    logic [15:0] address;

    seed_rows();
    expect_outcome(STATUS_NONE, "first fetch in test mode");
    check_read(ADDRESS_ID, 1'b1);
    configure(random.range(1, 3), random.range(5, 10), 1'b1, 4);
    load_maps();
    fork
      traffic(1500, 2, 4, 3, 15, 1'b1);
      repeat (12)
        rewrite_something();
    join
    drain();
    address = spare_address();
    ring_write(address, random.word());
    check_read(address);
    check_counters("test mode");
  endtask

  // tests
  typedef enum int {
    NO_TEST,
    WORKLOAD,
    RING,
    MAP_WRITES,
    OVERRUN,
    RESETS,
    RESET_TRANSFER,
    REVIEW,
    COINCIDENCES,
    TEST_MODE,
    READBACK_RESET,
    DROPPED_STROBE,
    MASK_RACE,
    RING_RESET_RELEASE,
    RING_RESET_ASSERT,
    BOTH_RESETS_TRANSFER
  } test_t;

  function automatic test_t test_of(string name);
    case (name)
      "workload": return WORKLOAD;
      "ring": return RING;
      "map_writes": return MAP_WRITES;
      "overrun": return OVERRUN;
      "resets": return RESETS;
      "reset_transfer": return RESET_TRANSFER;
      "review": return REVIEW;
      "coincidences": return COINCIDENCES;
      "test_mode": return TEST_MODE;
      "readback_reset": return READBACK_RESET;
      "dropped_strobe": return DROPPED_STROBE;
      "mask_race": return MASK_RACE;
      "ring_reset_release": return RING_RESET_RELEASE;
      "ring_reset_assert": return RING_RESET_ASSERT;
      "both_resets_transfer": return BOTH_RESETS_TRANSFER;
      default: return NO_TEST;
    endcase
  endfunction

  // Each test runs in a process of its own, which the sign-off build turns
  // into a C++ function of its own. With every test inlined into the one
  // process of the run, that function came to 17.6 MB, and the C++ compiler
  // had not finished it after 35 minutes at its default optimization.
  test_t running = NO_TEST;

  `define TEST_PROCESS(TEST, TASK) \
    initial forever begin \
      wait (running == TEST); \
      TASK(); \
      running = NO_TEST; \
    end

  `TEST_PROCESS(WORKLOAD, run_workload)
  `TEST_PROCESS(RING, run_ring)
  `TEST_PROCESS(MAP_WRITES, run_map_writes)
  `TEST_PROCESS(OVERRUN, run_overrun)
  `TEST_PROCESS(RESETS, run_resets)
  `TEST_PROCESS(RESET_TRANSFER, run_reset_transfer)
  `TEST_PROCESS(REVIEW, run_review)
  `TEST_PROCESS(COINCIDENCES, run_coincidences)
  `TEST_PROCESS(TEST_MODE, run_test_mode)
  `TEST_PROCESS(READBACK_RESET, run_readback_reset)
  `TEST_PROCESS(DROPPED_STROBE, run_dropped_strobe)
  `TEST_PROCESS(MASK_RACE, run_mask_race)
  `TEST_PROCESS(RING_RESET_RELEASE, run_ring_reset_release)
  `TEST_PROCESS(RING_RESET_ASSERT, run_ring_reset_assert)
  `TEST_PROCESS(BOTH_RESETS_TRANSFER, run_both_resets_transfer)

  `undef TEST_PROCESS

  // +test=NAME:SEED,NAME:SEED runs the tests in turn, each with its own seed;
  // a name without a seed takes +seed
  function automatic void parse_parts(string list, int default_seed);
    string item;
    int colon;
    int first = 0;

    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        item = list.substr(first, i - 1);
        colon = -1;
        for (int n = 0; n < item.len(); n++)
          if (item[n] == ":")
            colon = n;
        if (colon < 0) begin
          part_names.push_back(item);
          part_seeds.push_back(default_seed);
        end else begin
          part_names.push_back(item.substr(0, colon - 1));
          part_seeds.push_back(item.substr(colon + 1, item.len() - 1).atoi());
        end
        first = i + 1;
      end
  endfunction

  // A later part starts as from power-up, over the state that the part
  // before left. The ring clock stops low, and at a falling edge of core_clk,
  // which stands for time zero, both resets fall, the bench forgets the part
  // before, and the ring clock starts again with the new part's phase.
  task automatic restart();
    ring_clock_generation++;
    repeat (6)
      @(negedge core_clk);

    origin = $realtime;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hit_strobe = 1'b0;
    drive_hits('0);
    ring_in_frame = 1'b0;
    ring_in_data = '0;

    cycles_before += core_cycle;
    core_cycle = 0;
    ring_cycle = 0;
    core_state = IN_RESET;
    settle_cycle = 0;
    judging = 1'b0;
    have_accepted = 1'b0;
    accepted_cycle = 0;
    crossing_number = '0;
    last_output_cycle = 0;
    last_first = '0;
    last_second = '0;
    recording = 1'b0;
    recorded_cycles.delete();
    accepted_total = 0;
    dropped_total = 0;

    read_data_expected = '0;
    read_data_known = 1'b0;
    ring_gap = 2;
    pending = 1'b0;
    set_rows('{});
    idle_pivots_masked = 1'b0;
    active_mask_chance = 30;

    ring_judged = 1'b1;
    ring_reset_taken = 1'b0;
    ring_reset_low_edges = 0;
    ring_outputs_defined = 1'b0;
    read_data_loaded = 1'b0;
    leaving_watch = 1'b0;
    leaving.delete();
    open_performed = 0;
    open_dropped = 0;
  endtask

  task automatic run_part(int index);
    test_t test;

    test_name = part_names[index];
    seed = part_seeds[index];
    test = test_of(test_name);
    if (index > 0)
      restart();

    random = new(longint'(seed));
    model = new();
    core_half = period_ns * 1ns / 2.0;
    if (test == TEST_MODE) begin
      test_mode = 1'b1;
      core_half = 20ns;
    end
    ring_phase = choose_ring_phase();
    $display("test %s seed %0d, core_clk %0.3f ns, ring_clk phase %0.2f ns, %0d pivot passes", test_name, seed,
             period_ns, ring_phase / 1ns, PIVOT_PASSES);
    if (index == 0 && PIVOT_PASSES != 1 && !INSIDE)
      fail($sformatf("PIVOT_PASSES = %0d needs BENCH_INSIDE, without which the design keeps its own pass count",
                     PIVOT_PASSES));

    // test mode has clocks of its own, and both resets start from the design's own state
    if (test == NO_TEST) begin
      fail($sformatf("unknown test %s", test_name));
      return;
    end
    if (test == TEST_MODE && part_names.size() > 1) begin
      fail("test_mode runs alone");
      return;
    end
    if (test == BOTH_RESETS_TRANSFER && index > 0) begin
      fail("both_resets_transfer runs only as the first part of a run");
      return;
    end

    // both resets start released, over the design's own start state
    if (test == BOTH_RESETS_TRANSFER) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      ring_reset_first = 1'b1;
      ring_reset_second = 1'b1;
      ring_judged = 1'b0;
    end

    if (index == 0)
      start_core_clock();
    start_ring_clock();
    if (test != BOTH_RESETS_TRANSFER)
      start_up();

    running = test;
    wait (running == NO_TEST);

    drain();
    if (expected.size() != 0)
      fail("crossings left without a result");
    $display("end of test %s seed %0d at core cycle %0d", test_name, seed, core_cycle);
  endtask

  initial begin
    string list;
    int default_seed;
    realtime allowance = 0ns;

    if (!$value$plusargs("test=%s", list))
      list = "workload";
    if (!$value$plusargs("seed=%d", default_seed))
      default_seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.98;
    parse_parts(list, default_seed);

    // watchdog
    foreach (part_names[i])
      allowance += (part_names[i] == "both_resets_transfer") ? 20ms : 3ms;
    fork
      begin
        #(allowance);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime / 1ns);
        $finish;
      end
    join_none

    foreach (part_names[i])
      run_part(i);

    $display("FIGURE cycles %0d", cycles_before + core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
