module sl_window_lookup
  import sl_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]      roi_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]      roi_crossing,
  input  logic [7:0]      cand_a_valid,
  input  logic [7:0]      cand_b_valid,
  input  logic [7:0][4:0] cand_a_slot,
  input  logic [7:0][4:0] cand_b_slot,
  input  logic [7:0][3:0] cand_a_dr,
  input  logic [7:0][3:0] cand_b_dr,
  input  logic [7:0][2:0] region_dphi,
  input  logic [7:0][8:0] window_address_a,
  input  logic [7:0][8:0] window_address_b,
  input  logic [3:0]      output_threshold,
  input  logic [3:0]      band_threshold,

  input  logic            ring_request,
  input  logic            ring_write,
  input  logic [2:0]      ring_map,
  input  logic [8:0]      ring_address,
  input  logic [31:0]     ring_write_data,
  output logic            ring_done,
  output logic [31:0]     ring_read_data,

  output logic [2:0]      window_valid,
  output logic [1:0]      best_crossing,
  output logic [7:0]      best_valid,
  output logic [7:0][4:0] best_slot,
  output logic [7:0][3:0] best_pt,
  output logic [7:0][3:0] best_dr,
  output logic [7:0][2:0] best_dphi,
  output logic [7:0][8:0] confirm_address
);

  // ring access control
  logic                     ring_busy;
  logic                     ring_start;
  logic [REGIONS-1:0]       ring_map_select;
  logic [REGIONS-1:0]       ring_read_select;
  logic                     ring_write_select;
  logic                     ring_capture;
  logic                     ring_load;

  // window maps
  logic [REGIONS-1:0]       map_enable;
  logic [REGIONS-1:0]       word_capture;
  logic [REGIONS-1:0][31:0] window_word_a;
  logic [REGIONS-1:0][31:0] window_word_b;

  // a ring access takes an edge with no crossing in stage 6, decided one cycle ahead
  assign ring_start = ring_request && !ring_busy && !roi_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_busy <= 1'b0;
      ring_map_select <= '0;
      ring_read_select <= '0;
      ring_write_select <= 1'b0;
      ring_capture <= 1'b0;
      ring_load <= 1'b0;
      ring_done <= 1'b0;
    end else begin
      ring_busy <= ring_start || (ring_busy && ring_request);
      ring_map_select <= ring_start ? REGIONS'(1) << ring_map : '0;
      if (ring_start) begin
        ring_read_select <= REGIONS'(1) << ring_map;
      end
      ring_write_select <= ring_start && ring_write;
      ring_capture <= |ring_map_select && !ring_write_select;
      ring_load <= ring_capture;
      ring_done <= ring_load || ring_write_select;
    end
  end

  // pipeline valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      word_capture <= '0;
    end else begin
      window_valid <= {window_valid[1:0], roi_valid[2]};
      word_capture <= map_enable & ~(ring_map_select & {REGIONS{ring_write_select}});
    end
  end

  // window maps and capture at the pins
  for (genvar k = 0; k < REGIONS; k++) begin : u_window_map
    logic        map_clk;
    logic        capture_clk;
    logic        read_write_enable;
    logic [8:0]  read_write_address;
    logic [31:0] read_write_data;
    logic [31:0] read_data;
    logic [31:0] word_a;
    logic [31:0] word_b;

    assign map_enable[k] = (roi_valid[2] && (cand_a_valid[k] || cand_b_valid[k])) || ring_map_select[k];

    sl_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    assign read_write_enable = ring_map_select[k] ? 1'b1 : roi_valid[2];
    assign read_write_address = ring_map_select[k] ? ring_address : window_address_a[k];

    sl_sram_512x32 u_sram (
      .clk                (map_clk),
      .read_write_enable  (read_write_enable),
      .write              (ring_write_select),
      .read_write_address (read_write_address),
      .write_data         (ring_write_data),
      .read_write_data    (read_write_data),
      .read_enable        (roi_valid[2]),
      .read_address       (window_address_b[k]),
      .read_data          (read_data)
    );

    sl_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (word_capture[k]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word_a <= read_write_data;
      word_b <= read_data;
    end

    assign window_word_a[k] = word_a;
    assign window_word_b[k] = word_b;
  end

  // ring read data
  logic ring_data_clk;

  sl_clock_gate u_ring_data_gate (
    .clk         (clk),
    .enable      (ring_load),
    .test_enable (scan_en),
    .gated_clk   (ring_data_clk)
  );

  // the maps span the die, so the readback mux takes the held map select of
  // the access rather than the address
  logic [31:0] ring_read_word;

  always_comb begin
    ring_read_word = '0;
    for (int k = 0; k < REGIONS; k++) begin
      ring_read_word |= window_word_a[k] & {32{ring_read_select[k]}};
    end
  end

  always_ff @(posedge ring_data_clk) begin
    ring_read_data <= ring_read_word;
  end

  // candidates through stages 7 and 8
  logic                    stage_7_clk;
  logic                    stage_8_clk;
  logic [1:0]              roi_crossing_7;
  logic [1:0]              roi_crossing_8;
  logic [REGIONS-1:0]      cand_a_valid_7;
  logic [REGIONS-1:0]      cand_a_valid_8;
  logic [REGIONS-1:0]      cand_b_valid_7;
  logic [REGIONS-1:0]      cand_b_valid_8;
  logic [REGIONS-1:0][4:0] cand_a_slot_7;
  logic [REGIONS-1:0][4:0] cand_a_slot_8;
  logic [REGIONS-1:0][4:0] cand_b_slot_7;
  logic [REGIONS-1:0][4:0] cand_b_slot_8;
  logic [REGIONS-1:0][3:0] cand_a_dr_7;
  logic [REGIONS-1:0][3:0] cand_a_dr_8;
  logic [REGIONS-1:0][3:0] cand_b_dr_7;
  logic [REGIONS-1:0][3:0] cand_b_dr_8;
  logic [REGIONS-1:0][2:0] region_dphi_7;
  logic [REGIONS-1:0][2:0] region_dphi_8;

  sl_clock_gate u_stage_7_gate (
    .clk         (clk),
    .enable      (roi_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (stage_7_clk)
  );

  always_ff @(posedge stage_7_clk) begin
    roi_crossing_7 <= roi_crossing;
    cand_a_valid_7 <= cand_a_valid;
    cand_b_valid_7 <= cand_b_valid;
    cand_a_slot_7 <= cand_a_slot;
    cand_b_slot_7 <= cand_b_slot;
    cand_a_dr_7 <= cand_a_dr;
    cand_b_dr_7 <= cand_b_dr;
    region_dphi_7 <= region_dphi;
  end

  sl_clock_gate u_stage_8_gate (
    .clk         (clk),
    .enable      (window_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (stage_8_clk)
  );

  always_ff @(posedge stage_8_clk) begin
    roi_crossing_8 <= roi_crossing_7;
    cand_a_valid_8 <= cand_a_valid_7;
    cand_b_valid_8 <= cand_b_valid_7;
    cand_a_slot_8 <= cand_a_slot_7;
    cand_b_slot_8 <= cand_b_slot_7;
    cand_a_dr_8 <= cand_a_dr_7;
    cand_b_dr_8 <= cand_b_dr_7;
    region_dphi_8 <= region_dphi_7;
  end

  // column select, thresholds and region best
  logic [REGIONS-1:0]      keep_a;
  logic [REGIONS-1:0]      keep_b;
  logic [REGIONS-1:0]      take_b;
  logic [REGIONS-1:0]      band_a;
  logic [REGIONS-1:0]      band_b;
  logic [REGIONS-1:0]      band;
  logic [REGIONS-1:0][3:0] pt_a;
  logic [REGIONS-1:0][3:0] pt_b;
  logic [REGIONS-1:0][4:0] slot;

  for (genvar k = 0; k < REGIONS; k++) begin : g_region
    logic [2:0] column;

    // column dphi + 4 of a two's complement dphi is dphi with its sign bit inverted
    assign column = {~region_dphi_8[k][2], region_dphi_8[k][1:0]};
    assign pt_a[k] = window_word_a[k][4*column +: 4];
    assign pt_b[k] = window_word_b[k][4*column +: 4];

    assign keep_a[k] = cand_a_valid_8[k] && pt_a[k] != 4'd0 && pt_a[k] >= output_threshold;
    assign keep_b[k] = cand_b_valid_8[k] && pt_b[k] != 4'd0 && pt_b[k] >= output_threshold;
    assign take_b[k] = keep_b[k] && (!keep_a[k] || pt_b[k] > pt_a[k]);

    assign band_a[k] = pt_a[k] >= band_threshold;
    assign band_b[k] = pt_b[k] >= band_threshold;

    assign slot[k] = take_b[k] ? cand_b_slot_8[k] : cand_a_slot_8[k];
    assign band[k] = take_b[k] ? band_b[k] : band_a[k];
  end

  // region best and confirmation address
  logic best_clk;

  // best_valid is cleared between crossings because the confirmation maps take it as a port enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= '0;
    end else begin
      best_valid <= (keep_a | keep_b) & {REGIONS{window_valid[1]}};
    end
  end

  sl_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (window_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_crossing <= roi_crossing_8;
    for (int k = 0; k < REGIONS; k++) begin
      best_slot[k] <= slot[k];
      best_pt[k] <= take_b[k] ? pt_b[k] : pt_a[k];
      best_dr[k] <= take_b[k] ? cand_b_dr_8[k] : cand_a_dr_8[k];
      best_dphi[k] <= region_dphi_8[k];
      confirm_address[k] <= {3'(k), slot[k], band[k]};
    end
  end

endmodule
