// Register port, reg_clk side

module dpd_regport (
  input  logic        reg_clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        request_write,
  output logic [11:0] request_addr,
  output logic [13:0] request_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    CHECK,
    RETRY,
    ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic        ack_seen;
  logic        start;
  logic        answer_taken;
  logic        answer_kept;
  logic        release_ack;
  logic [1:0]  check_count;
  logic        hold_clk;
  logic        answer_clk;
  logic [31:0] answer;
  logic        rdata_clk;

  // Synchronize the core acknowledge
  dpd_sync u_ack_sync (
    .clk      (reg_clk),
    .rst      (rst),
    .data_in  (ack_level),
    .data_out (ack_seen)
  );

  // Step through the transfer
  // An answer counts only if no core reset shows up within three cycles
  // of sampling it, because a reset can wipe the core after its
  // acknowledge has entered the synchronizer.
  assign start = (state == IDLE) && reg_req && !core_rst && !ack_seen;
  assign answer_taken = (state == WAIT_ACK) && ack_seen;
  assign answer_kept = (state == CHECK) && !core_rst && (check_count == 2'd2);
  assign release_ack = (state == ACKNOWLEDGE) && !reg_req;

  always_ff @(posedge reg_clk) begin
    if (rst) begin
      state <= IDLE;
      request_level <= 1'b0;
      check_count <= 2'd0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_ACK;
            request_level <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_seen && core_rst) begin
            state <= RETRY;
            request_level <= 1'b0;
          end else if (ack_seen) begin
            state <= CHECK;
            request_level <= 1'b0;
            check_count <= 2'd0;
          end
        end
        CHECK: begin
          if (core_rst) begin
            state <= RETRY;
          end else if (answer_kept) begin
            state <= ACKNOWLEDGE;
            reg_ack <= 1'b1;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end
        RETRY: begin
          if (!core_rst && !ack_seen) begin
            state <= WAIT_ACK;
            request_level <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (release_ack) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          request_level <= 1'b0;
          reg_ack <= 1'b0;
        end
      endcase
    end
  end

  // Hold the command for the core
  dpd_clock_gate u_hold_gate (
    .clk       (reg_clk),
    .enable    (rst || start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      request_write <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata[13:0];
    end
  end

  // Sample the core answer
  dpd_clock_gate u_answer_gate (
    .clk       (reg_clk),
    .enable    (rst || answer_taken),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (rst) begin
      answer <= '0;
    end else begin
      answer <= read_data;
    end
  end

  // Drive read data with the acknowledge
  dpd_clock_gate u_rdata_gate (
    .clk       (reg_clk),
    .enable    (rst || answer_kept || release_ack),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= answer_kept ? answer : '0;
    end
  end

endmodule
