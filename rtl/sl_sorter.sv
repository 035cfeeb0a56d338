module sl_sorter
  import sl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             confirm_valid,
  input  logic [7:0][23:0] region_word,

  output logic [2:0]       sorter_valid,
  output logic [23:0]      cand_first,
  output logic [23:0]      cand_second
);

  localparam int PAIRS = REGIONS * (REGIONS - 1) / 2;
  localparam int ROW_LSB = CAND_ROI_LSB + 2;

  // bit of the pair (i, j), i < j, in the pairwise vectors
  function automatic int pair_index(int i, int j);
    return i * (2 * REGIONS - i - 1) / 2 + j - i - 1;
  endfunction

  // pipeline valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorter_valid <= '0;
    end else begin
      sorter_valid <= {sorter_valid[1:0], confirm_valid};
    end
  end

  // rank keys, valid words first
  logic [REGIONS-1:0][14:0] rank_key;

  for (genvar k = 0; k < REGIONS; k++) begin : g_key
    assign rank_key[k] = {region_word[k][CAND_VALID], region_word[k][CAND_INNER], region_word[k][CAND_TILE],
                          region_word[k][CAND_PT_LSB +: 4], ~region_word[k][CAND_ROI_LSB +: 8]};
  end

  // pairwise rank and adjacency
  logic [PAIRS-1:0] above_next;
  logic [PAIRS-1:0] adjacent_next;

  for (genvar i = 0; i < REGIONS; i++) begin : g_first
    for (genvar j = i + 1; j < REGIONS; j++) begin : g_second
      logic [6:0] row_difference;
      logic [2:0] column_difference;

      assign row_difference = {1'b0, region_word[i][ROW_LSB +: 6]} - {1'b0, region_word[j][ROW_LSB +: 6]};
      assign column_difference = {1'b0, region_word[i][CAND_ROI_LSB +: 2]} - {1'b0, region_word[j][CAND_ROI_LSB +: 2]};

      assign above_next[pair_index(i, j)] = rank_key[i] > rank_key[j];
      assign adjacent_next[pair_index(i, j)] = (row_difference == 7'd0 || row_difference == 7'd1 || row_difference == 7'h7f)
                                            && (column_difference == 3'd0 || column_difference == 3'd1 || column_difference == 3'h7);
    end
  end

  logic                     compare_clk;
  logic [REGIONS-1:0][23:0] word_13;
  logic [PAIRS-1:0]         above_13;
  logic [PAIRS-1:0]         adjacent_13;

  sl_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (confirm_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    word_13 <= region_word;
    above_13 <= above_next;
    adjacent_13 <= adjacent_next;
  end

  // full rank and adjacency matrices
  logic [REGIONS-1:0][REGIONS-1:0] beats;
  logic [REGIONS-1:0][REGIONS-1:0] near;
  logic [REGIONS-1:0]              valid;

  for (genvar i = 0; i < REGIONS; i++) begin : g_matrix
    assign valid[i] = word_13[i][CAND_VALID];

    for (genvar j = 0; j < REGIONS; j++) begin : g_entry
      if (i < j) begin : g_upper
        assign beats[i][j] = above_13[pair_index(i, j)];
        assign near[i][j] = adjacent_13[pair_index(i, j)];
      end else if (i > j) begin : g_lower
        assign beats[i][j] = !above_13[pair_index(j, i)];
        assign near[i][j] = adjacent_13[pair_index(j, i)];
      end else begin : g_diagonal
        assign beats[i][j] = 1'b1;
        assign near[i][j] = 1'b0;
      end
    end
  end

  // first and second selection
  logic [REGIONS-1:0] first;
  logic [REGIONS-1:0] near_first;
  logic [REGIONS-1:0] eligible;
  logic [REGIONS-1:0] second;
  logic [23:0]        first_next;
  logic [23:0]        second_next;

  for (genvar i = 0; i < REGIONS; i++) begin : g_select
    assign first[i] = valid[i] && &beats[i];
    assign near_first[i] = |(near[i] & first);
    assign eligible[i] = valid[i] && !first[i] && !near_first[i];
    assign second[i] = eligible[i] && &(beats[i] | ~eligible);
  end

  always_comb begin
    first_next = '0;
    second_next = '0;
    for (int k = 0; k < REGIONS; k++) begin
      first_next = first_next | (word_13[k] & {24{first[k]}});
      second_next = second_next | (word_13[k] & {24{second[k]}});
    end
  end

  logic        select_clk;
  logic [23:0] first_14;
  logic [23:0] second_14;

  sl_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (sorter_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    first_14 <= first_next;
    second_14 <= second_next;
  end

  // output registers, cleared in the cycle after each strobe
  // the gate is also open in reset, because two-state simulation sees no reset edge at time zero
  logic output_clk;

  sl_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sorter_valid[1] || sorter_valid[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_first <= '0;
      cand_second <= '0;
    end else if (sorter_valid[1]) begin
      cand_first <= first_14;
      cand_second <= second_14;
    end else begin
      cand_first <= '0;
      cand_second <= '0;
    end
  end

endmodule
