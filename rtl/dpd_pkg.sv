// Abancay-DPD parameters

package dpd_pkg;

  // kernel memory, set from the tile's cell count at trial synthesis
  localparam int KERNEL_MEMORY = 5;

  // coefficient set
  localparam int COEF_WIDTH = 10;
  localparam int LINEAR_TAPS = 7;
  localparam int VOLTERRA_TERMS = KERNEL_MEMORY * (KERNEL_MEMORY + 1) / 2;
  localparam int TABLE_ENTRIES = 64;
  localparam int VOLTERRA_BASE = LINEAR_TAPS;
  localparam int TABLE_BASE = LINEAR_TAPS + VOLTERRA_TERMS;
  localparam int COEF_ENTRIES = LINEAR_TAPS + VOLTERRA_TERMS + TABLE_ENTRIES;
  localparam int COEF_ADDR_WIDTH = 7;

  // word and tile geometry
  localparam int SYMBOLS = 48;
  localparam int TILES = 8;
  localparam int LANES = 6;
  localparam int SLOTS = 8;
  localparam int SLOT_WIDTH = 2 * LANES + 2;
  localparam int SLOT_VALID = 2 * LANES;
  localparam int SLOT_COMMIT = 2 * LANES + 1;

  // boundary symbols
  localparam int PREV_SYMBOLS = (KERNEL_MEMORY - 1 > 3) ? KERNEL_MEMORY - 1 : 3;
  localparam int NEXT_SYMBOLS = 3;
  localparam int PREV_WIDTH = 2 * PREV_SYMBOLS + 1;
  localparam int NEXT_WIDTH = 2 * NEXT_SYMBOLS + 1;

  // feedthrough bus: eight slots, then the tail
  localparam int TAIL_BASE = SLOTS * SLOT_WIDTH;
  localparam int BUS_WIDTH = TAIL_BASE + NEXT_WIDTH;

  // coefficient write chain: valid, address, data
  localparam int CHAIN_WIDTH = 1 + COEF_ADDR_WIDTH + COEF_WIDTH;

  // scan chains: two per tile, two on clk and one on reg_clk in the top
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + 3;

  // outputs
  localparam int CODE_WIDTH = 8;
  localparam int CODE_ZERO = 128;

  // coefficient reset value: c[0] = 128, every other entry 0
  localparam int RESET_TAP = 3;
  localparam int RESET_TAP_VALUE = 128;

  // LMS capture
  localparam int CAPTURE_WORDS = 256;
  localparam int ERROR_SYMBOL_0 = 12;
  localparam int ERROR_SYMBOL_1 = 36;

endpackage
