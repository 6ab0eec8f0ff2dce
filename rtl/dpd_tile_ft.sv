// Tile feedthrough

module dpd_tile_ft
  import dpd_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic [BUS_WIDTH-1:0]                           west_sym_in,
  output logic [BUS_WIDTH-1:0]                           east_sym_out,
  input  logic [PREV_WIDTH-1:0]                          west_prev_in,
  output logic [PREV_WIDTH-1:0]                          east_prev_out,
  input  logic [NEXT_WIDTH-1:0]                          east_next_in,
  output logic [NEXT_WIDTH-1:0]                          west_next_out,
  output logic                                           commit,
  output logic [PREV_SYMBOLS+LANES+NEXT_SYMBOLS-1:0][1:0] window_symbol,
  output logic [PREV_SYMBOLS+LANES+NEXT_SYMBOLS-1:0]      window_valid
);

  logic [BUS_WIDTH-1:0]  bus_q;
  logic [SLOT_WIDTH-1:0] own_slot;
  logic [PREV_WIDTH-1:0] prev_q;
  logic [SLOT_VALID:0]   own_q;
  logic [NEXT_WIDTH-1:0] next_q;

  // feedthrough register
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_q <= '0;
    end else begin
      bus_q <= west_sym_in;
    end
  end

  assign own_slot = bus_q[SLOT_WIDTH-1:0];
  assign commit = own_slot[SLOT_COMMIT];

  // rotate one slot east, tail unchanged
  assign east_sym_out[TAIL_BASE-SLOT_WIDTH-1:0] = bus_q[TAIL_BASE-1:SLOT_WIDTH];
  assign east_sym_out[TAIL_BASE-1:TAIL_BASE-SLOT_WIDTH] = own_slot;
  assign east_sym_out[BUS_WIDTH-1:TAIL_BASE] = bus_q[BUS_WIDTH-1:TAIL_BASE];

  // boundary symbols for the neighbours
  assign east_prev_out = {own_slot[SLOT_VALID], own_slot[2*LANES-1 -: 2*PREV_SYMBOLS]};
  assign west_next_out = {own_slot[SLOT_VALID], own_slot[2*NEXT_SYMBOLS-1:0]};

  // boundary stage
  always_ff @(posedge clk) begin
    if (rst) begin
      prev_q <= '0;
      own_q <= '0;
      next_q <= '0;
    end else begin
      prev_q <= west_prev_in;
      own_q <= own_slot[SLOT_VALID:0];
      next_q <= east_next_in;
    end
  end

  // window, oldest symbol first
  assign window_symbol = {next_q[2*NEXT_SYMBOLS-1:0], own_q[2*LANES-1:0], prev_q[2*PREV_SYMBOLS-1:0]};
  assign window_valid = {{NEXT_SYMBOLS{next_q[2*NEXT_SYMBOLS]}}, {LANES{own_q[SLOT_VALID]}}, {PREV_SYMBOLS{prev_q[2*PREV_SYMBOLS]}}};

endmodule
