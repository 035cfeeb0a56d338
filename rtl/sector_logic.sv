module sector_logic #(
  parameter int PIVOT_PASSES = 1
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         hit_strobe,
  input  logic [191:0] hit_wire_l0,
  input  logic [191:0] hit_wire_l1,
  input  logic [191:0] hit_wire_l2,
  input  logic [191:0] hit_wire_pivot,
  input  logic [95:0]  hit_strip_l0,
  input  logic [95:0]  hit_strip_l1,
  input  logic [95:0]  hit_strip_pivot,
  input  logic [23:0]  inner_map,
  input  logic [7:0]   inner_tile,

  output logic         cand_strobe,
  output logic [23:0]  cand_first,
  output logic [23:0]  cand_second,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_frame,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_frame,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LATENCY = 14 + PIVOT_PASSES;

  // clocks and resets
  logic core_gclk;
  logic ring_clk_int;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic root_enable;

  // pipeline valid bits, bit k - 1 set after edge k
  logic [LATENCY-1:0] pipe_valid;
  logic               valid_1;
  logic [PIVOT_PASSES:0] coin_valid;
  logic [2:0]         roi_valid;
  logic [2:0]         window_valid;
  logic [2:0]         confirm_valid;
  logic [2:0]         sorter_valid;

  // edge 1
  logic [1:0]   crossing_1;
  logic [191:0] wire_l0_1;
  logic [191:0] wire_l1_1;
  logic [191:0] wire_l2_1;
  logic [191:0] wire_pivot_1;
  logic [95:0]  strip_l0_1;
  logic [95:0]  strip_l1_1;
  logic [95:0]  strip_pivot_1;
  logic [23:0]  inner_map_1;
  logic [7:0]   inner_tile_1;
  logic         overrun;

  // coincidence
  logic [1:0]         coin_crossing;
  logic [191:0]       wire_found;
  logic [191:0][3:0]  wire_dr;
  logic [95:0]        strip_found;
  logic [95:0][2:0]   strip_dphi;

  // region candidates
  logic [1:0]         roi_crossing;
  logic [7:0]         cand_a_valid;
  logic [7:0]         cand_b_valid;
  logic [7:0][4:0]    cand_a_slot;
  logic [7:0][4:0]    cand_b_slot;
  logic [7:0][3:0]    cand_a_dr;
  logic [7:0][3:0]    cand_b_dr;
  logic [7:0][2:0]    region_dphi;
  logic [7:0][8:0]    window_address_a;
  logic [7:0][8:0]    window_address_b;

  // region bests
  logic [1:0]         best_crossing;
  logic [7:0]         best_valid;
  logic [7:0][4:0]    best_slot;
  logic [7:0][3:0]    best_pt;
  logic [7:0][3:0]    best_dr;
  logic [7:0][2:0]    best_dphi;
  logic [7:0][8:0]    confirm_address;

  // confirmed region words
  logic [7:0][23:0]   region_word;

  // configuration
  logic [1055:0] channel_mask;
  logic [3:0]    output_threshold;
  logic [3:0]    band_threshold;
  logic          handshake_busy;
  logic [7:0]    revision_minor;

  // ring accesses to the memories
  logic        window_ring_request;
  logic        window_ring_write;
  logic [2:0]  window_ring_map;
  logic [8:0]  window_ring_address;
  logic [31:0] window_ring_write_data;
  logic        window_ring_done;
  logic [31:0] window_ring_read_data;
  logic        confirm_ring_request;
  logic        confirm_ring_write;
  logic [1:0]  confirm_ring_copy;
  logic [8:0]  confirm_ring_address;
  logic [31:0] confirm_ring_write_data;
  logic        confirm_ring_done;
  logic [31:0] confirm_ring_read_data;

  // ring to core handshake
  logic        ring_request;
  logic        ring_write;
  logic [15:0] ring_address;
  logic [31:0] ring_write_data;
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_read_data;
  logic        core_ready;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  assign pipe_valid = {sorter_valid, confirm_valid, window_valid, roi_valid, coin_valid, valid_1};

  // clocks and resets
  sl_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (core_gclk)
  );

  sl_clock_mux u_ring_clock_mux (
    .clk_0   (ring_clk),
    .clk_1   (core_clk),
    .select  (test_mode),
    .clk_out (ring_clk_int)
  );

  sl_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  // the ring reset asserts at a ring_clk edge, like the core reset, so that
  // every ring output changes only just after an edge
  sl_reset_sync u_ring_reset_sync (
    .clk        (ring_clk_int),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_rst_sync_n)
  );

  sl_idle_control #(
    .LATENCY (LATENCY)
  ) u_idle_control (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .pipe_valid     (pipe_valid),
    .handshake_busy (handshake_busy),
    .root_enable    (root_enable)
  );

  // pipeline
  sl_hit_capture #(
    .PIVOT_PASSES (PIVOT_PASSES)
  ) u_hit_capture (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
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
    .channel_mask    (channel_mask),
    .valid_1         (valid_1),
    .crossing_1      (crossing_1),
    .wire_l0_1       (wire_l0_1),
    .wire_l1_1       (wire_l1_1),
    .wire_l2_1       (wire_l2_1),
    .wire_pivot_1    (wire_pivot_1),
    .strip_l0_1      (strip_l0_1),
    .strip_l1_1      (strip_l1_1),
    .strip_pivot_1   (strip_pivot_1),
    .inner_map_1     (inner_map_1),
    .inner_tile_1    (inner_tile_1),
    .overrun         (overrun)
  );

  sl_coincidence #(
    .PIVOT_PASSES (PIVOT_PASSES)
  ) u_coincidence (
    .clk           (core_gclk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .valid_1       (valid_1),
    .crossing_1    (crossing_1),
    .wire_l0_1     (wire_l0_1),
    .wire_l1_1     (wire_l1_1),
    .wire_l2_1     (wire_l2_1),
    .wire_pivot_1  (wire_pivot_1),
    .strip_l0_1    (strip_l0_1),
    .strip_l1_1    (strip_l1_1),
    .strip_pivot_1 (strip_pivot_1),
    .channel_mask  (channel_mask),
    .coin_valid    (coin_valid),
    .coin_crossing (coin_crossing),
    .wire_found    (wire_found),
    .wire_dr       (wire_dr),
    .strip_found   (strip_found),
    .strip_dphi    (strip_dphi)
  );

  sl_roi_former u_roi_former (
    .clk              (core_gclk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .coin_valid       (coin_valid[PIVOT_PASSES]),
    .coin_crossing    (coin_crossing),
    .wire_found       (wire_found),
    .wire_dr          (wire_dr),
    .strip_found      (strip_found),
    .strip_dphi       (strip_dphi),
    .roi_valid        (roi_valid),
    .roi_crossing     (roi_crossing),
    .cand_a_valid     (cand_a_valid),
    .cand_b_valid     (cand_b_valid),
    .cand_a_slot      (cand_a_slot),
    .cand_b_slot      (cand_b_slot),
    .cand_a_dr        (cand_a_dr),
    .cand_b_dr        (cand_b_dr),
    .region_dphi      (region_dphi),
    .window_address_a (window_address_a),
    .window_address_b (window_address_b)
  );

  sl_window_lookup u_window_lookup (
    .clk               (core_gclk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .roi_valid         (roi_valid),
    .roi_crossing      (roi_crossing),
    .cand_a_valid      (cand_a_valid),
    .cand_b_valid      (cand_b_valid),
    .cand_a_slot       (cand_a_slot),
    .cand_b_slot       (cand_b_slot),
    .cand_a_dr         (cand_a_dr),
    .cand_b_dr         (cand_b_dr),
    .region_dphi       (region_dphi),
    .window_address_a  (window_address_a),
    .window_address_b  (window_address_b),
    .output_threshold  (output_threshold),
    .band_threshold    (band_threshold),
    .ring_request      (window_ring_request),
    .ring_write        (window_ring_write),
    .ring_map          (window_ring_map),
    .ring_address      (window_ring_address),
    .ring_write_data   (window_ring_write_data),
    .ring_done         (window_ring_done),
    .ring_read_data    (window_ring_read_data),
    .window_valid      (window_valid),
    .best_crossing     (best_crossing),
    .best_valid        (best_valid),
    .best_slot         (best_slot),
    .best_pt           (best_pt),
    .best_dr           (best_dr),
    .best_dphi         (best_dphi),
    .confirm_address   (confirm_address)
  );

  sl_confirm #(
    .PIVOT_PASSES (PIVOT_PASSES)
  ) u_confirm (
    .clk             (core_gclk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .pipe_valid      (pipe_valid[LATENCY-7:0]),
    .inner_map_1     (inner_map_1),
    .inner_tile_1    (inner_tile_1),
    .best_crossing   (best_crossing),
    .best_valid      (best_valid),
    .best_slot       (best_slot),
    .best_pt         (best_pt),
    .best_dr         (best_dr),
    .best_dphi       (best_dphi),
    .confirm_address (confirm_address),
    .ring_request    (confirm_ring_request),
    .ring_write      (confirm_ring_write),
    .ring_copy       (confirm_ring_copy),
    .ring_address    (confirm_ring_address),
    .ring_write_data (confirm_ring_write_data),
    .ring_done       (confirm_ring_done),
    .ring_read_data  (confirm_ring_read_data),
    .confirm_valid   (confirm_valid),
    .region_word     (region_word)
  );

  sl_sorter u_sorter (
    .clk           (core_gclk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .confirm_valid (confirm_valid[2]),
    .region_word   (region_word),
    .sorter_valid  (sorter_valid),
    .cand_first    (cand_first),
    .cand_second   (cand_second)
  );

  assign cand_strobe = sorter_valid[2];

  // the minor revision of the id register, one tie cell a bit
  sl_revision #(
    .MINOR (sl_pkg::REVISION_MINOR)
  ) u_revision (
    .minor (revision_minor)
  );

  // configuration and ring
  sl_config u_config (
    .clk                     (core_gclk),
    .clk_free                (core_clk),
    .rst_n                   (core_rst_sync_n),
    .scan_en                 (scan_en),
    .revision_minor          (revision_minor),
    .valid_1                 (valid_1),
    .overrun                 (overrun),
    .ring_request            (ring_request),
    .ring_write              (ring_write),
    .ring_address            (ring_address),
    .ring_write_data         (ring_write_data),
    .core_ack                (core_ack),
    .core_error              (core_error),
    .core_read_data          (core_read_data),
    .core_ready              (core_ready),
    .handshake_busy          (handshake_busy),
    .channel_mask            (channel_mask),
    .output_threshold        (output_threshold),
    .band_threshold          (band_threshold),
    .window_ring_request     (window_ring_request),
    .window_ring_write       (window_ring_write),
    .window_ring_map         (window_ring_map),
    .window_ring_address     (window_ring_address),
    .window_ring_write_data  (window_ring_write_data),
    .window_ring_done        (window_ring_done),
    .window_ring_read_data   (window_ring_read_data),
    .confirm_ring_request    (confirm_ring_request),
    .confirm_ring_write      (confirm_ring_write),
    .confirm_ring_copy       (confirm_ring_copy),
    .confirm_ring_address    (confirm_ring_address),
    .confirm_ring_write_data (confirm_ring_write_data),
    .confirm_ring_done       (confirm_ring_done),
    .confirm_ring_read_data  (confirm_ring_read_data)
  );

  sl_ring_node u_ring_node (
    .clk             (ring_clk_int),
    .rst_n           (ring_rst_sync_n),
    .ring_in_frame   (ring_in_frame),
    .ring_in_data    (ring_in_data),
    .ring_out_frame  (ring_out_frame),
    .ring_out_data   (ring_out_data),
    .ring_request    (ring_request),
    .ring_write      (ring_write),
    .ring_address    (ring_address),
    .ring_write_data (ring_write_data),
    .core_ack        (core_ack),
    .core_error      (core_error),
    .core_read_data  (core_read_data),
    .core_ready      (core_ready)
  );

endmodule
