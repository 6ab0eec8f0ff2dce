// Coefficient bank

module dpd_coef_bank
  import dpd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic [CHAIN_WIDTH-1:0]                 west_coef_in,
  output logic [CHAIN_WIDTH-1:0]                 east_coef_out,
  input  logic                                   commit,
  output logic [COEF_ENTRIES-1:0][COEF_WIDTH-1:0] active
);

  logic [CHAIN_WIDTH-1:0]                 chain_q;
  logic                                   write_valid;
  logic [COEF_ADDR_WIDTH-1:0]             write_address;
  logic [COEF_WIDTH-1:0]                  write_data;
  logic                                   active_enable;

  // write chain register
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_q <= '0;
    end else begin
      chain_q <= west_coef_in;
    end
  end

  assign east_coef_out = chain_q;
  assign write_valid = chain_q[CHAIN_WIDTH-1];
  assign write_address = chain_q[COEF_WIDTH +: COEF_ADDR_WIDTH];
  assign write_data = chain_q[COEF_WIDTH-1:0];

  // Keep reset in every gate enable so that both banks reach the reset set.
  assign active_enable = rst | commit;

  // shadow and active entries
  for (genvar e = 0; e < COEF_ENTRIES; e++) begin : g_entry
    localparam logic [COEF_WIDTH-1:0] RESET_VALUE = (e == RESET_TAP) ? COEF_WIDTH'(RESET_TAP_VALUE) : '0;

    logic                  shadow_enable;
    logic                  shadow_clk;
    logic                  active_clk;
    logic [COEF_WIDTH-1:0] shadow_q;
    logic [COEF_WIDTH-1:0] active_q;

    assign shadow_enable = rst | (write_valid & (write_address == COEF_ADDR_WIDTH'(e)));

    dpd_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_enable),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst) begin
        shadow_q <= RESET_VALUE;
      end else begin
        shadow_q <= write_data;
      end
    end

    dpd_clock_gate u_active_gate (
      .clk       (clk),
      .enable    (active_enable),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (rst) begin
        active_q <= RESET_VALUE;
      end else begin
        active_q <= shadow_q;
      end
    end

    assign active[e] = active_q;
  end

endmodule
