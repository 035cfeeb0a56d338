module sl_hit_capture
  import sl_pkg::*;
#(
  parameter int PIVOT_PASSES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  input  logic [1055:0] channel_mask,

  output logic         valid_1,
  output logic [1:0]   crossing_1,
  output logic [191:0] wire_l0_1,
  output logic [191:0] wire_l1_1,
  output logic [191:0] wire_l2_1,
  output logic [191:0] wire_pivot_1,
  output logic [95:0]  strip_l0_1,
  output logic [95:0]  strip_l1_1,
  output logic [95:0]  strip_pivot_1,
  output logic [23:0]  inner_map_1,
  output logic [7:0]   inner_tile_1,
  output logic         overrun
);

  localparam int SLICE = 24;

  logic accept;

  assign accept = hit_strobe & ~valid_1;

  // strobe spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      overrun <= 1'b0;
    end else begin
      valid_1 <= accept;
      overrun <= hit_strobe & valid_1;
    end
  end

  // channel masks
  // with two passes the second half of the pivots is evaluated one edge after
  // the first, so the masks are applied here, where the whole crossing reads
  // them at one edge, rather than behind the input registers
  logic [191:0] wire_l0_in;
  logic [191:0] wire_l1_in;
  logic [191:0] wire_l2_in;
  logic [191:0] wire_pivot_in;
  logic [95:0]  strip_l0_in;
  logic [95:0]  strip_l1_in;
  logic [95:0]  strip_pivot_in;

  if (PIVOT_PASSES > 1) begin : g_input_mask
    assign wire_l0_in = hit_wire_l0 & ~channel_mask[MASK_WIRE_L0 +: WIRE_CHANNELS];
    assign wire_l1_in = hit_wire_l1 & ~channel_mask[MASK_WIRE_L1 +: WIRE_CHANNELS];
    assign wire_l2_in = hit_wire_l2 & ~channel_mask[MASK_WIRE_L2 +: WIRE_CHANNELS];
    assign wire_pivot_in = hit_wire_pivot & ~channel_mask[MASK_WIRE_PIVOT +: WIRE_CHANNELS];
    assign strip_l0_in = hit_strip_l0 & ~channel_mask[MASK_STRIP_L0 +: STRIP_CHANNELS];
    assign strip_l1_in = hit_strip_l1 & ~channel_mask[MASK_STRIP_L1 +: STRIP_CHANNELS];
    assign strip_pivot_in = hit_strip_pivot & ~channel_mask[MASK_STRIP_PIVOT +: STRIP_CHANNELS];
  end else begin : g_input_unmasked
    assign wire_l0_in = hit_wire_l0;
    assign wire_l1_in = hit_wire_l1;
    assign wire_l2_in = hit_wire_l2;
    assign wire_pivot_in = hit_wire_pivot;
    assign strip_l0_in = hit_strip_l0;
    assign strip_l1_in = hit_strip_l1;
    assign strip_pivot_in = hit_strip_pivot;
  end

  // wire layers
  for (genvar s = 0; s < WIRE_CHANNELS / SLICE; s++) begin : g_wire
    logic             slice_clk;
    logic [SLICE-1:0] l0;
    logic [SLICE-1:0] l1;
    logic [SLICE-1:0] l2;
    logic [SLICE-1:0] pivot;

    sl_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      l0 <= wire_l0_in[SLICE*s +: SLICE];
      l1 <= wire_l1_in[SLICE*s +: SLICE];
      l2 <= wire_l2_in[SLICE*s +: SLICE];
      pivot <= wire_pivot_in[SLICE*s +: SLICE];
    end

    assign wire_l0_1[SLICE*s +: SLICE] = l0;
    assign wire_l1_1[SLICE*s +: SLICE] = l1;
    assign wire_l2_1[SLICE*s +: SLICE] = l2;
    assign wire_pivot_1[SLICE*s +: SLICE] = pivot;
  end

  // strip layers
  for (genvar s = 0; s < STRIP_CHANNELS / SLICE; s++) begin : g_strip
    logic             slice_clk;
    logic [SLICE-1:0] l0;
    logic [SLICE-1:0] l1;
    logic [SLICE-1:0] pivot;

    sl_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      l0 <= strip_l0_in[SLICE*s +: SLICE];
      l1 <= strip_l1_in[SLICE*s +: SLICE];
      pivot <= strip_pivot_in[SLICE*s +: SLICE];
    end

    assign strip_l0_1[SLICE*s +: SLICE] = l0;
    assign strip_l1_1[SLICE*s +: SLICE] = l1;
    assign strip_pivot_1[SLICE*s +: SLICE] = pivot;
  end

  // inner station and crossing number
  // the gate also opens in reset, because two-state simulation sees no reset edge at time zero
  logic inner_clk;
  logic inner_enable;

  assign inner_enable = accept | ~rst_n;

  sl_clock_gate u_inner_gate (
    .clk         (clk),
    .enable      (inner_enable),
    .test_enable (scan_en),
    .gated_clk   (inner_clk)
  );

  always_ff @(posedge inner_clk) begin
    inner_map_1 <= inner_map;
    inner_tile_1 <= inner_tile;
  end

  // starts at 3 so that the first crossing after reset is number 0
  always_ff @(posedge inner_clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_1 <= 2'd3;
    end else begin
      crossing_1 <= crossing_1 + 2'd1;
    end
  end

endmodule
