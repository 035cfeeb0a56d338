module sl_coincidence
  import sl_pkg::*;
#(
  parameter int PIVOT_PASSES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  valid_1,
  input  logic [1:0]            crossing_1,
  input  logic [191:0]          wire_l0_1,
  input  logic [191:0]          wire_l1_1,
  input  logic [191:0]          wire_l2_1,
  input  logic [191:0]          wire_pivot_1,
  input  logic [95:0]           strip_l0_1,
  input  logic [95:0]           strip_l1_1,
  input  logic [95:0]           strip_pivot_1,
  input  logic [1055:0]         channel_mask,

  output logic [PIVOT_PASSES:0] coin_valid,
  output logic [1:0]            coin_crossing,
  output logic [191:0]          wire_found,
  output logic [191:0][3:0]     wire_dr,
  output logic [95:0]           strip_found,
  output logic [95:0][2:0]      strip_dphi
);

  localparam int SLICE = 24;
  localparam int WIRE_PIVOTS = WIRE_CHANNELS / PIVOT_PASSES;
  localparam int STRIP_PIVOTS = STRIP_CHANNELS / PIVOT_PASSES;
  localparam int WIRE_SPAN = WIRE_PIVOTS + 2 * WIRE_WINDOW;
  localparam int STRIP_SPAN = STRIP_PIVOTS + 2 * STRIP_WINDOW;

  // nearest hit as {found, negative, magnitude}, the lower channel winning a tie
  function automatic logic [4:0] wire_nearest(input logic [2*WIRE_WINDOW:0] window);
    logic [4:0] result;
    result = '0;
    for (int m = WIRE_WINDOW; m > 0; m--) begin
      if (window[WIRE_WINDOW-m] | window[WIRE_WINDOW+m]) begin
        result = {1'b1, window[WIRE_WINDOW-m], 3'(m)};
      end
    end
    if (window[WIRE_WINDOW]) begin
      result = 5'b10000;
    end
    return result;
  endfunction

  function automatic logic [3:0] strip_nearest(input logic [2*STRIP_WINDOW:0] window);
    logic [3:0] result;
    result = '0;
    for (int m = STRIP_WINDOW; m > 0; m--) begin
      if (window[STRIP_WINDOW-m] | window[STRIP_WINDOW+m]) begin
        result = {1'b1, window[STRIP_WINDOW-m], 2'(m)};
      end
    end
    if (window[STRIP_WINDOW]) begin
      result = 4'b1000;
    end
    return result;
  endfunction

  function automatic logic [3:0] twos_complement(input logic negative, input logic [2:0] magnitude);
    return negative ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coin_valid <= '0;
    end else begin
      coin_valid <= {coin_valid[PIVOT_PASSES-1:0], valid_1};
    end
  end

  // channel masks
  logic [191:0] wire_l0;
  logic [191:0] wire_l1;
  logic [191:0] wire_l2;
  logic [191:0] wire_pivot;
  logic [95:0]  strip_l0;
  logic [95:0]  strip_l1;
  logic [95:0]  strip_pivot;

  // with two passes the input registers hold the hits already masked
  if (PIVOT_PASSES > 1) begin : g_masked_input
    assign wire_l0 = wire_l0_1;
    assign wire_l1 = wire_l1_1;
    assign wire_l2 = wire_l2_1;
    assign wire_pivot = wire_pivot_1;
    assign strip_l0 = strip_l0_1;
    assign strip_l1 = strip_l1_1;
    assign strip_pivot = strip_pivot_1;
  end else begin : g_mask
    assign wire_l0 = wire_l0_1 & ~channel_mask[MASK_WIRE_L0 +: WIRE_CHANNELS];
    assign wire_l1 = wire_l1_1 & ~channel_mask[MASK_WIRE_L1 +: WIRE_CHANNELS];
    assign wire_l2 = wire_l2_1 & ~channel_mask[MASK_WIRE_L2 +: WIRE_CHANNELS];
    assign wire_pivot = wire_pivot_1 & ~channel_mask[MASK_WIRE_PIVOT +: WIRE_CHANNELS];
    assign strip_l0 = strip_l0_1 & ~channel_mask[MASK_STRIP_L0 +: STRIP_CHANNELS];
    assign strip_l1 = strip_l1_1 & ~channel_mask[MASK_STRIP_L1 +: STRIP_CHANNELS];
    assign strip_pivot = strip_pivot_1 & ~channel_mask[MASK_STRIP_PIVOT +: STRIP_CHANNELS];
  end

  // channels beyond the sector edge
  logic [WIRE_CHANNELS+2*WIRE_WINDOW-1:0]   padded_wire_l0;
  logic [WIRE_CHANNELS+2*WIRE_WINDOW-1:0]   padded_wire_l1;
  logic [WIRE_CHANNELS+2*WIRE_WINDOW-1:0]   padded_wire_l2;
  logic [STRIP_CHANNELS+2*STRIP_WINDOW-1:0] padded_strip_l0;
  logic [STRIP_CHANNELS+2*STRIP_WINDOW-1:0] padded_strip_l1;

  assign padded_wire_l0 = {{WIRE_WINDOW{1'b0}}, wire_l0, {WIRE_WINDOW{1'b0}}};
  assign padded_wire_l1 = {{WIRE_WINDOW{1'b0}}, wire_l1, {WIRE_WINDOW{1'b0}}};
  assign padded_wire_l2 = {{WIRE_WINDOW{1'b0}}, wire_l2, {WIRE_WINDOW{1'b0}}};
  assign padded_strip_l0 = {{STRIP_WINDOW{1'b0}}, strip_l0, {STRIP_WINDOW{1'b0}}};
  assign padded_strip_l1 = {{STRIP_WINDOW{1'b0}}, strip_l1, {STRIP_WINDOW{1'b0}}};

  // pass selection, pass 0 unless a later pass is under way
  // a later pass reads the input registers one cycle after they were loaded, which is safe
  // because accepted crossings are at least two cycles apart
  logic                    nearest_enable;
  logic [WIRE_SPAN-1:0]    span_wire_l0;
  logic [WIRE_SPAN-1:0]    span_wire_l1;
  logic [WIRE_SPAN-1:0]    span_wire_l2;
  logic [WIRE_PIVOTS-1:0]  span_wire_pivot;
  logic [STRIP_SPAN-1:0]   span_strip_l0;
  logic [STRIP_SPAN-1:0]   span_strip_l1;
  logic [STRIP_PIVOTS-1:0] span_strip_pivot;

  always_comb begin
    nearest_enable = valid_1;
    span_wire_l0 = padded_wire_l0[0 +: WIRE_SPAN];
    span_wire_l1 = padded_wire_l1[0 +: WIRE_SPAN];
    span_wire_l2 = padded_wire_l2[0 +: WIRE_SPAN];
    span_wire_pivot = wire_pivot[0 +: WIRE_PIVOTS];
    span_strip_l0 = padded_strip_l0[0 +: STRIP_SPAN];
    span_strip_l1 = padded_strip_l1[0 +: STRIP_SPAN];
    span_strip_pivot = strip_pivot[0 +: STRIP_PIVOTS];

    for (int q = 1; q < PIVOT_PASSES; q++) begin
      nearest_enable = nearest_enable | coin_valid[q-1];
      if (coin_valid[q-1]) begin
        span_wire_l0 = padded_wire_l0[q*WIRE_PIVOTS +: WIRE_SPAN];
        span_wire_l1 = padded_wire_l1[q*WIRE_PIVOTS +: WIRE_SPAN];
        span_wire_l2 = padded_wire_l2[q*WIRE_PIVOTS +: WIRE_SPAN];
        span_wire_pivot = wire_pivot[q*WIRE_PIVOTS +: WIRE_PIVOTS];
        span_strip_l0 = padded_strip_l0[q*STRIP_PIVOTS +: STRIP_SPAN];
        span_strip_l1 = padded_strip_l1[q*STRIP_PIVOTS +: STRIP_SPAN];
        span_strip_pivot = strip_pivot[q*STRIP_PIVOTS +: STRIP_PIVOTS];
      end
    end
  end

  // nearest hit per layer
  logic [WIRE_PIVOTS-1:0][4:0]  nearest_wire_l0;
  logic [WIRE_PIVOTS-1:0][4:0]  nearest_wire_l1;
  logic [WIRE_PIVOTS-1:0]       nearest_wire_l2;
  logic [STRIP_PIVOTS-1:0][3:0] nearest_strip_l0;
  logic [STRIP_PIVOTS-1:0][3:0] nearest_strip_l1;

  for (genvar j = 0; j < WIRE_PIVOTS; j++) begin : g_wire_nearest
    assign nearest_wire_l0[j] = wire_nearest(span_wire_l0[j +: 2*WIRE_WINDOW+1]);
    assign nearest_wire_l1[j] = wire_nearest(span_wire_l1[j +: 2*WIRE_WINDOW+1]);
    assign nearest_wire_l2[j] = |span_wire_l2[j +: 2*WIRE_WINDOW+1];
  end

  for (genvar j = 0; j < STRIP_PIVOTS; j++) begin : g_strip_nearest
    assign nearest_strip_l0[j] = strip_nearest(span_strip_l0[j +: 2*STRIP_WINDOW+1]);
    assign nearest_strip_l1[j] = strip_nearest(span_strip_l1[j +: 2*STRIP_WINDOW+1]);
  end

  // edge 2 registers
  logic [WIRE_PIVOTS-1:0][4:0]  held_wire_l0;
  logic [WIRE_PIVOTS-1:0][4:0]  held_wire_l1;
  logic [WIRE_PIVOTS-1:0]       held_wire_l2;
  logic [WIRE_PIVOTS-1:0]       held_wire_pivot;
  logic [STRIP_PIVOTS-1:0][3:0] held_strip_l0;
  logic [STRIP_PIVOTS-1:0][3:0] held_strip_l1;
  logic [STRIP_PIVOTS-1:0]      held_strip_pivot;
  logic [1:0]                   held_crossing;

  for (genvar s = 0; s < WIRE_PIVOTS / SLICE; s++) begin : g_wire_held
    logic                  bank_clk;
    logic [SLICE-1:0][4:0] l0;
    logic [SLICE-1:0][4:0] l1;
    logic [SLICE-1:0]      l2;
    logic [SLICE-1:0]      pivot;

    sl_clock_gate u_gate (
      .clk         (clk),
      .enable      (nearest_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      l0 <= nearest_wire_l0[SLICE*s +: SLICE];
      l1 <= nearest_wire_l1[SLICE*s +: SLICE];
      l2 <= nearest_wire_l2[SLICE*s +: SLICE];
      pivot <= span_wire_pivot[SLICE*s +: SLICE];
    end

    assign held_wire_l0[SLICE*s +: SLICE] = l0;
    assign held_wire_l1[SLICE*s +: SLICE] = l1;
    assign held_wire_l2[SLICE*s +: SLICE] = l2;
    assign held_wire_pivot[SLICE*s +: SLICE] = pivot;

    if (s == 0) begin : g_crossing
      always_ff @(posedge bank_clk) begin
        held_crossing <= crossing_1;
      end
    end
  end

  for (genvar s = 0; s < STRIP_PIVOTS / SLICE; s++) begin : g_strip_held
    logic                  bank_clk;
    logic [SLICE-1:0][3:0] l0;
    logic [SLICE-1:0][3:0] l1;
    logic [SLICE-1:0]      pivot;

    sl_clock_gate u_gate (
      .clk         (clk),
      .enable      (nearest_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      l0 <= nearest_strip_l0[SLICE*s +: SLICE];
      l1 <= nearest_strip_l1[SLICE*s +: SLICE];
      pivot <= span_strip_pivot[SLICE*s +: SLICE];
    end

    assign held_strip_l0[SLICE*s +: SLICE] = l0;
    assign held_strip_l1[SLICE*s +: SLICE] = l1;
    assign held_strip_pivot[SLICE*s +: SLICE] = pivot;
  end

  // 2-of-3 wire and 1-of-2 strip agreement
  logic [WIRE_PIVOTS-1:0]       agree_wire_found;
  logic [WIRE_PIVOTS-1:0][3:0]  agree_wire_dr;
  logic [STRIP_PIVOTS-1:0]      agree_strip_found;
  logic [STRIP_PIVOTS-1:0][2:0] agree_strip_dphi;

  for (genvar j = 0; j < WIRE_PIVOTS; j++) begin : g_wire_agree
    logic       found_l0;
    logic       found_l1;
    logic       found_l2;
    logic [3:0] offset;
    logic [3:0] dr;

    assign found_l0 = held_wire_l0[j][4];
    assign found_l1 = held_wire_l1[j][4];
    assign found_l2 = held_wire_l2[j];
    assign agree_wire_found[j] = held_wire_pivot[j] & (found_l0 & found_l1 | found_l2 & (found_l0 | found_l1));

    // l2 never gives dR, because with two of three found l1 is found whenever l0 is not
    assign offset = found_l0 ? held_wire_l0[j][3:0] : held_wire_l1[j][3:0];
    assign dr = twos_complement(offset[3], offset[2:0]);
    assign agree_wire_dr[j] = dr;
  end

  for (genvar j = 0; j < STRIP_PIVOTS; j++) begin : g_strip_agree
    logic       found_l0;
    logic       found_l1;
    logic [2:0] offset;

    assign found_l0 = held_strip_l0[j][3];
    assign found_l1 = held_strip_l1[j][3];
    assign agree_strip_found[j] = held_strip_pivot[j] & (found_l0 | found_l1);

    assign offset = found_l0 ? held_strip_l0[j][2:0] : held_strip_l1[j][2:0];
    assign agree_strip_dphi[j] = offset[2] ? -{1'b0, offset[1:0]} : {1'b0, offset[1:0]};
  end

  // output registers, each slice loading in the cycle of its own pass
  for (genvar s = 0; s < WIRE_CHANNELS / SLICE; s++) begin : g_wire_out
    localparam int PASS = s / (WIRE_PIVOTS / SLICE);
    localparam int SOURCE = SLICE * (s % (WIRE_PIVOTS / SLICE));

    logic                  bank_clk;
    logic [SLICE-1:0]      found;
    logic [SLICE-1:0][3:0] dr;

    sl_clock_gate u_gate (
      .clk         (clk),
      .enable      (coin_valid[PASS]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      found <= agree_wire_found[SOURCE +: SLICE];
      dr <= agree_wire_dr[SOURCE +: SLICE];
    end

    assign wire_found[SLICE*s +: SLICE] = found;
    assign wire_dr[SLICE*s +: SLICE] = dr;

    if (s == WIRE_CHANNELS / SLICE - 1) begin : g_crossing
      always_ff @(posedge bank_clk) begin
        coin_crossing <= held_crossing;
      end
    end
  end

  for (genvar s = 0; s < STRIP_CHANNELS / SLICE; s++) begin : g_strip_out
    localparam int PASS = s / (STRIP_PIVOTS / SLICE);
    localparam int SOURCE = SLICE * (s % (STRIP_PIVOTS / SLICE));

    logic                  bank_clk;
    logic [SLICE-1:0]      found;
    logic [SLICE-1:0][2:0] dphi;

    sl_clock_gate u_gate (
      .clk         (clk),
      .enable      (coin_valid[PASS]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      found <= agree_strip_found[SOURCE +: SLICE];
      dphi <= agree_strip_dphi[SOURCE +: SLICE];
    end

    assign strip_found[SLICE*s +: SLICE] = found;
    assign strip_dphi[SLICE*s +: SLICE] = dphi;
  end

endmodule
