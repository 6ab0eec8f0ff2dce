// LMS engine

module dpd_lms import dpd_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic enable,
  input  logic [3:0] mu,
  input  logic [5:0] loop_delay,
  output logic busy,
  output logic block_done,
  output logic capture_start,
  output logic [5:0] capture_loop_delay,
  input  logic capture_done,
  output logic capture_read,
  output logic [7:0] capture_addr,
  input  logic [95:0] capture_symbols,
  input  logic capture_sym_valid,
  input  logic [15:0] capture_err,
  input  logic capture_lb_valid,
  input  logic [COEF_ENTRIES*COEF_WIDTH-1:0] coef_master,
  output logic coef_write,
  output logic [COEF_ADDR_WIDTH-1:0] coef_write_entry,
  output logic [COEF_WIDTH-1:0] coef_write_data,
  input  logic coef_write_ready,
  output logic commit_request,
  input  logic commit_done
);

  localparam int M = KERNEL_MEMORY;
  localparam int PAST = (M - 1 > 3) ? M - 1 : 3;
  localparam int WINDOW = PAST + 4;
  localparam int LINEAR_SUM_WIDTH = 19;
  localparam int VOLTERRA_SUM_WIDTH = 21;
  localparam int TABLE_SUM_WIDTH = 18;
  localparam int SUM_WIDTH = 22;
  // The walk runs two cycles past its last read to finish the last table write.
  localparam int WALK_CYCLES = 4 * CAPTURE_WORDS + 2;
  localparam int GROUP_SIZE = 16;
  localparam int SELECT_WIDTH = $clog2(TABLE_BASE);
  localparam int GROUPS = (COEF_ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    WALK,
    UPDATE,
    COMMIT
  } state_t;

  function automatic int volterra_index(int i, int j);
    return i * M - i * (i - 1) / 2 + j - i;
  endfunction

  // Map a Gray code to its level index
  function automatic logic [1:0] level_index(logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  state_t state;
  logic [10:0] count;
  logic [3:0] block_mu;
  logic block_start;
  logic walk_start;
  logic walking;
  logic [1:0] step;
  logic control_clk;
  logic sample_clk;
  logic term_clk;
  logic sum_clk;
  logic update_clk;

  // Start a block when enabled and idle
  assign block_start = (state == IDLE) & enable;
  assign walk_start = (state == CAPTURE) & capture_done;
  assign walking = (state == WALK);
  assign step = count[1:0];
  assign busy = (state != IDLE) | enable;
  assign commit_request = (state == COMMIT);

  // Read one capture address every fourth cycle
  assign capture_read = walking & (step == 2'd0) & ~count[10];
  assign capture_addr = count[9:2];

  //--------------------------------------------------------------------------
  // Walk sample registers
  //--------------------------------------------------------------------------

  logic sample_load;
  logic sample_process;
  logic [1:0] window [2][WINDOW];
  logic signed [7:0] sample_error [2];

  assign sample_load = walking & (step == 2'd1) & ~count[10];

  dpd_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (rst | walk_start | sample_load),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  // Keep the two error windows of the word just read
  always_ff @(posedge sample_clk) begin
    if (rst | walk_start) begin
      sample_process <= 1'b0;
      sample_error[0] <= '0;
      sample_error[1] <= '0;
      for (int w = 0; w < WINDOW; w++) begin
        window[0][w] <= '0;
        window[1][w] <= '0;
      end
    end else begin
      sample_process <= capture_sym_valid & capture_lb_valid;
      sample_error[0] <= capture_err[7:0];
      sample_error[1] <= capture_err[15:8];
      for (int w = 0; w < WINDOW; w++) begin
        window[0][w] <= capture_symbols[2*(ERROR_SYMBOL_0+3-w) +: 2];
        window[1][w] <= capture_symbols[2*(ERROR_SYMBOL_1+3-w) +: 2];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Sample terms
  //--------------------------------------------------------------------------

  logic term_load;
  logic term_sample;
  logic term_valid;
  logic signed [11:0] selected_error;
  logic signed [11:0] error_multiple [3];
  logic [1:0] selected_window [WINDOW];
  logic level_negative [WINDOW];
  logic level_large [WINDOW];
  logic linear_negative [LINEAR_TAPS];
  logic linear_large [LINEAR_TAPS];
  logic volterra_negative [VOLTERRA_TERMS];
  logic [1:0] volterra_magnitude [VOLTERRA_TERMS];
  logic signed [VOLTERRA_SUM_WIDTH-1:0] linear_term [LINEAR_TAPS];
  logic signed [VOLTERRA_SUM_WIDTH-1:0] volterra_term [VOLTERRA_TERMS];

  // Take sample 0 in step 2 and sample 1 in step 3
  assign term_load = walking & step[1];
  assign term_sample = step[0];
  assign selected_error = 12'(sample_error[term_sample]);

  // Split each level into sign and magnitude. A Gray code with bit 1 clear
  // is a negative level, and one with bit 0 clear has magnitude 3.
  always_comb begin
    for (int w = 0; w < WINDOW; w++) begin
      selected_window[w] = window[term_sample][w];
      level_negative[w] = ~selected_window[w][1];
      level_large[w] = ~selected_window[w][0];
    end
  end

  dpd_clock_gate u_term_gate (
    .clk       (clk),
    .enable    (rst | term_load),
    .scan_en   (scan_en),
    .gated_clk (term_clk)
  );

  // Register e, 3e and 9e with the sign and multiple of every product
  always_ff @(posedge term_clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++)
        error_multiple[k] <= '0;
      for (int j = 0; j < LINEAR_TAPS; j++) begin
        linear_negative[j] <= 1'b0;
        linear_large[j] <= 1'b0;
      end
      for (int t = 0; t < VOLTERRA_TERMS; t++) begin
        volterra_negative[t] <= 1'b0;
        volterra_magnitude[t] <= '0;
      end
    end else begin
      error_multiple[0] <= selected_error;
      error_multiple[1] <= selected_error + (selected_error <<< 1);
      error_multiple[2] <= selected_error + (selected_error <<< 3);
      for (int j = 0; j < LINEAR_TAPS; j++) begin
        linear_negative[j] <= level_negative[j];
        linear_large[j] <= level_large[j];
      end
      for (int i = 0; i < M; i++) begin
        for (int j = 0; j < M; j++) begin
          if (j >= i) begin
            volterra_negative[volterra_index(i, j)] <= level_negative[i+3] ^ level_negative[j+3];
            volterra_magnitude[volterra_index(i, j)] <= {1'b0, level_large[i+3]} + {1'b0, level_large[j+3]};
          end
        end
      end
    end
  end

  // Pick the multiple of e for each product
  always_comb begin
    for (int j = 0; j < LINEAR_TAPS; j++)
      linear_term[j] = VOLTERRA_SUM_WIDTH'(error_multiple[{1'b0, linear_large[j]}]);
    for (int t = 0; t < VOLTERRA_TERMS; t++)
      volterra_term[t] = VOLTERRA_SUM_WIDTH'(error_multiple[volterra_magnitude[t]]);
  end

  //--------------------------------------------------------------------------
  // Linear and Volterra sums
  //--------------------------------------------------------------------------

  logic sum_clear;
  logic signed [LINEAR_SUM_WIDTH-1:0] linear_sum [LINEAR_TAPS];
  logic signed [VOLTERRA_SUM_WIDTH-1:0] volterra_sum [VOLTERRA_TERMS];

  assign sum_clear = rst | block_start;

  dpd_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_clear | term_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  // Accumulate one sample per enabled cycle. A negative product is added as
  // its inverse plus a carry in, to keep a negator out of the adder path.
  always_ff @(posedge sum_clk) begin
    if (sum_clear) begin
      for (int j = 0; j < LINEAR_TAPS; j++)
        linear_sum[j] <= '0;
      for (int t = 0; t < VOLTERRA_TERMS; t++)
        volterra_sum[t] <= '0;
    end else begin
      for (int j = 0; j < LINEAR_TAPS; j++)
        linear_sum[j] <= linear_sum[j]
                       + (LINEAR_SUM_WIDTH'(linear_term[j]) ^ {LINEAR_SUM_WIDTH{linear_negative[j]}})
                       + LINEAR_SUM_WIDTH'(linear_negative[j]);
      for (int t = 0; t < VOLTERRA_TERMS; t++)
        volterra_sum[t] <= volterra_sum[t]
                         + (volterra_term[t] ^ {VOLTERRA_SUM_WIDTH{volterra_negative[t]}})
                         + VOLTERRA_SUM_WIDTH'(volterra_negative[t]);
    end
  end

  //--------------------------------------------------------------------------
  // Table sums in the SRAM
  //--------------------------------------------------------------------------

  logic table_enable;
  logic table_write;
  logic [5:0] table_address;
  logic [27:0] table_write_data;
  logic [27:0] table_read_data;
  logic table_clearing;
  logic [1:0] active_level [3];
  logic [5:0] walk_pattern;
  logic signed [TABLE_SUM_WIDTH-1:0] table_sum_next;
  logic [COEF_ADDR_WIDTH-1:0] issue_entry;
  logic issue_valid;
  logic issue_table;
  logic [5:0] table_entry;

  // Index the pattern of the sample in its read and write cycles
  always_comb begin
    for (int k = 0; k < 3; k++)
      active_level[k] = level_index(window[~step[1]][4-k]);
  end

  assign walk_pattern = {active_level[0], active_level[1], active_level[2]};
  assign table_sum_next = TABLE_SUM_WIDTH'(table_read_data) + TABLE_SUM_WIDTH'(sample_error[~step[1]]);
  assign table_clearing = (state == CAPTURE) & ~count[6];
  assign table_entry = 6'(issue_entry - COEF_ADDR_WIDTH'(TABLE_BASE));

  // Clear during capture, read-modify-write in the walk, read in the update
  always_comb begin
    table_enable = 1'b0;
    table_write = 1'b0;
    table_address = '0;
    table_write_data = '0;
    if (table_clearing) begin
      table_enable = 1'b1;
      table_write = 1'b1;
      table_address = count[5:0];
    end else if (walking) begin
      table_enable = sample_process;
      table_write = step[0];
      table_address = walk_pattern;
      table_write_data = {10'd0, table_sum_next};
    end else if (state == UPDATE) begin
      table_enable = issue_valid & issue_table;
      table_address = table_entry;
    end
  end

  dpd_sram_64x28 u_table_sums (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  //--------------------------------------------------------------------------
  // Update pipeline
  //--------------------------------------------------------------------------

  logic updating;
  logic [COEF_ADDR_WIDTH-1:0] sent_count;
  logic all_sent;
  logic output_room;
  logic output_accept;
  logic output_rewind;
  logic signed [SUM_WIDTH-1:0] entry_sum [TABLE_BASE];
  logic [SELECT_WIDTH-1:0] sum_select;
  logic signed [SUM_WIDTH-1:0] round_value;
  logic signed [COEF_WIDTH-1:0] coef_group [GROUPS];
  logic [COEF_ADDR_WIDTH-1:0] entry_1;
  logic [COEF_ADDR_WIDTH-1:0] entry_2;
  logic [COEF_ADDR_WIDTH-1:0] entry_3;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic table_1;
  logic signed [SUM_WIDTH-1:0] sum_1;
  logic signed [SUM_WIDTH-1:0] selected_sum;
  logic signed [SUM_WIDTH-1:0] rounded_2;
  logic signed [SUM_WIDTH-1:0] shifted_3;
  logic signed [COEF_WIDTH-1:0] coef_2;
  logic signed [COEF_WIDTH-1:0] coef_3;
  logic signed [SUM_WIDTH:0] difference;
  logic signed [COEF_WIDTH-1:0] saturated;

  assign updating = (state == UPDATE);
  assign issue_entry = count[COEF_ADDR_WIDTH-1:0];
  assign issue_valid = updating & (count < 11'(COEF_ENTRIES));
  assign issue_table = issue_entry >= COEF_ADDR_WIDTH'(TABLE_BASE);

  // List the register sums in entry order
  always_comb begin
    for (int j = 0; j < LINEAR_TAPS; j++)
      entry_sum[j] = SUM_WIDTH'(linear_sum[j]);
    for (int t = 0; t < VOLTERRA_TERMS; t++)
      entry_sum[VOLTERRA_BASE+t] = SUM_WIDTH'(volterra_sum[t]);
  end

  assign sum_select = issue_table ? '0 : SELECT_WIDTH'(issue_entry);

  // Form the rounding constant 2^(mu-1)
  always_comb begin
    round_value = '0;
    for (int b = 0; b < 15; b++)
      round_value[b] = (block_mu == 4'(b + 1));
  end

  dpd_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (rst | updating),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  // Pick the register sum and one coefficient in each group of 16
  always_ff @(posedge update_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      entry_1 <= '0;
      table_1 <= 1'b0;
      sum_1 <= '0;
      for (int g = 0; g < GROUPS; g++)
        coef_group[g] <= '0;
    end else begin
      valid_1 <= issue_valid;
      entry_1 <= issue_entry;
      table_1 <= issue_table;
      sum_1 <= entry_sum[sum_select];
      for (int g = 0; g < GROUPS; g++) begin
        coef_group[g] <= '0;
        for (int m = 0; m < GROUP_SIZE; m++) begin
          if (GROUP_SIZE * g + m < COEF_ENTRIES && issue_entry[3:0] == 4'(m))
            coef_group[g] <= coef_master[COEF_WIDTH*(GROUP_SIZE*g+m) +: COEF_WIDTH];
        end
      end
    end
  end

  // Add the rounding constant and finish the coefficient select
  assign selected_sum = table_1 ? SUM_WIDTH'($signed(table_read_data[TABLE_SUM_WIDTH-1:0])) : sum_1;

  always_ff @(posedge update_clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      entry_2 <= '0;
      rounded_2 <= '0;
      coef_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      entry_2 <= entry_1;
      rounded_2 <= selected_sum + round_value;
      coef_2 <= coef_group[entry_1[COEF_ADDR_WIDTH-1:4]];
    end
  end

  // Shift by mu
  always_ff @(posedge update_clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
      entry_3 <= '0;
      shifted_3 <= '0;
      coef_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      entry_3 <= entry_2;
      shifted_3 <= rounded_2 >>> block_mu;
      coef_3 <= coef_2;
    end
  end

  // Subtract and saturate to 10 bits
  assign difference = (SUM_WIDTH+1)'(coef_3) - (SUM_WIDTH+1)'(shifted_3);

  always_comb begin
    if (difference > (SUM_WIDTH+1)'(511))
      saturated = 10'sd511;
    else if (difference < -(SUM_WIDTH+1)'(512))
      saturated = -10'sd512;
    else
      saturated = difference[COEF_WIDTH-1:0];
  end

  // Hand entries to the master strictly in order. An entry that arrives while
  // the output is held is dropped and issued again, because the table SRAM
  // read cannot be stalled.
  assign output_room = ~coef_write | coef_write_ready;
  assign output_accept = valid_3 & (entry_3 == sent_count) & output_room;
  assign output_rewind = valid_3 & (entry_3 == sent_count) & ~output_room;
  assign all_sent = (sent_count == COEF_ADDR_WIDTH'(COEF_ENTRIES)) & output_room;

  always_ff @(posedge update_clk) begin
    if (rst) begin
      coef_write <= 1'b0;
      coef_write_entry <= '0;
      coef_write_data <= '0;
      sent_count <= '0;
    end else if (output_accept) begin
      coef_write <= 1'b1;
      coef_write_entry <= entry_3;
      coef_write_data <= saturated;
      sent_count <= sent_count + 1'b1;
    end else if (output_room) begin
      coef_write <= 1'b0;
      if (all_sent)
        sent_count <= '0;
    end
  end

  //--------------------------------------------------------------------------
  // Block control
  //--------------------------------------------------------------------------

  dpd_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | enable | (state != IDLE) | block_done),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Step through capture, walk, update and commit
  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      block_mu <= '0;
      capture_loop_delay <= '0;
      capture_start <= 1'b0;
      block_done <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      capture_start <= block_start;
      block_done <= (state == COMMIT) & commit_done;
      term_valid <= term_load & sample_process;
      case (state)
        IDLE: begin
          if (enable) begin
            state <= CAPTURE;
            count <= '0;
            block_mu <= mu;
            capture_loop_delay <= loop_delay;
          end
        end
        CAPTURE: begin
          if (capture_done) begin
            state <= WALK;
            count <= '0;
          end else if (table_clearing) begin
            count <= count + 11'd1;
          end
        end
        WALK: begin
          if (count == 11'(WALK_CYCLES - 1)) begin
            state <= UPDATE;
            count <= '0;
          end else begin
            count <= count + 11'd1;
          end
        end
        UPDATE: begin
          if (all_sent)
            state <= COMMIT;
          else if (output_rewind)
            count <= 11'(sent_count);
          else if (issue_valid)
            count <= count + 11'd1;
        end
        COMMIT: begin
          if (commit_done)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
