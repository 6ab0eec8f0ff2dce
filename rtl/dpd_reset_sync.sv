// Reset synchronizers

module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  output logic core_rst,
  output logic tile_rst,
  output logic reg_rst,
  output logic reg_core_rst
);

  logic core_run;
  logic reg_run;
  logic reg_core_run;

  // Hold the synchronizer stages without a reset of their own, because
  // the reset pin is their data.
  dpd_sync u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .data_in  (rst_n),
    .data_out (core_run)
  );

  dpd_sync u_reg_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .data_in  (reg_rst_n),
    .data_out (reg_run)
  );

  dpd_sync u_reg_core_sync (
    .clk      (reg_clk),
    .rst      (1'b0),
    .data_in  (rst_n),
    .data_out (reg_core_run)
  );

  assign core_rst = !core_run;
  assign reg_rst = !reg_run;
  assign reg_core_rst = !reg_core_run;

  // Start the tile reset chain
  always_ff @(posedge clk) begin
    tile_rst <= core_rst;
  end

endmodule
