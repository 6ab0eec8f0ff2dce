// Register file, core side

module dpd_regfile
  import dpd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               request_level,
  input  logic                               request_write,
  input  logic [11:0]                        request_addr,
  input  logic [13:0]                        request_wdata,
  output logic                               ack_level,
  output logic [31:0]                        read_data,
  input  logic                               lms_busy,
  input  logic                               block_done,
  output logic                               lms_enable,
  output logic [3:0]                         lms_mu,
  output logic [5:0]                         lms_loop_delay,
  input  logic [COEF_ENTRIES*COEF_WIDTH-1:0] coef_master,
  output logic                               coef_write,
  output logic [COEF_ADDR_WIDTH-1:0]         coef_write_entry,
  output logic [COEF_WIDTH-1:0]              coef_write_data,
  input  logic                               coef_write_ready,
  output logic                               commit_request,
  input  logic                               commit_done,
  input  logic                               commit_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4450_4401;
  localparam logic [31:0] PARAM_VALUE = {16'd0, 8'(COEF_ENTRIES), 4'd0, 4'(KERNEL_MEMORY)};
  localparam int COEF_GROUPS = (COEF_ENTRIES + 15) / 16;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    COEF_WAIT,
    COMMIT_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t                state;
  state_t                next_state;
  logic                  request_seen;
  logic                  start;
  logic                  command_clk;
  logic                  command_write;
  logic [11:0]           command_addr;
  logic [13:0]           command_wdata;
  logic                  decode_clk;
  logic                  select_id;
  logic                  select_ctrl;
  logic                  select_cfg;
  logic                  select_status;
  logic                  select_commit;
  logic                  select_param;
  logic                  select_coef;
  logic [COEF_GROUPS-1:0][COEF_WIDTH-1:0] coef_group;
  logic [COEF_WIDTH-1:0] coef_read;
  logic                  read_clk;
  logic [31:0]           read_value;
  logic                  execute;
  logic                  write_cfg;
  logic                  drop;
  logic                  cfg_clk;
  logic                  dropped;
  logic                  blocks_clk;
  logic [15:0]           blocks;

  // Synchronize the request level
  dpd_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (request_level),
    .data_out (request_seen)
  );

  // Step through the access
  assign start = (state == IDLE) && request_seen;
  assign execute = state == EXECUTE;
  assign drop = execute && command_write && lms_busy && (select_coef || (select_commit && command_wdata[0]));

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (request_seen) begin
          next_state = DECODE;
        end
      end
      DECODE: begin
        next_state = EXECUTE;
      end
      EXECUTE: begin
        if (command_write && !lms_busy && select_coef) begin
          next_state = COEF_WAIT;
        end else if (command_write && !lms_busy && select_commit && command_wdata[0]) begin
          next_state = COMMIT_WAIT;
        end else begin
          next_state = ACKNOWLEDGE;
        end
      end
      COEF_WAIT: begin
        if (coef_write_ready) begin
          next_state = ACKNOWLEDGE;
        end
      end
      COMMIT_WAIT: begin
        if (commit_done) begin
          next_state = ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!request_seen) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack_level <= 1'b0;
    end else begin
      state <= next_state;
      ack_level <= next_state == ACKNOWLEDGE;
    end
  end

  // Take the held command
  dpd_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (rst || start),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (rst) begin
      command_write <= 1'b0;
      command_addr <= '0;
      command_wdata <= '0;
    end else begin
      command_write <= request_write;
      command_addr <= request_addr;
      command_wdata <= request_wdata;
    end
  end

  // Decode the address and read the first mux level
  dpd_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (rst || state == DECODE),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (rst) begin
      select_id <= 1'b0;
      select_ctrl <= 1'b0;
      select_cfg <= 1'b0;
      select_status <= 1'b0;
      select_commit <= 1'b0;
      select_param <= 1'b0;
      select_coef <= 1'b0;
    end else begin
      select_id <= command_addr == 12'h000;
      select_ctrl <= command_addr == 12'h001;
      select_cfg <= command_addr == 12'h002;
      select_status <= command_addr == 12'h003;
      select_commit <= command_addr == 12'h004;
      select_param <= command_addr == 12'h005;
      select_coef <= (command_addr[11:7] == 5'b00010) && (command_addr[6:0] < 7'(COEF_ENTRIES));
    end
  end

  for (genvar g = 0; g < COEF_GROUPS; g++) begin : g_coef_group
    logic [COEF_WIDTH-1:0] group_value;

    always_comb begin
      group_value = '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * g + i < COEF_ENTRIES && command_addr[3:0] == 4'(i)) begin
          group_value = coef_master[COEF_WIDTH*(16*g+i) +: COEF_WIDTH];
        end
      end
    end

    always_ff @(posedge decode_clk) begin
      if (rst) begin
        coef_group[g] <= '0;
      end else begin
        coef_group[g] <= group_value;
      end
    end
  end

  // Select the coefficient group
  always_comb begin
    coef_read = '0;
    for (int g = 0; g < COEF_GROUPS; g++) begin
      if (command_addr[6:4] == 3'(g)) begin
        coef_read = coef_group[g];
      end
    end
  end

  // Merge the reads as an AND-OR, since the select flags are one-hot
  assign read_value = ({32{select_id}} & ID_VALUE)
                    | ({32{select_ctrl}} & {31'd0, lms_enable})
                    | ({32{select_cfg}} & {18'd0, lms_loop_delay, 4'd0, lms_mu})
                    | ({32{select_status}} & {blocks, 13'd0, commit_busy, dropped, !lms_busy})
                    | ({32{select_param}} & PARAM_VALUE)
                    | ({32{select_coef}} & {{(32 - COEF_WIDTH){coef_read[COEF_WIDTH-1]}}, coef_read});

  dpd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (rst || execute),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_data <= '0;
    end else begin
      read_data <= command_write ? '0 : read_value;
    end
  end

  // Write the control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lms_enable <= 1'b0;
    end else if (execute && command_write && select_ctrl) begin
      lms_enable <= command_wdata[0];
    end
  end

  assign write_cfg = execute && command_write && select_cfg;

  dpd_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (rst || write_cfg),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      lms_mu <= 4'd8;
      lms_loop_delay <= '0;
    end else begin
      lms_mu <= command_wdata[3:0];
      lms_loop_delay <= command_wdata[13:8];
    end
  end

  // Track the status flags
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 1'b0;
    end else if (drop) begin
      dropped <= 1'b1;
    end else if (execute && command_write && select_status && command_wdata[1]) begin
      dropped <= 1'b0;
    end
  end

  dpd_clock_gate u_blocks_gate (
    .clk       (clk),
    .enable    (rst || block_done),
    .scan_en   (scan_en),
    .gated_clk (blocks_clk)
  );

  always_ff @(posedge blocks_clk) begin
    if (rst) begin
      blocks <= '0;
    end else begin
      blocks <= blocks + 16'd1;
    end
  end

  // Request writes and commits
  assign coef_write = state == COEF_WAIT;
  assign coef_write_entry = command_addr[COEF_ADDR_WIDTH-1:0];
  assign coef_write_data = command_wdata[COEF_WIDTH-1:0];
  assign commit_request = state == COMMIT_WAIT;

endmodule
