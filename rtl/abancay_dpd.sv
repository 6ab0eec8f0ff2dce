// Abancay-DPD top

module abancay_dpd
  import dpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic [95:0]            sym_data,
  input  logic                   sym_valid,
  output logic                   sym_ready,
  input  logic [15:0]            lb_err,
  input  logic                   lb_valid,
  output logic [383:0]           dac_code,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                               core_rst;
  logic                               reg_rst;
  logic                               reg_core_rst;
  logic [TILES:0]                     tile_rst_bus;
  logic [BUS_WIDTH-1:0]               sym_bus [TILES+1];
  logic [PREV_WIDTH-1:0]              prev_bus [TILES+1];
  logic [NEXT_WIDTH-1:0]              next_bus [TILES+1];
  logic [CHAIN_WIDTH-1:0]             coef_bus [TILES+1];
  logic [95:0]                        word_data;
  logic                               word_valid;
  logic                               commit_mark;
  logic                               commit_busy;
  logic [COEF_ENTRIES*COEF_WIDTH-1:0] coef_master;
  logic                               request_level;
  logic                               request_write;
  logic [11:0]                        request_addr;
  logic [13:0]                        request_wdata;
  logic                               ack_level;
  logic [31:0]                        read_data;
  logic                               lms_enable;
  logic [3:0]                         lms_mu;
  logic [5:0]                         lms_loop_delay;
  logic                               lms_busy;
  logic                               block_done;
  logic                               reg_coef_write;
  logic [COEF_ADDR_WIDTH-1:0]         reg_coef_entry;
  logic [COEF_WIDTH-1:0]              reg_coef_data;
  logic                               reg_coef_ready;
  logic                               reg_commit_request;
  logic                               engine_coef_write;
  logic [COEF_ADDR_WIDTH-1:0]         engine_coef_entry;
  logic [COEF_WIDTH-1:0]              engine_coef_data;
  logic                               engine_coef_ready;
  logic                               engine_commit_request;
  logic                               capture_start;
  logic [5:0]                         capture_loop_delay;
  logic                               capture_done;
  logic                               capture_read;
  logic [7:0]                         capture_addr;
  logic [95:0]                        capture_symbols;
  logic                               capture_sym_valid;
  logic [15:0]                        capture_err;
  logic                               capture_lb_valid;

  // Synchronize the resets
  dpd_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .core_rst     (core_rst),
    .tile_rst     (tile_rst_bus[0]),
    .reg_rst      (reg_rst),
    .reg_core_rst (reg_core_rst)
  );

  // Register and pre-skew the symbols
  dpd_feeder u_feeder (
    .clk         (clk),
    .rst         (core_rst),
    .tile_rst    (tile_rst_bus[0]),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .commit_mark (commit_mark),
    .word_data   (word_data),
    .word_valid  (word_valid),
    .west_sym    (sym_bus[0]),
    .west_prev   (prev_bus[0])
  );

  // Capture and adapt
  dpd_capture u_capture (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .lb_err         (lb_err),
    .lb_valid       (lb_valid),
    .start          (capture_start),
    .loop_delay     (capture_loop_delay),
    .done           (capture_done),
    .read           (capture_read),
    .read_addr      (capture_addr),
    .read_symbols   (capture_symbols),
    .read_sym_valid (capture_sym_valid),
    .read_err       (capture_err),
    .read_lb_valid  (capture_lb_valid)
  );

  dpd_lms u_lms (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .enable             (lms_enable),
    .mu                 (lms_mu),
    .loop_delay         (lms_loop_delay),
    .busy               (lms_busy),
    .block_done         (block_done),
    .capture_start      (capture_start),
    .capture_loop_delay (capture_loop_delay),
    .capture_done       (capture_done),
    .capture_read       (capture_read),
    .capture_addr       (capture_addr),
    .capture_symbols    (capture_symbols),
    .capture_sym_valid  (capture_sym_valid),
    .capture_err        (capture_err),
    .capture_lb_valid   (capture_lb_valid),
    .coef_master        (coef_master),
    .coef_write         (engine_coef_write),
    .coef_write_entry   (engine_coef_entry),
    .coef_write_data    (engine_coef_data),
    .coef_write_ready   (engine_coef_ready),
    .commit_request     (engine_commit_request),
    .commit_done        (commit_mark)
  );

  // Keep and broadcast the coefficients
  dpd_coef_master u_coef_master (
    .clk                   (clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .reg_write             (reg_coef_write),
    .reg_write_entry       (reg_coef_entry),
    .reg_write_data        (reg_coef_data),
    .reg_write_ready       (reg_coef_ready),
    .reg_commit_request    (reg_commit_request),
    .engine_write          (engine_coef_write),
    .engine_write_entry    (engine_coef_entry),
    .engine_write_data     (engine_coef_data),
    .engine_write_ready    (engine_coef_ready),
    .engine_commit_request (engine_commit_request),
    .commit_mark           (commit_mark),
    .commit_busy           (commit_busy),
    .coef_master           (coef_master),
    .west_coef             (coef_bus[0])
  );

  // Cross the register port
  dpd_regport u_regport (
    .reg_clk       (reg_clk),
    .rst           (reg_rst),
    .core_rst      (reg_core_rst),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request_level (request_level),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .ack_level     (ack_level),
    .read_data     (read_data)
  );

  dpd_regfile u_regfile (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .request_level    (request_level),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .ack_level        (ack_level),
    .read_data        (read_data),
    .lms_busy         (lms_busy),
    .block_done       (block_done),
    .lms_enable       (lms_enable),
    .lms_mu           (lms_mu),
    .lms_loop_delay   (lms_loop_delay),
    .coef_master      (coef_master),
    .coef_write       (reg_coef_write),
    .coef_write_entry (reg_coef_entry),
    .coef_write_data  (reg_coef_data),
    .coef_write_ready (reg_coef_ready),
    .commit_request   (reg_commit_request),
    .commit_done      (commit_mark),
    .commit_busy      (commit_busy)
  );

  // Chain the tiles west to east
  dpd_tile u_tile0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .west_rst_in   (tile_rst_bus[0]),
    .east_rst_out  (tile_rst_bus[1]),
    .west_sym_in   (sym_bus[0]),
    .east_sym_out  (sym_bus[1]),
    .west_prev_in  (prev_bus[0]),
    .east_prev_out (prev_bus[1]),
    .east_next_in  (next_bus[1]),
    .west_next_out (next_bus[0]),
    .west_coef_in  (coef_bus[0]),
    .east_coef_out (coef_bus[1]),
    .dac_code      (dac_code[47:0])
  );

  dpd_tile u_tile1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .west_rst_in   (tile_rst_bus[1]),
    .east_rst_out  (tile_rst_bus[2]),
    .west_sym_in   (sym_bus[1]),
    .east_sym_out  (sym_bus[2]),
    .west_prev_in  (prev_bus[1]),
    .east_prev_out (prev_bus[2]),
    .east_next_in  (next_bus[2]),
    .west_next_out (next_bus[1]),
    .west_coef_in  (coef_bus[1]),
    .east_coef_out (coef_bus[2]),
    .dac_code      (dac_code[95:48])
  );

  dpd_tile u_tile2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .west_rst_in   (tile_rst_bus[2]),
    .east_rst_out  (tile_rst_bus[3]),
    .west_sym_in   (sym_bus[2]),
    .east_sym_out  (sym_bus[3]),
    .west_prev_in  (prev_bus[2]),
    .east_prev_out (prev_bus[3]),
    .east_next_in  (next_bus[3]),
    .west_next_out (next_bus[2]),
    .west_coef_in  (coef_bus[2]),
    .east_coef_out (coef_bus[3]),
    .dac_code      (dac_code[143:96])
  );

  dpd_tile u_tile3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .west_rst_in   (tile_rst_bus[3]),
    .east_rst_out  (tile_rst_bus[4]),
    .west_sym_in   (sym_bus[3]),
    .east_sym_out  (sym_bus[4]),
    .west_prev_in  (prev_bus[3]),
    .east_prev_out (prev_bus[4]),
    .east_next_in  (next_bus[4]),
    .west_next_out (next_bus[3]),
    .west_coef_in  (coef_bus[3]),
    .east_coef_out (coef_bus[4]),
    .dac_code      (dac_code[191:144])
  );

  dpd_tile u_tile4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .west_rst_in   (tile_rst_bus[4]),
    .east_rst_out  (tile_rst_bus[5]),
    .west_sym_in   (sym_bus[4]),
    .east_sym_out  (sym_bus[5]),
    .west_prev_in  (prev_bus[4]),
    .east_prev_out (prev_bus[5]),
    .east_next_in  (next_bus[5]),
    .west_next_out (next_bus[4]),
    .west_coef_in  (coef_bus[4]),
    .east_coef_out (coef_bus[5]),
    .dac_code      (dac_code[239:192])
  );

  dpd_tile u_tile5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .west_rst_in   (tile_rst_bus[5]),
    .east_rst_out  (tile_rst_bus[6]),
    .west_sym_in   (sym_bus[5]),
    .east_sym_out  (sym_bus[6]),
    .west_prev_in  (prev_bus[5]),
    .east_prev_out (prev_bus[6]),
    .east_next_in  (next_bus[6]),
    .west_next_out (next_bus[5]),
    .west_coef_in  (coef_bus[5]),
    .east_coef_out (coef_bus[6]),
    .dac_code      (dac_code[287:240])
  );

  dpd_tile u_tile6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .west_rst_in   (tile_rst_bus[6]),
    .east_rst_out  (tile_rst_bus[7]),
    .west_sym_in   (sym_bus[6]),
    .east_sym_out  (sym_bus[7]),
    .west_prev_in  (prev_bus[6]),
    .east_prev_out (prev_bus[7]),
    .east_next_in  (next_bus[7]),
    .west_next_out (next_bus[6]),
    .west_coef_in  (coef_bus[6]),
    .east_coef_out (coef_bus[7]),
    .dac_code      (dac_code[335:288])
  );

  dpd_tile u_tile7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .west_rst_in   (tile_rst_bus[7]),
    .east_rst_out  (tile_rst_bus[8]),
    .west_sym_in   (sym_bus[7]),
    .east_sym_out  (sym_bus[8]),
    .west_prev_in  (prev_bus[7]),
    .east_prev_out (prev_bus[8]),
    .east_next_in  (next_bus[8]),
    .west_next_out (next_bus[7]),
    .west_coef_in  (coef_bus[7]),
    .east_coef_out (coef_bus[8]),
    .dac_code      (dac_code[383:336])
  );

  // Tie tile 7's tail back to its next symbols
  assign next_bus[TILES] = sym_bus[TILES][BUS_WIDTH-1:TAIL_BASE];

  // Leave the top chains to scan stitching
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

endmodule
