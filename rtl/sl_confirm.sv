module sl_confirm
  import sl_pkg::*;
#(
  parameter int PIVOT_PASSES = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [PIVOT_PASSES+7:0] pipe_valid,
  input  logic [23:0]             inner_map_1,
  input  logic [7:0]              inner_tile_1,
  input  logic [1:0]              best_crossing,
  input  logic [7:0]              best_valid,
  input  logic [7:0][4:0]         best_slot,
  input  logic [7:0][3:0]         best_pt,
  input  logic [7:0][3:0]         best_dr,
  input  logic [7:0][2:0]         best_dphi,
  input  logic [7:0][8:0]         confirm_address,

  input  logic                    ring_request,
  input  logic                    ring_write,
  input  logic [1:0]              ring_copy,
  input  logic [8:0]              ring_address,
  input  logic [31:0]             ring_write_data,
  output logic                    ring_done,
  output logic [31:0]             ring_read_data,

  output logic [2:0]              confirm_valid,
  output logic [7:0][23:0]        region_word
);

  localparam int INPUT_VALID = PIVOT_PASSES + 7;
  localparam int DELAY_STAGES = PIVOT_PASSES + 9;
  localparam int COPIES = REGIONS / 2;

  // ring access control
  logic                     ring_busy;
  logic                     ring_start;
  logic [COPIES-1:0]        ring_copy_select;
  logic                     ring_write_select;
  logic                     ring_capture;
  logic                     ring_load;

  // confirmation maps
  logic [COPIES-1:0]        copy_enable;
  logic [COPIES-1:0]        word_capture;
  logic [REGIONS-1:0][31:0] confirm_word;

  // a ring access takes an edge with no confirmation read, decided one cycle ahead
  assign ring_start = ring_request && !ring_busy && !pipe_valid[INPUT_VALID-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_copy_select <= '0;
      ring_write_select <= 1'b0;
      ring_capture <= 1'b0;
      ring_load <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      ring_busy <= ring_start || (ring_busy && ring_request);
      if (ring_start && ring_write) begin
        ring_copy_select <= '1;
      end else if (ring_start) begin
        ring_copy_select <= COPIES'(1) << ring_copy;
      end else begin
        ring_copy_select <= '0;
      end
      ring_write_select <= ring_start && ring_write;
      ring_capture <= |ring_copy_select && !ring_write_select;
      ring_load <= ring_capture;
      ring_done <= ring_load || ring_write_select;
    end
  end

  // pipeline valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      confirm_valid <= '0;
      word_capture <= '0;
    end else begin
      confirm_valid <= {confirm_valid[1:0], pipe_valid[INPUT_VALID]};
      word_capture <= copy_enable & ~(ring_copy_select & {COPIES{ring_write_select}});
    end
  end

  // confirmation map copies, port 0 even region, port 1 odd region
  for (genvar k = 0; k < COPIES; k++) begin : u_confirm_map
    logic        copy_clk;
    logic        capture_clk;
    logic        read_write_enable;
    logic [8:0]  read_write_address;
    logic [31:0] read_write_data;
    logic [31:0] read_data;
    logic [31:0] word_even;
    logic [31:0] word_odd;

    assign copy_enable[k] = best_valid[2*k] || best_valid[2*k+1] || ring_copy_select[k];

    sl_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (copy_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    // best_valid is low at every ring access edge, so port 1 needs no ring term
    assign read_write_enable = ring_copy_select[k] ? 1'b1 : best_valid[2*k];
    assign read_write_address = ring_copy_select[k] ? ring_address : confirm_address[2*k];

    sl_sram_512x32 u_sram (
      .clk                (copy_clk),
      .read_write_enable  (read_write_enable),
      .write              (ring_write_select),
      .read_write_address (read_write_address),
      .write_data         (ring_write_data),
      .read_write_data    (read_write_data),
      .read_enable        (best_valid[2*k+1]),
      .read_address       (confirm_address[2*k+1]),
      .read_data          (read_data)
    );

    sl_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (word_capture[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word_even <= read_write_data;
      word_odd <= read_data;
    end

    assign confirm_word[2*k] = word_even;
    assign confirm_word[2*k+1] = word_odd;
  end

  // ring read data
  logic ring_data_clk;

  sl_clock_gate u_ring_data_gate (
    .clk         (clk),
    .enable      (ring_load),
    .test_enable (scan_en),
    .gated_clk   (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk) begin
    ring_read_data <= confirm_word[{ring_copy, 1'b0}];
  end

  // inner map and tile delay line
  logic [DELAY_STAGES-1:0] delay_enable;

  assign delay_enable = {confirm_valid[0], pipe_valid};

  for (genvar s = 0; s < DELAY_STAGES; s++) begin : g_inner_delay
    logic        delay_clk;
    logic [23:0] inner_map;
    logic [7:0]  inner_tile;

    sl_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (delay_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge delay_clk) begin
        inner_map <= inner_map_1;
        inner_tile <= inner_tile_1;
      end
    end else begin : g_next
      always_ff @(posedge delay_clk) begin
        inner_map <= g_inner_delay[s-1].inner_map;
        inner_tile <= g_inner_delay[s-1].inner_tile;
      end
    end
  end

  // region bests through the memory stages
  logic                    best_10_clk;
  logic                    best_11_clk;
  logic [1:0]              crossing_10;
  logic [1:0]              crossing_11;
  logic [REGIONS-1:0]      best_valid_10;
  logic [REGIONS-1:0]      best_valid_11;
  logic [REGIONS-1:0][4:0] slot_10;
  logic [REGIONS-1:0][4:0] slot_11;
  logic [REGIONS-1:0][3:0] pt_10;
  logic [REGIONS-1:0][3:0] pt_11;
  logic [REGIONS-1:0][3:0] dr_10;
  logic [REGIONS-1:0][3:0] dr_11;
  logic [REGIONS-1:0][2:0] dphi_10;
  logic [REGIONS-1:0][2:0] dphi_11;

  sl_clock_gate u_best_10_gate (
    .clk         (clk),
    .enable      (pipe_valid[INPUT_VALID]),
    .test_enable (scan_en),
    .gated_clk   (best_10_clk)
  );

  always_ff @(posedge best_10_clk) begin
    crossing_10 <= best_crossing;
    best_valid_10 <= best_valid;
    slot_10 <= best_slot;
    pt_10 <= best_pt;
    dr_10 <= best_dr;
    dphi_10 <= best_dphi;
  end

  sl_clock_gate u_best_11_gate (
    .clk         (clk),
    .enable      (confirm_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (best_11_clk)
  );

  always_ff @(posedge best_11_clk) begin
    crossing_11 <= crossing_10;
    best_valid_11 <= best_valid_10;
    slot_11 <= slot_10;
    pt_11 <= pt_10;
    dr_11 <= dr_10;
    dphi_11 <= dphi_10;
  end

  // inner window and tile mask match
  logic [23:0]              inner_map_delayed;
  logic [7:0]               inner_tile_delayed;
  logic [REGIONS-1:0][23:0] region_next;

  assign inner_map_delayed = g_inner_delay[DELAY_STAGES-1].inner_map;
  assign inner_tile_delayed = g_inner_delay[DELAY_STAGES-1].inner_tile;

  for (genvar k = 0; k < REGIONS; k++) begin : g_region
    logic       inner_confirmed;
    logic       tile_confirmed;
    logic [5:0] row;
    logic [7:0] roi;

    assign inner_confirmed = |(confirm_word[k][23:0] & inner_map_delayed);
    assign tile_confirmed = |(confirm_word[k][31:24] & inner_tile_delayed);
    assign row = 6'(slot_11[k]) + 6'(region_first_row(k));
    assign roi = {row, 2'(region_column(k))};

    assign region_next[k] = best_valid_11[k]
                          ? {1'b1, roi, pt_11[k], inner_confirmed, tile_confirmed, dr_11[k], dphi_11[k], crossing_11}
                          : '0;
  end

  logic region_clk;

  sl_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (confirm_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  always_ff @(posedge region_clk) begin
    region_word <= region_next;
  end

endmodule
