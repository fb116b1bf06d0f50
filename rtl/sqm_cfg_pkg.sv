// ---------------------------------------------------------------------------
// sqm_cfg_pkg.sv : engine size and shared constants
// ---------------------------------------------------------------------------
package sqm_cfg_pkg;

  // Size
  localparam int NUM_LANES        = 4;
  localparam int NUM_CH           = 4*NUM_LANES;
  localparam int SLOTS            = 4;
  localparam int LANE_W           = (NUM_LANES > 4) ? 3 : 2;
  localparam int CH_W             = (NUM_CH > 16) ? 5 : 4;

  // Histogram memory
  localparam int HIST_WORDS       = 512;
  localparam int HIST_ADDR_W      = 9;
  localparam int BINS             = 40;
  localparam int TYPES            = 3;
  localparam int WORDS_PER_CH     = TYPES*BINS;

  // Soft-reset and clear-pass lengths in clk cycles
  localparam int SOFT_RESET_LEN   = 32;
  localparam int CLEAR_LEN        = HIST_WORDS;

  // Sample FIFO
  localparam int FIFO_DEPTH       = 8;
  localparam int FIFO_PTR_W       = 4;
  localparam int FIFO_WORD_W      = 21;

  // Readout packet buffer, one entry is a header or a 64-bit word
  localparam int TX_DEPTH         = 4;
  localparam int TX_PTR_W         = 3;
  localparam int TX_ENTRY_W       = 65;

  // Lanes whose gather word gets one more register on the way
  localparam logic [NUM_LANES-1:0] FAR_LANES = NUM_LANES'(4'b0101);

  // Readout packet header kinds
  localparam logic [1:0] KIND_DUMP = 2'b01;
  localparam logic [1:0] KIND_HIST = 2'b10;

endpackage
