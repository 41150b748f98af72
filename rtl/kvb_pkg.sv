package kvb_pkg;

  // Sizes
  localparam int SLOTS = 4;
  localparam int BEATS_PER_HALF = 32;
  localparam int ROWS_PER_TILE = 16;
  localparam int MAX_TILES = 4;
  localparam int CONTEXT_BITS = 3;
  localparam int ADDRESS_BITS = 40;
  localparam int BLOCK_BITS = 29;

  // Descriptor fields
  localparam int DESC_K_BLOCK_LSB = 0;
  localparam int DESC_V_BLOCK_LSB = 29;
  localparam int DESC_TILES_LSB = 58;
  localparam int DESC_FIRST_PAGE = 60;
  localparam int DESC_LAST_PAGE = 61;

  // Score return fields
  localparam int SCORE_MAX_LSB = 0;
  localparam int SCORE_SUM_LSB = 32;
  localparam int SCORE_ROW_LSB = 64;
  localparam int SCORE_TILE_LSB = 68;
  localparam int SCORE_CONTEXT_LSB = 70;

  // Rescale fields
  localparam int RESCALE_A_LSB = 0;
  localparam int RESCALE_B_LSB = 32;
  localparam int RESCALE_SUM_LSB = 64;

  // Register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CREDITS = 12'h008;
  localparam logic [11:0] REG_AXI_ATTR = 12'h00c;
  localparam logic [11:0] REG_QUEUE = 12'h010;
  localparam logic [11:0] REG_RETIRED = 12'h014;
  localparam logic [11:0] REG_CONFIG = 12'h018;
  localparam logic [11:0] REG_APB_STATUS = 12'h0fc;

  localparam logic [7:0] VERSION = 8'h02;

  // AXI
  localparam logic [7:0] AXI_BURST_LENGTH = 8'd63;
  localparam logic [2:0] AXI_BEAT_SIZE = 3'b101;
  localparam logic [1:0] AXI_BURST_INCR = 2'b01;
  localparam logic [3:0] AXI_ID = 4'h0;

endpackage
