// Coefficient master copy

module dpd_coef_master
  import dpd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                reg_write,
  input  logic [COEF_ADDR_WIDTH-1:0]          reg_write_entry,
  input  logic [COEF_WIDTH-1:0]               reg_write_data,
  output logic                                reg_write_ready,
  input  logic                                reg_commit_request,
  input  logic                                engine_write,
  input  logic [COEF_ADDR_WIDTH-1:0]          engine_write_entry,
  input  logic [COEF_WIDTH-1:0]               engine_write_data,
  output logic                                engine_write_ready,
  input  logic                                engine_commit_request,
  output logic                                commit_mark,
  output logic                                commit_busy,
  output logic [COEF_ENTRIES*COEF_WIDTH-1:0]  coef_master,
  output logic [CHAIN_WIDTH-1:0]              west_coef
);

  localparam int COMMIT_HOLDOFF = 10;

  logic [3:0]                 holdoff_count;
  logic                       holdoff;
  logic                       engine_take;
  logic                       reg_take;
  logic                       write_take;
  logic [COEF_ADDR_WIDTH-1:0] write_entry;
  logic [COEF_WIDTH-1:0]      write_data;
  logic                       chain_valid;
  logic [COEF_ADDR_WIDTH-1:0] chain_entry;
  logic [COEF_WIDTH-1:0]      chain_data;
  logic                       chain_clk;

  // Hold writes back after a marked word
  assign holdoff = holdoff_count != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= 4'd0;
    end else if (commit_mark) begin
      holdoff_count <= 4'(COMMIT_HOLDOFF);
    end else if (holdoff) begin
      holdoff_count <= holdoff_count - 4'd1;
    end
  end

  // Arbitrate writes, engine first
  assign engine_write_ready = !holdoff;
  assign reg_write_ready = !holdoff && !engine_write;
  assign engine_take = engine_write && !holdoff;
  assign reg_take = reg_write && reg_write_ready;
  assign write_take = engine_take || reg_take;
  assign write_entry = engine_take ? engine_write_entry : reg_write_entry;
  assign write_data = engine_take ? engine_write_data : reg_write_data;

  // Drive the write chain
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= write_take;
    end
  end

  dpd_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (rst || write_take),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (rst) begin
      chain_entry <= '0;
      chain_data <= '0;
    end else begin
      chain_entry <= write_entry;
      chain_data <= write_data;
    end
  end

  assign west_coef = {chain_valid, chain_entry, chain_data};

  // Update the master copy from the chain
  // Entries load one cycle after the chain register, so every entry gate
  // decodes its enable from registers.
  for (genvar e = 0; e < COEF_ENTRIES; e++) begin : g_entry
    localparam logic [COEF_WIDTH-1:0] RESET_VALUE = (e == RESET_TAP) ? COEF_WIDTH'(RESET_TAP_VALUE) : '0;

    logic                  entry_clk;
    logic [COEF_WIDTH-1:0] entry_value;

    dpd_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (rst || (chain_valid && chain_entry == COEF_ADDR_WIDTH'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry_value <= RESET_VALUE;
      end else begin
        entry_value <= chain_data;
      end
    end

    assign coef_master[COEF_WIDTH*e+COEF_WIDTH-1:COEF_WIDTH*e] = entry_value;
  end

  // Mark the next word entered
  // The marker also serves as commit_done. A requester lowers its level only
  // in the following cycle, so the marker is never set twice in a row.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_mark <= 1'b0;
    end else begin
      commit_mark <= (reg_commit_request || engine_commit_request) && !commit_mark;
    end
  end

  assign commit_busy = reg_commit_request || engine_commit_request || commit_mark || holdoff;

endmodule
