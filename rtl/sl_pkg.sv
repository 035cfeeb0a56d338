package sl_pkg;

  // sector geometry
  localparam int WIRE_CHANNELS = 192;
  localparam int STRIP_CHANNELS = 96;
  localparam int WIRE_WINDOW = 7;
  localparam int STRIP_WINDOW = 3;
  localparam int MASK_BITS = 4 * WIRE_CHANNELS + 3 * STRIP_CHANNELS;
  localparam int MASK_WORDS = MASK_BITS / 32;

  // RoI map
  localparam int R_ROWS = 37;
  localparam int PHI_COLUMNS = 4;
  localparam int ROIS = R_ROWS * PHI_COLUMNS;
  localparam int REGIONS = 8;
  localparam int HALF_ROWS = 19;
  localparam int STRIPS_PER_COLUMN = STRIP_CHANNELS / PHI_COLUMNS;

  // mask bit offsets per layer
  localparam int MASK_WIRE_L0 = 0;
  localparam int MASK_WIRE_L1 = 192;
  localparam int MASK_WIRE_L2 = 384;
  localparam int MASK_WIRE_PIVOT = 576;
  localparam int MASK_STRIP_L0 = 768;
  localparam int MASK_STRIP_L1 = 864;
  localparam int MASK_STRIP_PIVOT = 960;

  // candidate word
  localparam int CAND_BITS = 24;
  localparam int CAND_VALID = 23;
  localparam int CAND_ROI_LSB = 15;
  localparam int CAND_PT_LSB = 11;
  localparam int CAND_INNER = 10;
  localparam int CAND_TILE = 9;
  localparam int CAND_DR_LSB = 5;
  localparam int CAND_DPHI_LSB = 2;

  // ring commands and status codes
  localparam logic [3:0] COMMAND_WRITE = 4'h1;
  localparam logic [3:0] COMMAND_READ = 4'h2;
  localparam logic [3:0] COMMAND_FETCH = 4'h3;
  localparam logic [3:0] STATUS_ACCEPTED = 4'h1;
  localparam logic [3:0] STATUS_REFUSED = 4'h2;
  localparam logic [3:0] STATUS_UNKNOWN = 4'h3;
  localparam logic [3:0] STATUS_NONE = 4'h8;
  localparam logic [3:0] STATUS_BUSY = 4'h9;
  localparam logic [3:0] STATUS_DONE = 4'hA;
  localparam logic [3:0] STATUS_ERROR = 4'hB;
  localparam logic [3:0] STATUS_ABORTED = 4'hC;

  // register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_MASK = 16'h0100;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h1000;
  localparam logic [15:0] ADDRESS_CONFIRM = 16'h2000;
  // id register: block code and major revision in the logic, minor revision
  // from the tie cells of sl_revision, which a metal-only change can rewire
  localparam logic [15:0] BLOCK_CODE = 16'h534C;
  localparam logic [7:0] REVISION_MAJOR = 8'h02;
  localparam logic [7:0] REVISION_MINOR = 8'h00;
  localparam logic [3:0] OUTPUT_THRESHOLD_RESET = 4'd1;
  localparam logic [3:0] BAND_THRESHOLD_RESET = 4'd8;

  function automatic int row_first_channel(int row);
    return (row < 30) ? 5 * row : 150 + 6 * (row - 30);
  endfunction

  function automatic int row_channels(int row);
    return (row < 30) ? 5 : 6;
  endfunction

  function automatic int region_rows(int region);
    return (region < 4) ? HALF_ROWS : R_ROWS - HALF_ROWS;
  endfunction

  function automatic int region_first_row(int region);
    return (region < 4) ? 0 : HALF_ROWS;
  endfunction

  function automatic int region_column(int region);
    return region % 4;
  endfunction

endpackage
