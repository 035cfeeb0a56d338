package sl_model_pkg;

  typedef struct packed {
    logic [191:0] wire_l0;
    logic [191:0] wire_l1;
    logic [191:0] wire_l2;
    logic [191:0] wire_pivot;
    logic [95:0] strip_l0;
    logic [95:0] strip_l1;
    logic [95:0] strip_pivot;
    logic [23:0] inner_map;
    logic [7:0] inner_tile;
  } crossing_t;

  // intermediate results
  typedef struct packed {
    bit found;
    int offset;
  } offset_t;

  typedef struct packed {
    bit valid;
    int channel;
    int offset;
  } best_t;

  typedef struct packed {
    bit valid;
    int roi;
    int slot;
    int dr;
    int dphi;
    int pt;
    bit band;
    bit inner;
    bit tile;
  } candidate_t;

  // geometry
  localparam int WIRE_CHANNELS = 192;
  localparam int STRIP_CHANNELS = 96;
  localparam int WIRE_WINDOW = 7;
  localparam int STRIP_WINDOW = 3;
  localparam int ROWS = 37;
  localparam int COLUMNS = 4;
  localparam int REGIONS = 8;
  localparam int HALF_ROWS = 19;
  localparam int MASK_WORDS = 33;

  // address map
  localparam logic [31:0] ID_VALUE = 32'h534C_0200;
  localparam logic [3:0] OUTPUT_THRESHOLD_RESET = 4'd1;
  localparam logic [3:0] BAND_THRESHOLD_RESET = 4'd8;

  class sl_model;

    logic [31:0]   window_map [8][512];
    logic [31:0]   confirm_map [512];
    logic [1055:0] channel_mask;
    logic [3:0]    output_threshold;
    logic [3:0]    band_threshold;
    logic [15:0]   overrun_count;
    logic [15:0]   crossing_count;

    // crossing number of the next accepted strobe, kept apart from the
    // crossing counter because a status write clears only the counter
    logic [1:0]    next_crossing;

    // results of the last evaluate call
    bit         wire_hits [4][WIRE_CHANNELS];
    bit         strip_hits [3][STRIP_CHANNELS];
    offset_t    wire_nearest [3][WIRE_CHANNELS];
    offset_t    strip_nearest [2][STRIP_CHANNELS];
    offset_t    wire_coincidence [WIRE_CHANNELS];
    offset_t    strip_coincidence [STRIP_CHANNELS];
    best_t      row_best [ROWS];
    best_t      column_best [COLUMNS];
    candidate_t region_a [REGIONS];
    candidate_t region_b [REGIONS];
    candidate_t region_best [REGIONS];
    int         rank_order [REGIONS];
    int         rank_count;
    bit         survivor [REGIONS];
    int         first_region;
    int         second_region;
    logic [23:0] first_word;
    logic [23:0] second_word;

    function new();
      foreach (window_map[m, w]) window_map[m][w] = '0;
      foreach (confirm_map[w]) confirm_map[w] = '0;
      core_reset();
    endfunction

    function void core_reset();
      channel_mask = '0;
      output_threshold = OUTPUT_THRESHOLD_RESET;
      band_threshold = BAND_THRESHOLD_RESET;
      overrun_count = '0;
      crossing_count = '0;
      next_crossing = '0;
    endfunction

    function void count_crossing();
      crossing_count = crossing_count + 16'd1;
      next_crossing = next_crossing + 2'd1;
    endfunction

    function void count_overrun();
      if (overrun_count != 16'hFFFF)
        overrun_count = overrun_count + 16'd1;
    endfunction

    // geometry helpers
    static function int row_first_channel(int row);
      return (row < 30) ? 5 * row : 150 + 6 * (row - 30);
    endfunction

    static function int row_channels(int row);
      return (row < 30) ? 5 : 6;
    endfunction

    static function int region_of(int row, int column);
      return 4 * (row / HALF_ROWS) + column;
    endfunction

    static function int slot_of(int row);
      return row - HALF_ROWS * (row / HALF_ROWS);
    endfunction

    static function int magnitude(int value);
      return (value < 0) ? -value : value;
    endfunction

    static function bit adjacent(int roi_1, int roi_2);
      return magnitude(roi_1 / 4 - roi_2 / 4) <= 1 && magnitude(roi_1 % 4 - roi_2 % 4) <= 1;
    endfunction

    // masked hits
    function void load_hits(input crossing_t c);
      for (int n = 0; n < WIRE_CHANNELS; n++) begin
        wire_hits[0][n] = (c.wire_l0[n] === 1'b1) && (channel_mask[n] !== 1'b1);
        wire_hits[1][n] = (c.wire_l1[n] === 1'b1) && (channel_mask[192 + n] !== 1'b1);
        wire_hits[2][n] = (c.wire_l2[n] === 1'b1) && (channel_mask[384 + n] !== 1'b1);
        wire_hits[3][n] = (c.wire_pivot[n] === 1'b1) && (channel_mask[576 + n] !== 1'b1);
      end

      for (int n = 0; n < STRIP_CHANNELS; n++) begin
        strip_hits[0][n] = (c.strip_l0[n] === 1'b1) && (channel_mask[768 + n] !== 1'b1);
        strip_hits[1][n] = (c.strip_l1[n] === 1'b1) && (channel_mask[864 + n] !== 1'b1);
        strip_hits[2][n] = (c.strip_pivot[n] === 1'b1) && (channel_mask[960 + n] !== 1'b1);
      end
    endfunction

    function bit wire_hit(int layer, int channel);
      if (channel < 0 || channel >= WIRE_CHANNELS) return 0;
      return wire_hits[layer][channel];
    endfunction

    function bit strip_hit(int layer, int channel);
      if (channel < 0 || channel >= STRIP_CHANNELS) return 0;
      return strip_hits[layer][channel];
    endfunction

    // nearest hit
    function void find_nearest();
      for (int layer = 0; layer < 3; layer++)
        for (int p = 0; p < WIRE_CHANNELS; p++) begin
          wire_nearest[layer][p] = '0;
          for (int distance = 0; distance <= WIRE_WINDOW; distance++) begin
            if (wire_nearest[layer][p].found) break;
            if (wire_hit(layer, p - distance))
              wire_nearest[layer][p] = '{found: 1'b1, offset: -distance};
            else if (wire_hit(layer, p + distance))
              wire_nearest[layer][p] = '{found: 1'b1, offset: distance};
          end
        end

      for (int layer = 0; layer < 2; layer++)
        for (int q = 0; q < STRIP_CHANNELS; q++) begin
          strip_nearest[layer][q] = '0;
          for (int distance = 0; distance <= STRIP_WINDOW; distance++) begin
            if (strip_nearest[layer][q].found) break;
            if (strip_hit(layer, q - distance))
              strip_nearest[layer][q] = '{found: 1'b1, offset: -distance};
            else if (strip_hit(layer, q + distance))
              strip_nearest[layer][q] = '{found: 1'b1, offset: distance};
          end
        end
    endfunction

    // coincidences
    function void find_coincidences();
      for (int p = 0; p < WIRE_CHANNELS; p++) begin
        int layers_found;

        wire_coincidence[p] = '0;
        layers_found = 0;
        for (int layer = 0; layer < 3; layer++)
          if (wire_nearest[layer][p].found) layers_found++;

        if (wire_hits[3][p] && layers_found >= 2) begin
          wire_coincidence[p].found = 1'b1;
          for (int layer = 2; layer >= 0; layer--)
            if (wire_nearest[layer][p].found)
              wire_coincidence[p].offset = wire_nearest[layer][p].offset;
        end
      end

      for (int q = 0; q < STRIP_CHANNELS; q++) begin
        strip_coincidence[q] = '0;
        if (strip_hits[2][q]) begin
          if (strip_nearest[0][q].found)
            strip_coincidence[q] = '{found: 1'b1, offset: strip_nearest[0][q].offset};
          else if (strip_nearest[1][q].found)
            strip_coincidence[q] = '{found: 1'b1, offset: strip_nearest[1][q].offset};
        end
      end
    endfunction

    // best per row and column
    function void find_row_and_column_bests();
      for (int r = 0; r < ROWS; r++) begin
        row_best[r] = '0;
        for (int p = row_first_channel(r); p < row_first_channel(r) + row_channels(r); p++)
          if (wire_coincidence[p].found &&
              (!row_best[r].valid || magnitude(wire_coincidence[p].offset) < magnitude(row_best[r].offset)))
            row_best[r] = '{valid: 1'b1, channel: p, offset: wire_coincidence[p].offset};
      end

      for (int c = 0; c < COLUMNS; c++) begin
        column_best[c] = '0;
        for (int q = 24 * c; q < 24 * c + 24; q++)
          if (strip_coincidence[q].found &&
              (!column_best[c].valid || magnitude(strip_coincidence[q].offset) < magnitude(column_best[c].offset)))
            column_best[c] = '{valid: 1'b1, channel: q, offset: strip_coincidence[q].offset};
      end
    endfunction

    // candidates A and B per region
    function bit roi_qualifies(int roi);
      return row_best[roi / 4].valid && column_best[roi % 4].valid;
    endfunction

    function bit roi_before(int roi_1, int roi_2);
      int size_1 = magnitude(row_best[roi_1 / 4].offset);
      int size_2 = magnitude(row_best[roi_2 / 4].offset);
      return size_1 < size_2 || (size_1 == size_2 && roi_1 < roi_2);
    endfunction

    function candidate_t roi_candidate(int roi);
      candidate_t candidate = '0;
      candidate.valid = 1'b1;
      candidate.roi = roi;
      candidate.slot = slot_of(roi / 4);
      candidate.dr = row_best[roi / 4].offset;
      candidate.dphi = column_best[roi % 4].offset;
      return candidate;
    endfunction

    function void form_regions();
      for (int k = 0; k < REGIONS; k++) begin
        region_a[k] = '0;
        region_b[k] = '0;

        for (int r = 0; r < ROWS; r++) begin
          int roi = 4 * r + k % 4;
          if (region_of(r, k % 4) != k || !roi_qualifies(roi)) continue;
          if (!region_a[k].valid || roi_before(roi, region_a[k].roi))
            region_a[k] = roi_candidate(roi);
        end

        for (int r = 0; r < ROWS; r++) begin
          int roi = 4 * r + k % 4;
          if (region_of(r, k % 4) != k || !roi_qualifies(roi)) continue;
          if (region_a[k].valid && roi == region_a[k].roi) continue;
          if (!region_b[k].valid || roi_before(roi, region_b[k].roi))
            region_b[k] = roi_candidate(roi);
        end
      end
    endfunction

    // window lookup
    function int window_pt(int region, candidate_t candidate);
      logic [31:0] word = window_map[region][candidate.slot * 16 + candidate.dr + 7];
      return int'(word[4 * (candidate.dphi + 4) +: 4]);
    endfunction

    function bit passes_thresholds(candidate_t candidate);
      return candidate.valid && candidate.pt != 0 && candidate.pt >= int'(output_threshold);
    endfunction

    function void look_up_windows();
      for (int k = 0; k < REGIONS; k++) begin
        if (region_a[k].valid) region_a[k].pt = window_pt(k, region_a[k]);
        if (region_b[k].valid) region_b[k].pt = window_pt(k, region_b[k]);

        region_best[k] = '0;
        if (passes_thresholds(region_a[k]) &&
            (!passes_thresholds(region_b[k]) || region_a[k].pt >= region_b[k].pt))
          region_best[k] = region_a[k];
        else if (passes_thresholds(region_b[k]))
          region_best[k] = region_b[k];

        if (region_best[k].valid)
          region_best[k].band = region_best[k].pt >= int'(band_threshold);
      end
    endfunction

    // confirmation
    static function int confirm_address(int region, candidate_t candidate);
      return region * 64 + candidate.slot * 2 + int'(candidate.band);
    endfunction

    function void confirm(input logic [23:0] inner_map, input logic [7:0] inner_tile);
      for (int k = 0; k < REGIONS; k++) begin
        logic [31:0] word;
        if (!region_best[k].valid) continue;
        word = confirm_map[confirm_address(k, region_best[k])];
        region_best[k].inner = (word[23:0] & inner_map) != '0;
        region_best[k].tile = (word[31:24] & inner_tile) != '0;
      end
    endfunction

    // duplicates and sorting
    static function int level(candidate_t candidate);
      return 2 * int'(candidate.inner) + int'(candidate.tile);
    endfunction

    static function bit ranks_above(candidate_t one, candidate_t other);
      if (level(one) != level(other)) return level(one) > level(other);
      if (one.pt != other.pt) return one.pt > other.pt;
      return one.roi < other.roi;
    endfunction

    function void rank_region_bests();
      bit taken [REGIONS];

      rank_count = 0;
      foreach (taken[k]) taken[k] = !region_best[k].valid;
      forever begin
        int best = -1;
        for (int k = 0; k < REGIONS; k++)
          if (!taken[k] && (best < 0 || ranks_above(region_best[k], region_best[best])))
            best = k;
        if (best < 0) break;
        taken[best] = 1'b1;
        rank_order[rank_count] = best;
        rank_count++;
      end
      for (int i = rank_count; i < REGIONS; i++) rank_order[i] = -1;
    endfunction

    function void remove_duplicates();
      foreach (survivor[k]) survivor[k] = 1'b0;
      for (int i = 0; i < rank_count; i++) begin
        int k = rank_order[i];
        survivor[k] = 1'b1;
        for (int j = 0; j < i; j++)
          if (survivor[rank_order[j]] && adjacent(region_best[rank_order[j]].roi, region_best[k].roi))
            survivor[k] = 1'b0;
      end
    endfunction

    function logic [23:0] candidate_word(candidate_t candidate, logic [1:0] crossing_number);
      logic [7:0] roi = 8'(candidate.roi);
      logic [3:0] pt = 4'(candidate.pt);
      logic [3:0] dr = 4'(candidate.dr);
      logic [2:0] dphi = 3'(candidate.dphi);
      return {1'b1, roi, pt, candidate.inner, candidate.tile, dr, dphi, crossing_number};
    endfunction

    function void select_outputs(input logic [1:0] crossing_number);
      first_region = -1;
      second_region = -1;
      if (rank_count > 0) first_region = rank_order[0];

      for (int i = 1; i < rank_count; i++)
        if (second_region < 0 &&
            !adjacent(region_best[rank_order[i]].roi, region_best[first_region].roi))
          second_region = rank_order[i];

      first_word = (first_region < 0) ? '0 : candidate_word(region_best[first_region], crossing_number);
      second_word = (second_region < 0) ? '0 : candidate_word(region_best[second_region], crossing_number);
    endfunction

    function void evaluate(input crossing_t c, input logic [1:0] crossing_number,
                           output logic [23:0] first, output logic [23:0] second);
      load_hits(c);
      find_nearest();
      find_coincidences();
      find_row_and_column_bests();
      form_regions();
      look_up_windows();
      confirm(c.inner_map, c.inner_tile);
      rank_region_bests();
      remove_duplicates();
      select_outputs(crossing_number);
      first = first_word;
      second = second_word;
    endfunction

    // ring registers
    function void write_register(input logic [15:0] address, input logic [31:0] data, output bit error);
      int location = int'(address);

      error = 1'b0;
      if (location == 'h0001) begin
        output_threshold = data[3:0];
        band_threshold = data[7:4];
      end else if (location == 'h0002) begin
        overrun_count = '0;
        crossing_count = '0;
      end else if (location >= 'h0100 && location < 'h0100 + MASK_WORDS)
        channel_mask[32 * (location - 'h0100) +: 32] = data;
      else if (location >= 'h1000 && location <= 'h1FFF)
        window_map[(location - 'h1000) / 512][location % 512] = data;
      else if (location >= 'h2000 && location <= 'h27FF)
        confirm_map[location % 512] = data;
      else
        error = 1'b1;
    endfunction

    // data is zero on an error, for which the read data register is not defined
    function void read_register(input logic [15:0] address, output logic [31:0] data, output bit error);
      int location = int'(address);

      error = 1'b0;
      data = '0;
      if (location == 'h0000)
        data = ID_VALUE;
      else if (location == 'h0001)
        data = {24'd0, band_threshold, output_threshold};
      else if (location == 'h0002)
        data = {crossing_count, overrun_count};
      else if (location >= 'h0100 && location < 'h0100 + MASK_WORDS)
        data = channel_mask[32 * (location - 'h0100) +: 32];
      else if (location >= 'h1000 && location <= 'h1FFF)
        data = window_map[(location - 'h1000) / 512][location % 512];
      else if (location >= 'h2000 && location <= 'h27FF)
        data = confirm_map[location % 512];
      else
        error = 1'b1;
    endfunction

    // debug access to the last crossing
    function offset_t nearest_wire(int layer, int pivot);
      return wire_nearest[layer][pivot];
    endfunction

    function offset_t nearest_strip(int layer, int pivot);
      return strip_nearest[layer][pivot];
    endfunction

    function offset_t coincidence_wire(int pivot);
      return wire_coincidence[pivot];
    endfunction

    function offset_t coincidence_strip(int pivot);
      return strip_coincidence[pivot];
    endfunction

    function best_t best_of_row(int row);
      return row_best[row];
    endfunction

    function best_t best_of_column(int column);
      return column_best[column];
    endfunction

    function candidate_t candidate_a(int region);
      return region_a[region];
    endfunction

    function candidate_t candidate_b(int region);
      return region_b[region];
    endfunction

    function candidate_t best_of_region(int region);
      return region_best[region];
    endfunction

    static function string describe_candidate(candidate_t candidate, bit confirmed);
      string text;
      if (!candidate.valid) return "none";
      text = $sformatf("roi %0d (row %0d column %0d) slot %0d dR %0d dphi %0d pt %0d",
                       candidate.roi, candidate.roi / 4, candidate.roi % 4, candidate.slot,
                       candidate.dr, candidate.dphi, candidate.pt);
      if (confirmed)
        text = {text, $sformatf(" band %0d inner %0d tile %0d", candidate.band, candidate.inner, candidate.tile)};
      return text;
    endfunction

    function string describe();
      string text = "";

      for (int p = 0; p < WIRE_CHANNELS; p++)
        if (wire_coincidence[p].found)
          text = {text, $sformatf("wire pivot %0d: dR %0d (l0 %s l1 %s l2 %s)\n", p,
                                  wire_coincidence[p].offset, describe_offset(wire_nearest[0][p]),
                                  describe_offset(wire_nearest[1][p]), describe_offset(wire_nearest[2][p]))};
      for (int q = 0; q < STRIP_CHANNELS; q++)
        if (strip_coincidence[q].found)
          text = {text, $sformatf("strip pivot %0d: dphi %0d (l0 %s l1 %s)\n", q,
                                  strip_coincidence[q].offset, describe_offset(strip_nearest[0][q]),
                                  describe_offset(strip_nearest[1][q]))};

      for (int r = 0; r < ROWS; r++)
        if (row_best[r].valid)
          text = {text, $sformatf("row %0d: channel %0d dR %0d\n", r, row_best[r].channel, row_best[r].offset)};
      for (int c = 0; c < COLUMNS; c++)
        if (column_best[c].valid)
          text = {text, $sformatf("column %0d: channel %0d dphi %0d\n", c, column_best[c].channel,
                                  column_best[c].offset)};

      for (int k = 0; k < REGIONS; k++)
        if (region_a[k].valid)
          text = {text, $sformatf("region %0d: A %s\n           B %s\n           best %s\n", k,
                                  describe_candidate(region_a[k], 0), describe_candidate(region_b[k], 0),
                                  describe_candidate(region_best[k], 1))};

      text = {text, "rank"};
      for (int i = 0; i < rank_count; i++) begin
        text = {text, $sformatf(" %0d", rank_order[i])};
        if (!survivor[rank_order[i]]) text = {text, " (removed)"};
      end
      text = {text, $sformatf("\nfirst %06h second %06h\n", first_word, second_word)};
      return text;
    endfunction

    static function string describe_offset(offset_t value);
      return value.found ? $sformatf("%0d", value.offset) : "-";
    endfunction

  endclass

endpackage
