// Four-state reset check

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HIGH = 0.451;
  localparam real CLK_LOW = 0.452;
  localparam real CLK_PERIOD = CLK_HIGH + CLK_LOW;
  localparam real REG_PERIOD = 8.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int REG_RESET_CYCLES = 4;
  localparam int READY_BOUND = 16;
  localparam int LATENCY = 13;
  localparam int SYMBOLS = 48;
  localparam int ACK_BOUND = 64;
  localparam int CAPTURE_CYCLES = 400;
  localparam int BLOCK_BOUND = 2000;
  localparam int MAX_ERRORS = 10;
  localparam int HISTORY = 32;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_LMS_CFG = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_PARAM = 12'h005;
  localparam logic [11:0] ADDR_COEF = 12'h100;
  localparam int LAST_ENTRY = 85;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic [95:0] sym_data = '0;
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic [15:0] lb_err = '0;
  logic lb_valid = 1'b0;
  logic [383:0] dac_code;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  abancay_dpd dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .lb_err(lb_err),
    .lb_valid(lb_valid),
    .dac_code(dac_code),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case settings
  int reg_phase_ps = 3137;
  int lead_ps = 10000;
  int reg_reset_offset_ps = 0;
  int idle_cycles = 200;
  int word_cycles = 64;
  bit lms = 1'b0;
  int seed = 1;

  initial begin
    void'($value$plusargs("reg_phase_ps=%d", reg_phase_ps));
    void'($value$plusargs("lead_ps=%d", lead_ps));
    void'($value$plusargs("reg_reset_offset_ps=%d", reg_reset_offset_ps));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("word_cycles=%d", word_cycles));
    void'($value$plusargs("seed=%d", seed));
    lms = $test$plusargs("lms");
  end

  // Clocks
  initial begin
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #(reg_phase_ps / 1000.0);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0) reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // Reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("reset_xcheck: ERROR @%0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("reset_xcheck: too many errors, stopping");
      $display("RESET XCHECK FAIL");
      $finish;
    end
  endfunction

  // Unknown outputs
  bit checking = 1'b0;
  real check_start = 0.0;
  real known_since [4];
  string names [4] = '{"sym_ready", "reg_ack", "dac_code", "reg_rdata"};

  function automatic bit unknown(input int index);
    case (index)
      0: return $isunknown(sym_ready);
      1: return $isunknown(reg_ack);
      2: return $isunknown(dac_code);
      default: return $isunknown(reg_rdata);
    endcase
  endfunction

  function automatic string value(input int index);
    case (index)
      0: return $sformatf("%b", sym_ready);
      1: return $sformatf("%b", reg_ack);
      2: return $sformatf("%h", dac_code);
      default: return $sformatf("%h", reg_rdata);
    endcase
  endfunction

  function automatic void check_outputs();
    for (int index = 0; index < 4; index++) begin
      if (unknown(index)) begin
        if (checking && (known_since[index] >= 0.0 || $realtime == check_start))
          fail($sformatf("%s = %s", names[index], value(index)));
        known_since[index] = -1.0;
      end else if (known_since[index] < 0.0) begin
        known_since[index] = $realtime;
      end
    end
  endfunction

  initial begin
    for (int index = 0; index < 4; index++) known_since[index] = -1.0;
  end

  always @(sym_ready or reg_ack or dac_code or reg_rdata) check_outputs();

  always @(posedge clk or negedge clk or posedge reg_clk or negedge reg_clk) check_outputs();

  // Reset values
  // RTL if and case statements take the else branch on an unknown
  // condition, which can turn an unknown register into a known wrong
  // output. The values that the specification gives after reset are
  // therefore checked too, until the LMS block changes the set.
  int clk_cycles = 0;
  int release_cycle = -1;
  bit reset_set = 1'b1;
  int words_accepted = 0;
  bit accepted [HISTORY];
  logic [95:0] accepted_data [HISTORY];

  function automatic logic [7:0] reset_code(input logic [1:0] gray);
    case (gray)
      2'b00: return 8'd32;
      2'b01: return 8'd96;
      2'b11: return 8'd160;
      default: return 8'd224;
    endcase
  endfunction

  always @(posedge clk) begin
    clk_cycles++;
    accepted[clk_cycles % HISTORY] = sym_valid === 1'b1 && sym_ready === 1'b1;
    accepted_data[clk_cycles % HISTORY] = sym_data;
    if (sym_valid === 1'b1 && sym_ready === 1'b1) words_accepted++;
    if (clk_cycles % 250 == 0) begin
      $display("reset_xcheck: clk cycle %0d @%0.3f ns", clk_cycles, $realtime);
      $fflush();
    end
  end

  always @(negedge clk) begin
    int word;
    logic [7:0] expected;
    if (checking && reset_set && !$isunknown(dac_code)) begin
      word = (clk_cycles - LATENCY) % HISTORY;
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        expected = 8'd128;
        if (clk_cycles > LATENCY && accepted[word]) expected = reset_code(accepted_data[word][2*symbol +: 2]);
        if (dac_code[8*symbol +: 8] !== expected)
          fail($sformatf("code %0d = %0d, reset set gives %0d", symbol, dac_code[8*symbol +: 8], expected));
      end
    end
    if (checking && release_cycle >= 0 && clk_cycles - release_cycle >= READY_BOUND && sym_ready !== 1'b1)
      fail($sformatf("sym_ready low %0d cycles after rst_n rose", clk_cycles - release_cycle));
  end

  // Register port
  bit first_access = 1'b1;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_value);
    int cycles;
    @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high before a request");
    if (first_access && reg_rdata !== '0) fail($sformatf("reg_rdata 0x%h before the first access", reg_rdata));
    first_access = 1'b0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_BOUND);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address 0x%03x after %0d reg_clk cycles", address, cycles));
    read_value = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_BOUND);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high at address 0x%03x", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] read_value);
    access(1'b0, address, 32'h0, read_value);
    $display("reset_xcheck: read 0x%03x = 0x%h @%0.3f ns", address, read_value, $realtime);
    $fflush();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_value;
    read(address, read_value);
    if (read_value !== expected)
      fail($sformatf("read 0x%03x = 0x%h, reset value 0x%h", address, read_value, expected));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    $display("reset_xcheck: write 0x%03x = 0x%h @%0.3f ns", address, data, $realtime);
    $fflush();
  endtask

  // Symbols and errors
  task automatic run_words(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #(CLK_HIGH / 2.0);
      sym_data = {$urandom, $urandom, $urandom};
      sym_valid = 1'b1;
      lb_err = 16'($urandom);
      lb_valid = 1'b1;
    end
    @(posedge clk);
    #(CLK_HIGH / 2.0);
    sym_valid = 1'b0;
    lb_valid = 1'b0;
  endtask

  // Reset, idle window, words and register reads, then one LMS block
  initial begin
    real reset_end;
    real core_length;
    real reg_length;
    int end_cycle;
    int start_cycle;
    logic [31:0] read_value;

    void'($urandom(seed));
    #1;
    core_length = CORE_RESET_CYCLES * CLK_PERIOD;
    if (core_length < REG_RESET_CYCLES * REG_PERIOD) core_length = REG_RESET_CYCLES * REG_PERIOD;
    reg_length = REG_RESET_CYCLES * REG_PERIOD;
    $display("reset_xcheck: reg_clk phase %0d ps, rst_n low %0.3f ns, reg_rst_n low %0.3f ns from %0d ps after it",
             reg_phase_ps, core_length, reg_length, reg_reset_offset_ps);

    // Assert both resets after a lead with unknown state
    #(lead_ps / 1000.0 - 1.0);
    fork
      begin
        rst_n = 1'b0;
        #(core_length) rst_n = 1'b1;
        release_cycle = clk_cycles;
      end
      begin
        #(reg_reset_offset_ps / 1000.0);
        reg_rst_n = 1'b0;
        #(reg_length) reg_rst_n = 1'b1;
      end
    join
    reset_end = $realtime;
    end_cycle = clk_cycles;
    checking = 1'b1;
    check_start = $realtime;
    check_outputs();
    $display("reset_xcheck: both resets released @%0.3f ns, checking from here", reset_end);

    // Hold the inputs idle
    repeat (idle_cycles) @(posedge clk);
    $display("reset_xcheck: %0d idle clk cycles done @%0.3f ns", idle_cycles, $realtime);

    // Send words and read the registers at the same time
    fork
      run_words(word_cycles);
      begin
        expect_read(ADDR_ID, 32'h4450_4401);
        expect_read(ADDR_CTRL, 32'h0);
        expect_read(ADDR_LMS_CFG, 32'h0000_0008);
        expect_read(ADDR_STATUS, 32'h0000_0001);
        expect_read(ADDR_PARAM, 32'h0000_5605);
        expect_read(ADDR_COEF + 12'd3, 32'd128);
        expect_read(ADDR_COEF + 12'(LAST_ENTRY), 32'd0);
      end
    join

    // Adapt once, then send words with the new set
    if (lms) begin
      write(ADDR_LMS_CFG, 32'h0000_0004);
      fork
        run_words(CAPTURE_CYCLES);
        begin
          reset_set = 1'b0;
          write(ADDR_CTRL, 32'h0000_0001);
          start_cycle = clk_cycles;
          $display("reset_xcheck: LMS block started @%0.3f ns", $realtime);
          write(ADDR_CTRL, 32'h0000_0000);
        end
      join
      do begin
        read(ADDR_STATUS, read_value);
      end while (read_value[0] !== 1'b1 && clk_cycles - start_cycle < BLOCK_BOUND);
      if (read_value[31:16] !== 16'd1)
        fail($sformatf("LMS block did not commit within %0d cycles, STATUS 0x%h", BLOCK_BOUND, read_value));
      else
        $display("reset_xcheck: LMS block committed after %0d clk cycles", clk_cycles - start_cycle);
      read(ADDR_COEF + 12'd3, read_value);
      read(ADDR_COEF + 12'(LAST_ENTRY), read_value);
      run_words(word_cycles);
    end
    repeat (LATENCY + 8) @(posedge clk);

    // Report
    for (int index = 0; index < 4; index++)
      $display("reset_xcheck: %-9s known since %0.3f ns", names[index], known_since[index]);
    $display("reset_xcheck: %0d words accepted, checked %0.3f ns to %0.3f ns (%0d clk cycles)",
             words_accepted, reset_end, $realtime, clk_cycles - end_cycle);
    if (errors == 0) $display("RESET XCHECK PASS");
    else $display("RESET XCHECK FAIL");
    $finish;
  end

endmodule
