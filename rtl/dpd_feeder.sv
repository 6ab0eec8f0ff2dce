// Symbol feeder

module dpd_feeder
  import dpd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  tile_rst,
  input  logic [95:0]           sym_data,
  input  logic                  sym_valid,
  output logic                  sym_ready,
  input  logic                  commit_mark,
  output logic [95:0]           word_data,
  output logic                  word_valid,
  output logic [BUS_WIDTH-1:0]  west_sym,
  output logic [PREV_WIDTH-1:0] west_prev
);

  localparam int PREV_DEPTH = SLOTS + 2;
  localparam int PREV_BASE = 2 * (SYMBOLS - PREV_SYMBOLS);

  logic [95:0]           in_data;
  logic                  in_valid;
  logic                  in_commit;
  logic [TILES-1:0]      tile_reset_copy;
  logic [PREV_DEPTH-1:0][PREV_WIDTH-1:0] prev_pipe;

  // Register the word or a squelch word
  always_ff @(posedge clk) begin
    if (rst) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_commit <= 1'b0;
    end else begin
      in_data <= (sym_valid && sym_ready) ? sym_data : '0;
      in_valid <= sym_valid && sym_ready;
      in_commit <= commit_mark;
    end
  end

  assign word_data = in_data;
  assign word_valid = in_valid;

  // Copy the tile reset chain
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_reset_copy <= '1;
    end else begin
      tile_reset_copy <= {tile_reset_copy[TILES-2:0], tile_rst};
    end
  end

  // Raise ready after the last tile
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_ready <= 1'b0;
    end else begin
      sym_ready <= !tile_rst && (tile_reset_copy == '0);
    end
  end

  // Pre-skew slice k by 8-k cycles
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    localparam int DEPTH = SLOTS - k;

    logic [SLOT_WIDTH-1:0] slice;
    logic [DEPTH-1:0][SLOT_WIDTH-1:0] skew;

    assign slice = {in_commit, in_valid, in_data[12*k+11:12*k]};

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int stage = 0; stage < DEPTH; stage++) begin
          skew[stage] <= '0;
        end
      end else begin
        skew[0] <= slice;
        for (int stage = 1; stage < DEPTH; stage++) begin
          skew[stage] <= skew[stage-1];
        end
      end
    end

    assign west_sym[SLOT_WIDTH*k+SLOT_WIDTH-1:SLOT_WIDTH*k] = skew[DEPTH-1];
  end

  // Send the next word's tail unskewed
  assign west_sym[BUS_WIDTH-1:TAIL_BASE] = {in_valid, in_data[2*NEXT_SYMBOLS-1:0]};

  // Delay the previous word's last symbols
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < PREV_DEPTH; stage++) begin
        prev_pipe[stage] <= '0;
      end
    end else begin
      prev_pipe[0] <= {in_valid, in_data[95:PREV_BASE]};
      for (int stage = 1; stage < PREV_DEPTH; stage++) begin
        prev_pipe[stage] <= prev_pipe[stage-1];
      end
    end
  end

  assign west_prev = prev_pipe[PREV_DEPTH-1];

endmodule
