// LMS capture buffer

module dpd_capture import dpd_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [95:0] word_data,
  input  logic word_valid,
  input  logic [15:0] lb_err,
  input  logic lb_valid,
  input  logic start,
  input  logic [5:0] loop_delay,
  output logic done,
  input  logic read,
  input  logic [7:0] read_addr,
  output logic [95:0] read_symbols,
  output logic read_sym_valid,
  output logic [15:0] read_err,
  output logic read_lb_valid
);

  localparam int MAX_DELAY = 63;

  logic gated_clk;
  logic capturing;
  logic [8:0] count;
  logic [95:0] word;
  logic word_is_valid;
  logic [15:0] error_sample;
  logic error_sample_valid;
  logic [15:0] error_pair;
  logic error_pair_valid;
  logic [MAX_DELAY:1] valid_line;
  logic [MAX_DELAY:0] valid_taps;
  logic delayed_valid;
  logic [9:0] error_count;
  logic error_write;
  logic word_write;
  logic last_error;
  logic [7:0] word_address;
  logic [7:0] error_address;
  logic [63:0] low_read_data;
  logic [31:0] high_read_data;
  logic [31:0] error_read_data;

  // Gate the whole unit
  dpd_clock_gate u_gate (
    .clk       (clk),
    .enable    (rst | start | capturing | done),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Register the word and the error pair. The word arrives one register
  // later than the port, so the error pair takes two stages to stay aligned
  // with it and a loop delay of 0 pairs a word with the errors of its own edge.
  // These stages run on the free clock, because the first word's errors are
  // sampled before the gate opens at the start of a block.
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      word_is_valid <= 1'b0;
      error_sample <= '0;
      error_sample_valid <= 1'b0;
      error_pair <= '0;
      error_pair_valid <= 1'b0;
    end else begin
      word <= word_data;
      word_is_valid <= word_valid;
      error_sample <= lb_err;
      error_sample_valid <= lb_valid;
      error_pair <= error_sample;
      error_pair_valid <= error_sample_valid;
    end
  end

  // Delay the word valid by the loop delay
  always_ff @(posedge clk) begin
    if (rst)
      valid_line <= '0;
    else
      valid_line <= {valid_line[MAX_DELAY-1:1], word_is_valid};
  end

  assign valid_taps = {valid_line, word_is_valid};
  assign delayed_valid = valid_taps[loop_delay];

  // Schedule the word and error writes
  assign error_count = {1'b0, count} - {4'd0, loop_delay};
  assign word_write = capturing & ~count[8];
  assign error_write = capturing & ~error_count[9];
  assign word_address = count[7:0];
  assign error_address = error_count[7:0];
  assign last_error = error_write & (error_count[8:0] == 9'd255);

  // Count from the first word to the last error. The word entered in the
  // cycle of start is the first one stored.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      capturing <= 1'b0;
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= last_error;
      if (start) begin
        capturing <= 1'b1;
        count <= '0;
      end else if (last_error) begin
        capturing <= 1'b0;
      end else if (capturing) begin
        count <= count + 9'd1;
      end
    end
  end

  // Store symbols 0 to 31
  dpd_sram_256x64 u_symbols_low (
    .clk        (clk),
    .enable     (word_write | read),
    .write      (word_write),
    .address    (word_write ? word_address : read_addr),
    .write_data (word[63:0]),
    .read_data  (low_read_data)
  );

  // Store symbols 32 to 47
  dpd_sram_256x32 u_symbols_high (
    .clk        (clk),
    .enable     (word_write | read),
    .write      (word_write),
    .address    (word_write ? word_address : read_addr),
    .write_data (word[95:64]),
    .read_data  (high_read_data)
  );

  // Store the error pair with both valid bits
  dpd_sram_256x32 u_errors (
    .clk        (clk),
    .enable     (error_write | read),
    .write      (error_write),
    .address    (error_write ? error_address : read_addr),
    .write_data ({14'd0, delayed_valid, error_pair_valid, error_pair}),
    .read_data  (error_read_data)
  );

  assign read_symbols = {high_read_data, low_read_data};
  assign read_err = error_read_data[15:0];
  assign read_lb_valid = error_read_data[16];
  assign read_sym_valid = error_read_data[17];

endmodule
