module sl_config
  import sl_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [7:0]           revision_minor,

  input  logic                 valid_1,
  input  logic                 overrun,

  input  logic                 ring_request,
  input  logic                 ring_write,
  input  logic [15:0]          ring_address,
  input  logic [31:0]          ring_write_data,
  output logic                 core_ack,
  output logic                 core_error,
  output logic [31:0]          core_read_data,
  output logic                 core_ready,
  output logic                 handshake_busy,

  output logic [MASK_BITS-1:0] channel_mask,
  output logic [3:0]           output_threshold,
  output logic [3:0]           band_threshold,

  output logic                 window_ring_request,
  output logic                 window_ring_write,
  output logic [2:0]           window_ring_map,
  output logic [8:0]           window_ring_address,
  output logic [31:0]          window_ring_write_data,
  input  logic                 window_ring_done,
  input  logic [31:0]          window_ring_read_data,

  output logic                 confirm_ring_request,
  output logic                 confirm_ring_write,
  output logic [1:0]           confirm_ring_copy,
  output logic [8:0]           confirm_ring_address,
  output logic [31:0]          confirm_ring_write_data,
  input  logic                 confirm_ring_done,
  input  logic [31:0]          confirm_ring_read_data
);

  logic        request_sync;
  logic        sync_flushed;
  logic        seen_low;
  logic        active;
  logic        withdrawn;
  logic        accept;
  logic        complete;

  logic        command_clk;
  logic        command_write;
  logic [11:0] command_address;
  logic [31:0] command_data;
  logic        select_id;
  logic        select_control;
  logic        select_status;
  logic        select_mask;
  logic        select_window;
  logic        select_confirm;

  logic        register_access;
  logic        register_write;
  logic        access_error;
  logic [31:0] mask_word;
  logic [MASK_WORDS-1:0] mask_select;
  logic [31:0] read_value;
  logic        result_clk;

  logic        reset_pass;
  logic        control_write;
  logic        control_clk;
  logic        status_write;
  logic [15:0] overrun_count;
  logic [15:0] crossing_count;

  logic [MASK_WORDS-1:0][31:0] mask_words;

  // request synchronizer and handshake state
  sl_sync u_request_sync (
    .clk   (clk_free),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_sync)
  );

  assign accept = request_sync & seen_low & ~core_ack & ~active;
  assign handshake_busy = request_sync | core_ack | active;

  // the synchronizer reads low for two edges after reset whatever the
  // request is, so seen_low waits for sync_flushed before trusting it
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      sync_flushed <= 1'b0;
      seen_low <= 1'b0;
      active <= 1'b0;
      withdrawn <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      sync_flushed <= core_ready;

      if (sync_flushed & ~request_sync) begin
        seen_low <= 1'b1;
      end

      if (accept) begin
        active <= 1'b1;
      end else if (complete) begin
        active <= 1'b0;
      end

      if (accept) begin
        withdrawn <= 1'b0;
      end else if (active & ~request_sync) begin
        withdrawn <= 1'b1;
      end

      if (!request_sync) begin
        core_ack <= 1'b0;
      end else if (complete & ~withdrawn) begin
        core_ack <= 1'b1;
      end
    end
  end

  // command copy
  // the ring registers are stable while the request is high, so the
  // address is decoded on its way into the copy
  sl_clock_gate u_command_gate (
    .clk         (clk_free),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= ring_write;
    command_address <= ring_address[11:0];
    command_data <= ring_write_data;
    select_id <= ring_address == ADDRESS_ID;
    select_control <= ring_address == ADDRESS_CONTROL;
    select_status <= ring_address == ADDRESS_STATUS;
    select_mask <= (ring_address[15:6] == ADDRESS_MASK[15:6]) & (ring_address[5:0] < 6'(MASK_WORDS));
    select_window <= ring_address[15:12] == ADDRESS_WINDOW[15:12];
    select_confirm <= ring_address[15:11] == ADDRESS_CONFIRM[15:11];
    for (int w = 0; w < MASK_WORDS; w++) begin
      mask_select[w] <= ring_address[5:0] == 6'(w);
    end
  end

  // memory requests
  assign window_ring_write = command_write;
  assign window_ring_map = command_address[11:9];
  assign window_ring_address = command_address[8:0];
  assign window_ring_write_data = command_data;

  assign confirm_ring_write = command_write;
  assign confirm_ring_copy = command_address[10:9];
  assign confirm_ring_address = command_address[8:0];
  assign confirm_ring_write_data = command_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ring_request <= 1'b0;
      confirm_ring_request <= 1'b0;
    end else begin
      window_ring_request <= active & select_window & ~(window_ring_request & window_ring_done);
      confirm_ring_request <= active & select_confirm & ~(confirm_ring_request & confirm_ring_done);
    end
  end

  // completion
  // active is only high in cycles whose closing edge passes the root gate,
  // so complete is seen by both clocks exactly once
  assign register_access = active & ~select_window & ~select_confirm;
  assign register_write = register_access & command_write;
  assign access_error = ~(select_id | select_control | select_status | select_mask | select_window | select_confirm) | (select_id & command_write);
  assign complete = register_access | (window_ring_request & window_ring_done) | (confirm_ring_request & confirm_ring_done);

  // the mask words lie along the whole band, so the readback mux takes a select
  // decoded on the way into the command copy rather than the address
  always_comb begin
    mask_word = '0;
    for (int w = 0; w < MASK_WORDS; w++) begin
      mask_word |= mask_words[w] & {32{mask_select[w]}};
    end
  end

  assign read_value = ({32{select_id}} & {BLOCK_CODE, REVISION_MAJOR, revision_minor})
                    | ({32{select_control}} & {24'd0, band_threshold, output_threshold})
                    | ({32{select_status}} & {crossing_count, overrun_count})
                    | ({32{select_mask}} & mask_word)
                    | ({32{select_window}} & window_ring_read_data)
                    | ({32{select_confirm}} & confirm_ring_read_data);

  sl_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_read_data <= read_value;
    core_error <= access_error;
  end

  // the gates of registers with a reset value also pass the clock in reset,
  // because two-state simulation sees no reset edge at time zero
  assign reset_pass = ~rst_n;

  // control register
  assign control_write = register_write & select_control;

  sl_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | reset_pass),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_threshold <= OUTPUT_THRESHOLD_RESET;
      band_threshold <= BAND_THRESHOLD_RESET;
    end else begin
      output_threshold <= command_data[3:0];
      band_threshold <= command_data[7:4];
    end
  end

  // channel masks
  for (genvar w = 0; w < MASK_WORDS; w++) begin : g_mask
    logic        word_write;
    logic        word_clk;
    logic [31:0] word;

    assign word_write = register_write & select_mask & (command_address[5:0] == 6'(w));

    sl_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write | reset_pass),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= command_data;
      end
    end

    assign mask_words[w] = word;
  end

  assign channel_mask = mask_words;

  // status counters
  // a write clears both counters and drops an event of the same cycle
  assign status_write = register_write & select_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'd0;
      crossing_count <= 16'd0;
    end else if (status_write) begin
      overrun_count <= 16'd0;
      crossing_count <= 16'd0;
    end else begin
      if (overrun & ~&overrun_count) begin
        overrun_count <= overrun_count + 16'd1;
      end

      if (valid_1) begin
        crossing_count <= crossing_count + 16'd1;
      end
    end
  end

endmodule
