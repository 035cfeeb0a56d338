module sl_roi_former
  import sl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              coin_valid,
  input  logic [1:0]        coin_crossing,
  input  logic [191:0]      wire_found,
  input  logic [191:0][3:0] wire_dr,
  input  logic [95:0]       strip_found,
  input  logic [95:0][2:0]  strip_dphi,

  output logic [2:0]        roi_valid,
  output logic [1:0]        roi_crossing,
  output logic [7:0]        cand_a_valid,
  output logic [7:0]        cand_b_valid,
  output logic [7:0][4:0]   cand_a_slot,
  output logic [7:0][4:0]   cand_b_slot,
  output logic [7:0][3:0]   cand_a_dr,
  output logic [7:0][3:0]   cand_b_dr,
  output logic [7:0][2:0]   region_dphi,
  output logic [7:0][8:0]   window_address_a,
  output logic [7:0][8:0]   window_address_b
);

  localparam int GROUP = 5;
  localparam int GROUPS = (HALF_ROWS + GROUP - 1) / GROUP;
  localparam int RANKED = 8;
  localparam logic [3:0] UNUSED = 4'b1111;

  // above[i][j] is set when key j ranks above key i, the lower index winning a tie
  function automatic logic [RANKED-1:0][RANKED-1:0] ranks_above(input logic [RANKED-1:0][3:0] key);
    logic [RANKED-1:0][RANKED-1:0] above;

    for (int i = 0; i < RANKED; i++) begin
      above[i][i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        above[i][j] = key[j] <= key[i];
        above[j][i] = ~above[i][j];
      end
    end
    return above;
  endfunction

  // sign of the lowest of 32 channels that has a hit
  function automatic logic lowest_sign(input logic [31:0] hit, input logic [31:0] negative);
    logic [31:0] any;
    logic [31:0] sign;

    any = hit;
    sign = negative;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        sign[i] = any[2*i] ? sign[2*i] : sign[2*i+1];
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return sign[0];
  endfunction

  function automatic logic [3:0] twos_complement(input logic negative, input logic [2:0] magnitude);
    return negative ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_valid <= '0;
    end else begin
      roi_valid <= {roi_valid[1:0], coin_valid};
    end
  end

  // best wire coincidence per row as {found, negative, magnitude}
  logic [R_ROWS-1:0][4:0] row_next;

  for (genvar r = 0; r < R_ROWS; r++) begin : g_row
    localparam int FIRST = row_first_channel(r);
    localparam int COUNT = row_channels(r);

    logic [RANKED-1:0][3:0]        key;
    logic [RANKED-1:0][4:0]        value;
    logic [RANKED-1:0][RANKED-1:0] above;
    logic [RANKED-1:0]             first;
    logic [4:0]                    best;

    for (genvar i = 0; i < RANKED; i++) begin : g_channel
      if (i < COUNT) begin : g_used
        logic [3:0] dr;
        logic [2:0] magnitude;

        assign dr = wire_dr[FIRST+i];
        assign magnitude = dr[3] ? 3'(-dr) : dr[2:0];
        assign key[i] = {~wire_found[FIRST+i], magnitude};
        assign value[i] = {wire_found[FIRST+i], dr[3], magnitude};
      end else begin : g_unused
        assign key[i] = UNUSED;
        assign value[i] = '0;
      end
    end

    assign above = ranks_above(key);

    for (genvar i = 0; i < RANKED; i++) begin : g_first
      assign first[i] = ~|above[i];
    end

    always_comb begin
      best = '0;
      for (int i = 0; i < RANKED; i++) begin
        best = best | ({5{first[i]}} & value[i]);
      end
    end

    assign row_next[r] = best;
  end

  // best strip coincidence per column
  logic [PHI_COLUMNS-1:0]      column_found_next;
  logic [PHI_COLUMNS-1:0][2:0] column_dphi_next;

  for (genvar c = 0; c < PHI_COLUMNS; c++) begin : g_column
    logic [3:0][31:0] hit;
    logic [31:0]      negative;
    logic [3:0]       any;
    logic [3:1]       sign;
    logic [2:0]       dphi;

    for (genvar i = 0; i < 32; i++) begin : g_channel
      if (i < STRIPS_PER_COLUMN) begin : g_used
        logic [2:0] offset;
        logic       found;

        assign offset = strip_dphi[STRIPS_PER_COLUMN*c+i];
        assign found = strip_found[STRIPS_PER_COLUMN*c+i];
        assign hit[0][i] = found & (offset == 3'b000);
        assign hit[1][i] = found & (offset == 3'b001 | offset == 3'b111);
        assign hit[2][i] = found & (offset == 3'b010 | offset == 3'b110);
        assign hit[3][i] = found & (offset == 3'b011 | offset == 3'b101);
        assign negative[i] = offset[2];
      end else begin : g_unused
        assign hit[0][i] = 1'b0;
        assign hit[1][i] = 1'b0;
        assign hit[2][i] = 1'b0;
        assign hit[3][i] = 1'b0;
        assign negative[i] = 1'b0;
      end
    end

    for (genvar m = 0; m < 4; m++) begin : g_any
      assign any[m] = |hit[m];
    end

    for (genvar m = 1; m < 4; m++) begin : g_sign
      assign sign[m] = lowest_sign(hit[m], negative);
    end

    always_comb begin
      if (any[0]) begin
        dphi = 3'd0;
      end else if (any[1]) begin
        dphi = sign[1] ? 3'b111 : 3'b001;
      end else if (any[2]) begin
        dphi = sign[2] ? 3'b110 : 3'b010;
      end else begin
        dphi = sign[3] ? 3'b101 : 3'b011;
      end
    end

    assign column_found_next[c] = |any;
    assign column_dphi_next[c] = dphi;
  end

  // edge 4 registers
  logic                        rows_clk;
  logic [R_ROWS-1:0][4:0]      row;
  logic [PHI_COLUMNS-1:0]      column_found;
  logic [PHI_COLUMNS-1:0][2:0] column_dphi;
  logic [1:0]                  crossing_4;

  sl_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (coin_valid),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    row <= row_next;
    column_found <= column_found_next;
    column_dphi <= column_dphi_next;
    crossing_4 <= coin_crossing;
  end

  // edge 5 registers, partly in the group blocks below
  logic                        groups_clk;
  logic [PHI_COLUMNS-1:0]      column_found_5;
  logic [PHI_COLUMNS-1:0][2:0] column_dphi_5;
  logic [1:0]                  crossing_5;

  sl_clock_gate u_groups_gate (
    .clk         (clk),
    .enable      (roi_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (groups_clk)
  );

  always_ff @(posedge groups_clk) begin
    column_found_5 <= column_found;
    column_dphi_5 <= column_dphi;
    crossing_5 <= crossing_4;
  end

  // best two of each group of five rows, read back as {found, negative, magnitude, slot}
  logic [1:0][GROUPS-1:0][9:0] group_best;
  logic [1:0][GROUPS-1:0][9:0] group_second;

  for (genvar h = 0; h < 2; h++) begin : g_half
    localparam int FIRST_ROW = h * HALF_ROWS;
    localparam int ROWS = h == 0 ? HALF_ROWS : R_ROWS - HALF_ROWS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int SIZE = ROWS - GROUP * g < GROUP ? ROWS - GROUP * g : GROUP;

      logic [RANKED-1:0][3:0]        key;
      logic [RANKED-1:0][4:0]        value;
      logic [RANKED-1:0][RANKED-1:0] above;
      logic [RANKED-1:0]             first;
      logic [RANKED-1:0]             next;
      logic [4:0]                    best;
      logic [4:0]                    second;
      logic [4:0]                    best_row;
      logic [4:0]                    second_row;
      logic [SIZE-1:0]               best_position;
      logic [SIZE-1:0]               second_position;
      logic [4:0]                    best_slot;
      logic [4:0]                    second_slot;

      for (genvar i = 0; i < RANKED; i++) begin : g_slot
        if (i < SIZE) begin : g_used
          assign key[i] = {~row[FIRST_ROW+GROUP*g+i][4], row[FIRST_ROW+GROUP*g+i][2:0]};
          assign value[i] = row[FIRST_ROW+GROUP*g+i];
        end else begin : g_unused
          assign key[i] = UNUSED;
          assign value[i] = '0;
        end
      end

      assign above = ranks_above(key);

      for (genvar i = 0; i < RANKED; i++) begin : g_rank
        assign first[i] = ~|above[i];
        assign next[i] = ~first[i] & ~|(above[i] & ~first);
      end

      always_comb begin
        best = '0;
        second = '0;
        for (int i = 0; i < RANKED; i++) begin
          best = best | ({5{first[i]}} & value[i]);
          second = second | ({5{next[i]}} & value[i]);
        end
      end

      // positions are kept one-hot, so that no register bit is constant
      always_ff @(posedge groups_clk) begin
        best_row <= best;
        second_row <= second;
        best_position <= first[SIZE-1:0];
        second_position <= next[SIZE-1:0];
      end

      always_comb begin
        best_slot = '0;
        second_slot = '0;
        for (int i = 0; i < SIZE; i++) begin
          best_slot = best_slot | ({5{best_position[i]}} & 5'(GROUP * g + i));
          second_slot = second_slot | ({5{second_position[i]}} & 5'(GROUP * g + i));
        end
      end

      assign group_best[h][g] = {best_row, best_slot};
      assign group_second[h][g] = {second_row, second_slot};
    end
  end

  // every column ranks the rows of a half alike, so the ranking is done once per half
  for (genvar h = 0; h < 2; h++) begin : g_region
    logic [RANKED-1:0][3:0]        key;
    logic [RANKED-1:0][4:0]        slot;
    logic [RANKED-1:0][3:0]        dr;
    logic [RANKED-1:0][3:0]        offset;
    logic [RANKED-1:0]             found;
    logic [RANKED-1:0][RANKED-1:0] above;
    logic [RANKED-1:0]             first;
    logic [RANKED-1:0]             next;
    logic                          a_found;
    logic                          b_found;
    logic [4:0]                    a_slot;
    logic [4:0]                    b_slot;
    logic [3:0]                    a_dr;
    logic [3:0]                    b_dr;
    logic [3:0]                    a_offset;
    logic [3:0]                    b_offset;
    logic                          half_clk;

    // best and second of group g at 2g and 2g + 1, so that index order is row order
    for (genvar e = 0; e < RANKED; e++) begin : g_entry
      logic [9:0] entry;

      assign entry = e % 2 == 0 ? group_best[h][e/2] : group_second[h][e/2];
      assign found[e] = entry[9];
      assign key[e] = {~entry[9], entry[7:5]};
      assign slot[e] = entry[4:0];
      assign dr[e] = twos_complement(entry[8], entry[7:5]);
      assign offset[e] = dr[e] + 4'd7;
    end

    assign above = ranks_above(key);

    for (genvar e = 0; e < RANKED; e++) begin : g_rank
      assign first[e] = ~|above[e];
      assign next[e] = ~first[e] & ~|(above[e] & ~first);
    end

    always_comb begin
      a_found = 1'b0;
      b_found = 1'b0;
      a_slot = '0;
      b_slot = '0;
      a_dr = '0;
      b_dr = '0;
      a_offset = '0;
      b_offset = '0;
      for (int e = 0; e < RANKED; e++) begin
        a_found = a_found | (first[e] & found[e]);
        b_found = b_found | (next[e] & found[e]);
        a_slot = a_slot | ({5{first[e]}} & slot[e]);
        b_slot = b_slot | ({5{next[e]}} & slot[e]);
        a_dr = a_dr | ({4{first[e]}} & dr[e]);
        b_dr = b_dr | ({4{next[e]}} & dr[e]);
        a_offset = a_offset | ({4{first[e]}} & offset[e]);
        b_offset = b_offset | ({4{next[e]}} & offset[e]);
      end
    end

    // edge 6 registers
    // the gate also opens in reset, because two-state simulation sees no reset edge at time zero
    logic half_enable;

    assign half_enable = roi_valid[1] | ~rst_n;

    sl_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_enable),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    for (genvar c = 0; c < PHI_COLUMNS; c++) begin : g_column
      localparam int REGION = PHI_COLUMNS * h + c;

      logic       a_valid;
      logic       b_valid;
      logic       a_valid_6;
      logic       b_valid_6;
      logic [4:0] a_slot_6;
      logic [4:0] b_slot_6;
      logic [3:0] a_dr_6;
      logic [3:0] b_dr_6;
      logic [2:0] dphi_6;
      logic [8:0] a_address_6;
      logic [8:0] b_address_6;

      assign a_valid = a_found & column_found_5[c];
      assign b_valid = b_found & column_found_5[c];

      always_ff @(posedge half_clk or negedge rst_n) begin
        if (!rst_n) begin
          a_valid_6 <= 1'b0;
          b_valid_6 <= 1'b0;
        end else begin
          a_valid_6 <= a_valid;
          b_valid_6 <= b_valid;
        end
      end

      // an invalid candidate is all zero, which also keeps the regions' registers apart in synthesis
      always_ff @(posedge half_clk) begin
        a_slot_6 <= a_valid ? a_slot : 5'd0;
        b_slot_6 <= b_valid ? b_slot : 5'd0;
        a_dr_6 <= a_valid ? a_dr : 4'd0;
        b_dr_6 <= b_valid ? b_dr : 4'd0;
        dphi_6 <= column_dphi_5[c];
        a_address_6 <= a_valid ? {a_slot, a_offset} : 9'd0;
        b_address_6 <= b_valid ? {b_slot, b_offset} : 9'd0;
      end

      assign cand_a_valid[REGION] = a_valid_6;
      assign cand_b_valid[REGION] = b_valid_6;
      assign cand_a_slot[REGION] = a_slot_6;
      assign cand_b_slot[REGION] = b_slot_6;
      assign cand_a_dr[REGION] = a_dr_6;
      assign cand_b_dr[REGION] = b_dr_6;
      assign region_dphi[REGION] = dphi_6;
      assign window_address_a[REGION] = a_address_6;
      assign window_address_b[REGION] = b_address_6;
    end

    if (h == 0) begin : g_crossing
      always_ff @(posedge half_clk) begin
        roi_crossing <= crossing_5;
      end
    end
  end

endmodule
