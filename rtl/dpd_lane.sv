// Symbol lane

module dpd_lane
  import dpd_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,
  input  logic [PREV_SYMBOLS+NEXT_SYMBOLS:0][1:0]        window_symbol,
  input  logic [PREV_SYMBOLS+NEXT_SYMBOLS:0]             window_valid,
  input  logic [LINEAR_TAPS-1:0][1:0][COEF_WIDTH+1:0]    linear_multiple,
  input  logic [VOLTERRA_TERMS-1:0][2:0][COEF_WIDTH+3:0] volterra_multiple,
  input  logic [TABLE_ENTRIES-1:0][COEF_WIDTH-1:0]       table_entry,
  output logic [CODE_WIDTH-1:0]                          code
);

  localparam int SUM_WIDTH = 18;
  localparam int PARTIAL_SUMS = 8;
  localparam int WINDOW = PREV_SYMBOLS + NEXT_SYMBOLS + 1;
  localparam int CENTER = PREV_SYMBOLS;
  localparam int LINEAR_CENTER = (LINEAR_TAPS - 1) / 2;
  localparam int NEGATABLE = LINEAR_TAPS + VOLTERRA_TERMS;
  localparam int TERMS = NEGATABLE + 2;
  localparam int FIRST_COMPRESSORS = TERMS - PARTIAL_SUMS;
  localparam int FIRST_NODES = TERMS + 2 * FIRST_COMPRESSORS;
  localparam int SECOND_COMPRESSORS = PARTIAL_SUMS - 2;
  localparam int SECOND_NODES = PARTIAL_SUMS + 2 * SECOND_COMPRESSORS;
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 2;

  logic [WINDOW-1:0]                     symbol_negative;
  logic [WINDOW-1:0]                     symbol_triple;
  logic [WINDOW-1:0][1:0]                symbol_index;
  logic [LINEAR_TAPS-1:0][SUM_WIDTH-1:0] linear_term;
  logic [VOLTERRA_TERMS-1:0][SUM_WIDTH-1:0] volterra_term;
  logic [SUM_WIDTH-1:0]                  table_term;
  logic [SUM_WIDTH-1:0]                  rounding_term;
  logic [NEGATABLE-1:0]                  negate;
  logic [5:0]                            pattern;
  logic [FIRST_NODES-1:0][SUM_WIDTH-1:0] first_node;
  logic [PARTIAL_SUMS-1:0][SUM_WIDTH-1:0] partial_q;
  logic [SECOND_COMPRESSORS-1:0]         late_negate_q;
  logic                                  first_valid_q;
  logic [SECOND_NODES-1:0][SUM_WIDTH-1:0] second_node;
  logic [1:0][SUM_WIDTH-1:0]             pair_q;
  logic                                  second_valid_q;
  logic [SHIFTED_WIDTH-1:0]              sum;
  logic                                  in_range;
  logic [CODE_WIDTH-1:0]                 next_code;

  // decode Gray symbols
  for (genvar w = 0; w < WINDOW; w++) begin : g_symbol
    assign symbol_negative[w] = ~window_symbol[w][1];
    assign symbol_triple[w] = ~window_symbol[w][0];
    assign symbol_index[w] = {window_symbol[w][1], window_symbol[w][1] ^ window_symbol[w][0]};
  end

  // linear terms
  for (genvar e = 0; e < LINEAR_TAPS; e++) begin : g_linear
    localparam int POSITION = CENTER + LINEAR_CENTER - e;

    logic [COEF_WIDTH+1:0] scaled;

    assign scaled = symbol_triple[POSITION] ? linear_multiple[e][1] : linear_multiple[e][0];
    assign negate[e] = window_valid[POSITION] & symbol_negative[POSITION];

    always_comb begin
      if (!window_valid[POSITION]) begin
        linear_term[e] = '0;
      end else if (symbol_negative[POSITION]) begin
        linear_term[e] = ~SUM_WIDTH'(signed'(scaled));
      end else begin
        linear_term[e] = SUM_WIDTH'(signed'(scaled));
      end
    end
  end

  // Volterra terms
  for (genvar i = 0; i < KERNEL_MEMORY; i++) begin : g_row
    for (genvar j = i; j < KERNEL_MEMORY; j++) begin : g_column
      // entry of h[i][j], i major
      localparam int ENTRY = i * KERNEL_MEMORY - i * (i - 1) / 2 + j - i;
      localparam int FIRST = CENTER - i;
      localparam int SECOND = CENTER - j;

      logic                  both_valid;
      logic [COEF_WIDTH+3:0] scaled;

      assign both_valid = window_valid[FIRST] & window_valid[SECOND];

      always_comb begin
        if (symbol_triple[FIRST] & symbol_triple[SECOND]) begin
          scaled = volterra_multiple[ENTRY][2];
        end else if (symbol_triple[FIRST] | symbol_triple[SECOND]) begin
          scaled = volterra_multiple[ENTRY][1];
        end else begin
          scaled = volterra_multiple[ENTRY][0];
        end
      end

      assign negate[LINEAR_TAPS+ENTRY] = both_valid & (symbol_negative[FIRST] ^ symbol_negative[SECOND]);

      always_comb begin
        if (!both_valid) begin
          volterra_term[ENTRY] = '0;
        end else if (negate[LINEAR_TAPS+ENTRY]) begin
          volterra_term[ENTRY] = ~SUM_WIDTH'(signed'(scaled));
        end else begin
          volterra_term[ENTRY] = SUM_WIDTH'(signed'(scaled));
        end
      end
    end
  end

  // table term
  assign pattern = {symbol_index[CENTER-1], symbol_index[CENTER], symbol_index[CENTER+1]};
  assign table_term = (window_valid[CENTER-1] & window_valid[CENTER+1]) ? SUM_WIDTH'(signed'(table_entry[pattern])) : '0;

  // round half up
  assign rounding_term = SUM_WIDTH'(2);

  // Negated terms enter as one's complement. Their missing +1 goes into bit 0 of a
  // compressor's carry vector, which is always free, and there is exactly one
  // compressor per negatable term across both stages.
  assign first_node[TERMS-1:0] = {rounding_term, table_term, volterra_term, linear_term};

  for (genvar k = 0; k < FIRST_COMPRESSORS; k++) begin : g_first_compressor
    logic [SUM_WIDTH-1:0] a;
    logic [SUM_WIDTH-1:0] b;
    logic [SUM_WIDTH-1:0] c;

    assign a = first_node[3*k];
    assign b = first_node[3*k+1];
    assign c = first_node[3*k+2];
    assign first_node[TERMS+2*k] = a ^ b ^ c;
    assign first_node[TERMS+2*k+1] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), negate[k]};
  end

  // first stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_q <= '0;
      late_negate_q <= '0;
      first_valid_q <= 1'b0;
    end else begin
      partial_q <= first_node[FIRST_NODES-1 -: PARTIAL_SUMS];
      late_negate_q <= negate[NEGATABLE-1 -: SECOND_COMPRESSORS];
      first_valid_q <= window_valid[CENTER];
    end
  end

  // reduce the partial sums to two
  assign second_node[PARTIAL_SUMS-1:0] = partial_q;

  for (genvar k = 0; k < SECOND_COMPRESSORS; k++) begin : g_second_compressor
    logic [SUM_WIDTH-1:0] a;
    logic [SUM_WIDTH-1:0] b;
    logic [SUM_WIDTH-1:0] c;

    assign a = second_node[3*k];
    assign b = second_node[3*k+1];
    assign c = second_node[3*k+2];
    assign second_node[PARTIAL_SUMS+2*k] = a ^ b ^ c;
    assign second_node[PARTIAL_SUMS+2*k+1] = {(a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]), late_negate_q[k]};
  end

  // second stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_q <= '0;
      second_valid_q <= 1'b0;
    end else begin
      pair_q <= second_node[SECOND_NODES-1 -: 2];
      second_valid_q <= first_valid_q;
    end
  end

  // add and drop the two fraction bits
  assign sum = SHIFTED_WIDTH'((pair_q[0] + pair_q[1]) >> 2);

  // saturate
  assign in_range = (&sum[SHIFTED_WIDTH-1:CODE_WIDTH-1]) | ~(|sum[SHIFTED_WIDTH-1:CODE_WIDTH-1]);

  always_comb begin
    if (!second_valid_q) begin
      next_code = CODE_WIDTH'(CODE_ZERO);
    end else if (in_range) begin
      next_code = {~sum[CODE_WIDTH-1], sum[CODE_WIDTH-2:0]};
    end else if (sum[SHIFTED_WIDTH-1]) begin
      next_code = '0;
    end else begin
      next_code = '1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      code <= CODE_WIDTH'(CODE_ZERO);
    end else begin
      code <= next_code;
    end
  end

endmodule
