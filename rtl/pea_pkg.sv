// ----------------------------------------------------------------------
// pea_pkg.sv
// Tile-wide constants and register addresses
// ----------------------------------------------------------------------

package pea_pkg;

  // Array size
  localparam int LANES       = 2;
  localparam int PE_ROWS     = 4;
  localparam int COLUMNS     = 4;
  localparam int GROUP       = PE_ROWS * LANES;
  localparam int ROW_LANES   = PE_ROWS * LANES;
  localparam int LANE_BITS   = (LANES > 2) ? 2 : 1;
  localparam int FILTER_BITS = 4;

  // PE window and buffers
  localparam int DEPTH         = 32;
  localparam int TEMPLATE_FIFO = 8;
  localparam int PIXEL_FIFO    = 8;
  localparam int RESULT_QUEUE  = 4;
  localparam int DESC_QUEUE    = 2;
  localparam int SCALE_FIFO    = 2;
  localparam int WEIGHT_WORDS  = 18;

  // Load port targets
  localparam logic [1:0] DEST_TEMPLATE = 2'd0;
  localparam logic [1:0] DEST_FILTER   = 2'd1;
  localparam logic [1:0] DEST_TABLE    = 2'd2;

  // Register addresses
  localparam logic [7:0] REG_CTRL        = 8'h00;
  localparam logic [7:0] REG_LAYER       = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_DROPS       = 8'h0C;
  localparam logic [7:0] REG_PERF_CYCLES = 8'h10;
  localparam logic [7:0] REG_PERF_MACS   = 8'h14;
  localparam logic [7:0] REG_PERF_STARVE = 8'h18;
  localparam logic [7:0] REG_PERF_OFFER  = 8'h1C;
  localparam logic [7:0] REG_PERF_QUAD   = 8'h20;
  localparam logic [7:0] REG_COUNT0      = 8'h24;
  localparam logic [7:0] REG_FMAP        = 8'h34;
  localparam logic [7:0] REG_DEAL0       = 8'h38;
  localparam logic [7:0] REG_ROWLAST0    = 8'h48;
  localparam logic [7:0] REG_LAYERS      = 8'h58;
  localparam logic [7:0] REG_ID          = 8'h7C;

  localparam logic [31:0] TILE_ID = 32'h5045_4100 | LANES;

endpackage
