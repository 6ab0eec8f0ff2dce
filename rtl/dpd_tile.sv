// Predistortion tile

module dpd_tile
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,
  input  logic                   west_rst_in,
  output logic                   east_rst_out,
  input  logic [BUS_WIDTH-1:0]   west_sym_in,
  output logic [BUS_WIDTH-1:0]   east_sym_out,
  input  logic [PREV_WIDTH-1:0]  west_prev_in,
  output logic [PREV_WIDTH-1:0]  east_prev_out,
  input  logic [NEXT_WIDTH-1:0]  east_next_in,
  output logic [NEXT_WIDTH-1:0]  west_next_out,
  input  logic [CHAIN_WIDTH-1:0] west_coef_in,
  output logic [CHAIN_WIDTH-1:0] east_coef_out,
  output logic [47:0]            dac_code
);

  localparam int LINEAR_WIDTH = COEF_WIDTH + 2;
  localparam int VOLTERRA_WIDTH = COEF_WIDTH + 4;
  localparam int TILE_WINDOW = PREV_SYMBOLS + LANES + NEXT_SYMBOLS;
  localparam int LANE_WINDOW = PREV_SYMBOLS + NEXT_SYMBOLS + 1;

  logic                                              rst;
  logic                                              commit;
  logic [TILE_WINDOW-1:0][1:0]                       window_symbol;
  logic [TILE_WINDOW-1:0]                            window_valid;
  logic [COEF_ENTRIES-1:0][COEF_WIDTH-1:0]           active;
  logic [LINEAR_TAPS-1:0][1:0][LINEAR_WIDTH-1:0]     linear_multiple;
  logic [VOLTERRA_TERMS-1:0][2:0][VOLTERRA_WIDTH-1:0] volterra_multiple;

  // reset chain
  always_ff @(posedge clk) begin
    rst <= west_rst_in;
  end

  assign east_rst_out = rst;

  // Tie off scan outputs because the chains are stitched after synthesis.
  assign scan_out = '0;

  dpd_tile_ft u_ft (
    .clk           (clk),
    .rst           (rst),
    .west_sym_in   (west_sym_in),
    .east_sym_out  (east_sym_out),
    .west_prev_in  (west_prev_in),
    .east_prev_out (east_prev_out),
    .east_next_in  (east_next_in),
    .west_next_out (west_next_out),
    .commit        (commit),
    .window_symbol (window_symbol),
    .window_valid  (window_valid)
  );

  dpd_coef_bank u_bank (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .west_coef_in  (west_coef_in),
    .east_coef_out (east_coef_out),
    .commit        (commit),
    .active        (active)
  );

  // Form the coefficient multiples once for all six lanes. They are read only by
  // the first compute stage, because the active bank can change under a later one.
  for (genvar e = 0; e < LINEAR_TAPS; e++) begin : g_linear
    logic [LINEAR_WIDTH-1:0] tap;

    assign tap = LINEAR_WIDTH'(signed'(active[e]));
    assign linear_multiple[e][0] = tap;
    assign linear_multiple[e][1] = tap + (tap << 1);
  end

  for (genvar v = 0; v < VOLTERRA_TERMS; v++) begin : g_volterra
    logic [VOLTERRA_WIDTH-1:0] kernel;

    assign kernel = VOLTERRA_WIDTH'(signed'(active[VOLTERRA_BASE+v]));
    assign volterra_multiple[v][0] = kernel;
    assign volterra_multiple[v][1] = kernel + (kernel << 1);
    assign volterra_multiple[v][2] = kernel + (kernel << 3);
  end

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    dpd_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .window_symbol     (window_symbol[j +: LANE_WINDOW]),
      .window_valid      (window_valid[j +: LANE_WINDOW]),
      .linear_multiple   (linear_multiple),
      .volterra_multiple (volterra_multiple),
      .table_entry       (active[TABLE_BASE +: TABLE_ENTRIES]),
      .code              (dac_code[CODE_WIDTH*j +: CODE_WIDTH])
    );
  end

endmodule
