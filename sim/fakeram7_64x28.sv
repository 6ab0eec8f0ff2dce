// Simulation model of fakeram7_64x28

module fakeram7_64x28 (
   output reg [27:0] rd_out,
   input [5:0] addr_in,
   input we_in,
   input [27:0] wd_in,
   input clk,
   input ce_in
);

  reg [27:0] memory [0:63];

  // Store plainly and return the old word. The kit's models OR a write
  // into the old word, which would keep the cleared table sums from
  // reading back as zero.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 28'bx;
    end
  end

endmodule
