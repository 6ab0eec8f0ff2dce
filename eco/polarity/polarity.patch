Release 1.1 polarity inversion: changes to the RTL, bench and model of release 1.0, applied by make to a copy (patch -p1)

diff --git a/model/dpd_model.py b/model/dpd_model.py
index f99ab99..b4d5848 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -17,6 +17,7 @@ TABLE_ENTRIES = 64
 CAPTURE_WORDS = 256
 ERROR_SYMBOLS = (12, 36)
 SQUELCH_CODE = 128
+CODE_MAX = 255
 
 GRAY_LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
 GRAY_INDEX = {0b00: 0, 0b01: 1, 0b11: 2, 0b10: 3}
@@ -115,21 +116,28 @@ def symbol_code(levels, indices, n, coefficients, layout):
     return max(-128, min(127, value)) + 128
 
 
-def stream_codes(words, sets, layout):
-    """Codes of every word; words[w] = (valid, data) uses sets[w], outside words are squelch."""
+def driven_code(code, polarity):
+    return CODE_MAX - code if polarity else code
+
+
+def stream_codes(words, sets, layout, polarities=None):
+    """Codes of every word; words[w] = (valid, data) uses sets[w] and polarities[w] (default 0)."""
     levels, indices = stream_levels(words)
+    if polarities is None:
+        polarities = [0] * len(words)
     result = []
     for w, (valid, _) in enumerate(words):
-        if not valid:
-            result.append([SQUELCH_CODE] * SYMBOLS)
-            continue
-        base = SYMBOLS * w
-        result.append([symbol_code(levels, indices, base + i, sets[w], layout) for i in range(SYMBOLS)])
+        if valid:
+            base = SYMBOLS * w
+            codes = [symbol_code(levels, indices, base + i, sets[w], layout) for i in range(SYMBOLS)]
+        else:
+            codes = [SQUELCH_CODE] * SYMBOLS
+        result.append([driven_code(code, polarities[w]) for code in codes])
     return result
 
 
 def sets_in_force(count, initial, commits):
-    """A commit {word: set} switches that word and every later one."""
+    """A commit {word: set} switches that word and every later one. The polarity switches the same way."""
     current = initial
     sets = []
     for w in range(count):
@@ -320,6 +328,12 @@ def selftest(layout):
     sets = sets_in_force(4, "a", {2: "b"})
     check("commit switches its own word", sets, ["a", "a", "b", "b"], failures)
 
+    # Check the inverted polarity on levels and squelch words
+    words = [(1, make_word([0b00, 0b01, 0b11, 0b10] * 12)), (0, 0)]
+    got = stream_codes(words, [reset] * 2, layout, [1, 1])
+    check("inverted reset set", got[0][0:4], [223, 159, 95, 31], failures)
+    check("inverted squelch word", got[1], [CODE_MAX - SQUELCH_CODE] * SYMBOLS, failures)
+
     # Check an LMS block against its own sums
     rng = random.Random(1)
     start_set, words, errors, expected = lms_case(rng, layout, 3, 7, 300)
@@ -354,7 +368,8 @@ def read_set(path, layout):
 def print_codes(args, layout):
     coefficients = read_set(args.coef, layout) if args.coef else layout.reset_set()
     words = [parse_word(text) for text in args.words]
-    for number, codes in enumerate(stream_codes(words, [coefficients] * len(words), layout)):
+    polarities = [1 if args.invert else 0] * len(words)
+    for number, codes in enumerate(stream_codes(words, [coefficients] * len(words), layout, polarities)):
         print(f"word {number}: " + " ".join(str(code) for code in codes))
     return 0
 
@@ -367,6 +382,7 @@ def main(argv=None):
     codes = commands.add_parser("codes", help="print the 48 codes of each word")
     codes.add_argument("words", nargs="+", help="sym_data as hex, or - for a squelch word; words are consecutive")
     codes.add_argument("--coef", help="coefficient set, one entry a line (default: the reset set)")
+    codes.add_argument("--invert", action="store_true", help="drive the codes with POLARITY 1 in force")
 
     commands.add_parser("selftest", help="run the built-in checks")
 
diff --git a/rtl/abancay_dpd.sv b/rtl/abancay_dpd.sv
index fe4a296..82ce6a0 100644
--- a/rtl/abancay_dpd.sv
+++ b/rtl/abancay_dpd.sv
@@ -37,6 +37,7 @@ module abancay_dpd
   logic                               commit_mark;
   logic                               commit_busy;
   logic [COEF_ENTRIES*COEF_WIDTH-1:0] coef_master;
+  logic                               polarity;
   logic                               request_level;
   logic                               request_write;
   logic [11:0]                        request_addr;
@@ -160,6 +161,7 @@ module abancay_dpd
     .commit_mark           (commit_mark),
     .commit_busy           (commit_busy),
     .coef_master           (coef_master),
+    .polarity              (polarity),
     .west_coef             (coef_bus[0])
   );
 
@@ -205,7 +207,8 @@ module abancay_dpd
     .coef_write_ready (reg_coef_ready),
     .commit_request   (reg_commit_request),
     .commit_done      (commit_mark),
-    .commit_busy      (commit_busy)
+    .commit_busy      (commit_busy),
+    .polarity         (polarity)
   );
 
   // Chain the tiles west to east
diff --git a/rtl/dpd_coef_bank.sv b/rtl/dpd_coef_bank.sv
index c6a5b86..4cc86ab 100644
--- a/rtl/dpd_coef_bank.sv
+++ b/rtl/dpd_coef_bank.sv
@@ -9,7 +9,8 @@ module dpd_coef_bank
   input  logic [CHAIN_WIDTH-1:0]                 west_coef_in,
   output logic [CHAIN_WIDTH-1:0]                 east_coef_out,
   input  logic                                   commit,
-  output logic [COEF_ENTRIES-1:0][COEF_WIDTH-1:0] active
+  output logic [COEF_ENTRIES-1:0][COEF_WIDTH-1:0] active,
+  output logic                                   polarity
 );
 
   logic [CHAIN_WIDTH-1:0]                 chain_q;
@@ -17,6 +18,10 @@ module dpd_coef_bank
   logic [COEF_ADDR_WIDTH-1:0]             write_address;
   logic [COEF_WIDTH-1:0]                  write_data;
   logic                                   active_enable;
+  logic                                   polarity_enable;
+  logic                                   polarity_shadow_clk;
+  logic                                   polarity_shadow;
+  logic                                   polarity_active_clk;
 
   // write chain register
   always_ff @(posedge clk) begin
@@ -80,4 +85,37 @@ module dpd_coef_bank
     assign active[e] = active_q;
   end
 
+  // shadow and active polarity
+  assign polarity_enable = rst | (write_valid & (write_address == POLARITY_ENTRY));
+
+  dpd_clock_gate u_polarity_shadow_gate (
+    .clk       (clk),
+    .enable    (polarity_enable),
+    .scan_en   (scan_en),
+    .gated_clk (polarity_shadow_clk)
+  );
+
+  always_ff @(posedge polarity_shadow_clk) begin
+    if (rst) begin
+      polarity_shadow <= 1'b0;
+    end else begin
+      polarity_shadow <= write_data[0];
+    end
+  end
+
+  dpd_clock_gate u_polarity_active_gate (
+    .clk       (clk),
+    .enable    (active_enable),
+    .scan_en   (scan_en),
+    .gated_clk (polarity_active_clk)
+  );
+
+  always_ff @(posedge polarity_active_clk) begin
+    if (rst) begin
+      polarity <= 1'b0;
+    end else begin
+      polarity <= polarity_shadow;
+    end
+  end
+
 endmodule
diff --git a/rtl/dpd_coef_master.sv b/rtl/dpd_coef_master.sv
index 5ac5351..c4a1bab 100644
--- a/rtl/dpd_coef_master.sv
+++ b/rtl/dpd_coef_master.sv
@@ -19,6 +19,7 @@ module dpd_coef_master
   output logic                                commit_mark,
   output logic                                commit_busy,
   output logic [COEF_ENTRIES*COEF_WIDTH-1:0]  coef_master,
+  output logic                                polarity,
   output logic [CHAIN_WIDTH-1:0]              west_coef
 );
 
@@ -35,6 +36,7 @@ module dpd_coef_master
   logic [COEF_ADDR_WIDTH-1:0] chain_entry;
   logic [COEF_WIDTH-1:0]      chain_data;
   logic                       chain_clk;
+  logic                       polarity_clk;
 
   // Hold writes back after a marked word
   assign holdoff = holdoff_count != 4'd0;
@@ -113,6 +115,23 @@ module dpd_coef_master
     assign coef_master[COEF_WIDTH*e+COEF_WIDTH-1:COEF_WIDTH*e] = entry_value;
   end
 
+  // Keep the polarity beside the master copy, loaded from the chain as the
+  // tiles' shadow polarity is
+  dpd_clock_gate u_polarity_gate (
+    .clk       (clk),
+    .enable    (rst || (chain_valid && chain_entry == POLARITY_ENTRY)),
+    .scan_en   (scan_en),
+    .gated_clk (polarity_clk)
+  );
+
+  always_ff @(posedge polarity_clk) begin
+    if (rst) begin
+      polarity <= 1'b0;
+    end else begin
+      polarity <= chain_data[0];
+    end
+  end
+
   // Mark the next word entered
   // The marker also serves as commit_done. A requester lowers its level only
   // in the following cycle, so the marker is never set twice in a row.
diff --git a/rtl/dpd_lane.sv b/rtl/dpd_lane.sv
index b6eb6c7..a0e87a9 100644
--- a/rtl/dpd_lane.sv
+++ b/rtl/dpd_lane.sv
@@ -10,6 +10,7 @@ module dpd_lane
   input  logic [LINEAR_TAPS-1:0][1:0][COEF_WIDTH+1:0]    linear_multiple,
   input  logic [VOLTERRA_TERMS-1:0][2:0][COEF_WIDTH+3:0] volterra_multiple,
   input  logic [TABLE_ENTRIES-1:0][COEF_WIDTH-1:0]       table_entry,
+  input  logic                                           invert,
   output logic [CODE_WIDTH-1:0]                          code
 );
 
@@ -39,9 +40,11 @@ module dpd_lane
   logic [PARTIAL_SUMS-1:0][SUM_WIDTH-1:0] partial_q;
   logic [SECOND_COMPRESSORS-1:0]         late_negate_q;
   logic                                  first_valid_q;
+  logic                                  first_invert_q;
   logic [SECOND_NODES-1:0][SUM_WIDTH-1:0] second_node;
   logic [1:0][SUM_WIDTH-1:0]             pair_q;
   logic                                  second_valid_q;
+  logic                                  second_invert_q;
   logic [SHIFTED_WIDTH-1:0]              sum;
   logic                                  in_range;
   logic [CODE_WIDTH-1:0]                 next_code;
@@ -140,10 +143,12 @@ module dpd_lane
       partial_q <= '0;
       late_negate_q <= '0;
       first_valid_q <= 1'b0;
+      first_invert_q <= 1'b0;
     end else begin
       partial_q <= first_node[FIRST_NODES-1 -: PARTIAL_SUMS];
       late_negate_q <= negate[NEGATABLE-1 -: SECOND_COMPRESSORS];
       first_valid_q <= window_valid[CENTER];
+      first_invert_q <= invert;
     end
   end
 
@@ -167,9 +172,11 @@ module dpd_lane
     if (rst) begin
       pair_q <= '0;
       second_valid_q <= 1'b0;
+      second_invert_q <= 1'b0;
     end else begin
       pair_q <= second_node[SECOND_NODES-1 -: 2];
       second_valid_q <= first_valid_q;
+      second_invert_q <= first_invert_q;
     end
   end
 
@@ -191,10 +198,13 @@ module dpd_lane
     end
   end
 
-  // output register
+  // Complement outside reset only, so that every code is 128 in reset
+  // whatever polarity the word carried.
   always_ff @(posedge clk) begin
     if (rst) begin
       code <= CODE_WIDTH'(CODE_ZERO);
+    end else if (second_invert_q) begin
+      code <= ~next_code;
     end else begin
       code <= next_code;
     end
diff --git a/rtl/dpd_pkg.sv b/rtl/dpd_pkg.sv
index e816ca1..84c0214 100644
--- a/rtl/dpd_pkg.sv
+++ b/rtl/dpd_pkg.sv
@@ -37,6 +37,12 @@ package dpd_pkg;
   // coefficient write chain: valid, address, data
   localparam int CHAIN_WIDTH = 1 + COEF_ADDR_WIDTH + COEF_WIDTH;
 
+  // Send the polarity on the chain at an address outside the set. The
+  // register address ends in the same seven bits, so a POLARITY write leaves
+  // the register file on the COEF path unchanged.
+  localparam logic [COEF_ADDR_WIDTH-1:0] POLARITY_ENTRY = 7'h7F;
+  localparam logic [11:0] POLARITY_ADDR = 12'h07F;
+
   // scan chains: two per tile, two on clk and one on reg_clk in the top
   localparam int TILE_SCAN_CHAINS = 2;
   localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + 3;
diff --git a/rtl/dpd_regfile.sv b/rtl/dpd_regfile.sv
index 73ee6b1..aa0ac6b 100644
--- a/rtl/dpd_regfile.sv
+++ b/rtl/dpd_regfile.sv
@@ -24,7 +24,8 @@ module dpd_regfile
   input  logic                               coef_write_ready,
   output logic                               commit_request,
   input  logic                               commit_done,
-  input  logic                               commit_busy
+  input  logic                               commit_busy,
+  input  logic                               polarity
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4450_4401;
@@ -56,6 +57,7 @@ module dpd_regfile
   logic                  select_commit;
   logic                  select_param;
   logic                  select_coef;
+  logic                  select_polarity;
   logic [COEF_GROUPS-1:0][COEF_WIDTH-1:0] coef_group;
   logic [COEF_WIDTH-1:0] coef_read;
   logic                  read_clk;
@@ -169,6 +171,7 @@ module dpd_regfile
       select_commit <= 1'b0;
       select_param <= 1'b0;
       select_coef <= 1'b0;
+      select_polarity <= 1'b0;
     end else begin
       select_id <= command_addr == 12'h000;
       select_ctrl <= command_addr == 12'h001;
@@ -176,7 +179,11 @@ module dpd_regfile
       select_status <= command_addr == 12'h003;
       select_commit <= command_addr == 12'h004;
       select_param <= command_addr == 12'h005;
-      select_coef <= (command_addr[11:7] == 5'b00010) && (command_addr[6:0] < 7'(COEF_ENTRIES));
+      // POLARITY goes out on the chain like a COEF write, with its entry in the
+      // address's low bits. Its COEF read group is empty, so it adds 0 to a read.
+      select_coef <= ((command_addr[11:7] == 5'b00010) && (command_addr[6:0] < 7'(COEF_ENTRIES)))
+                  || (command_addr == POLARITY_ADDR);
+      select_polarity <= command_addr == POLARITY_ADDR;
     end
   end
 
@@ -217,7 +224,8 @@ module dpd_regfile
                     | ({32{select_cfg}} & {18'd0, lms_loop_delay, 4'd0, lms_mu})
                     | ({32{select_status}} & {blocks, 13'd0, commit_busy, dropped, !lms_busy})
                     | ({32{select_param}} & PARAM_VALUE)
-                    | ({32{select_coef}} & {{(32 - COEF_WIDTH){coef_read[COEF_WIDTH-1]}}, coef_read});
+                    | ({32{select_coef}} & {{(32 - COEF_WIDTH){coef_read[COEF_WIDTH-1]}}, coef_read})
+                    | ({32{select_polarity}} & {31'd0, polarity});
 
   dpd_clock_gate u_read_gate (
     .clk       (clk),
diff --git a/rtl/dpd_tile.sv b/rtl/dpd_tile.sv
index dedc9de..11f4265 100644
--- a/rtl/dpd_tile.sv
+++ b/rtl/dpd_tile.sv
@@ -30,6 +30,7 @@ module dpd_tile
   logic [TILE_WINDOW-1:0][1:0]                       window_symbol;
   logic [TILE_WINDOW-1:0]                            window_valid;
   logic [COEF_ENTRIES-1:0][COEF_WIDTH-1:0]           active;
+  logic                                              polarity;
   logic [LINEAR_TAPS-1:0][1:0][LINEAR_WIDTH-1:0]     linear_multiple;
   logic [VOLTERRA_TERMS-1:0][2:0][VOLTERRA_WIDTH-1:0] volterra_multiple;
 
@@ -64,7 +65,8 @@ module dpd_tile
     .west_coef_in  (west_coef_in),
     .east_coef_out (east_coef_out),
     .commit        (commit),
-    .active        (active)
+    .active        (active),
+    .polarity      (polarity)
   );
 
   // Form the coefficient multiples once for all six lanes. They are read only by
@@ -96,6 +98,7 @@ module dpd_tile
       .linear_multiple   (linear_multiple),
       .volterra_multiple (volterra_multiple),
       .table_entry       (active[TABLE_BASE +: TABLE_ENTRIES]),
+      .invert            (polarity),
       .code              (dac_code[CODE_WIDTH*j +: CODE_WIDTH])
     );
   end
diff --git a/tb/abancay_dpd_tb.sv b/tb/abancay_dpd_tb.sv
index 202de19..db6b979 100644
--- a/tb/abancay_dpd_tb.sv
+++ b/tb/abancay_dpd_tb.sv
@@ -32,6 +32,7 @@ module abancay_dpd_tb;
   localparam logic [11:0] ADDR_STATUS = 12'h003;
   localparam logic [11:0] ADDR_COMMIT = 12'h004;
   localparam logic [11:0] ADDR_PARAM = 12'h005;
+  localparam logic [11:0] ADDR_POLARITY = 12'h07F;
   localparam logic [11:0] ADDR_COEF = 12'h100;
   localparam logic [31:0] ID_VALUE = 32'h4450_4401;
   localparam logic [31:0] PARAM_VALUE = 32'((ENTRIES << 8) | M);
@@ -217,8 +218,10 @@ module abancay_dpd_tb;
   int set_block [MAX_SETS];
   int set_last_old [MAX_SETS];
   int set_first_new [MAX_SETS];
+  bit set_polarity [MAX_SETS];
   int set_count = 1;
   int master [ENTRIES];
+  bit polarity_master = 1'b0;
 
   function automatic int new_set(input bit known);
     int id;
@@ -226,6 +229,7 @@ module abancay_dpd_tb;
     set_count++;
     if (set_count > MAX_SETS) $fatal(1, "coefficient set table full");
     for (int e = 0; e < ENTRIES; e++) sets[id][e] = master[e];
+    set_polarity[id] = polarity_master;
     set_known[id] = known;
     set_switched[id] = 1'b0;
     set_failed[id] = 1'b0;
@@ -242,6 +246,7 @@ module abancay_dpd_tb;
   initial begin
     for (int e = 0; e < ENTRIES; e++) sets[0][e] = (e == 3) ? 128 : 0;
     set_known[0] = 1'b1;
+    set_polarity[0] = 1'b0;
     reset_master();
   end
 
@@ -325,9 +330,11 @@ module abancay_dpd_tb;
 
   // Prediction
   int coef_now [ENTRIES];
+  bit polarity_now = 1'b0;
 
   function automatic void load_set(input int id);
     for (int e = 0; e < ENTRIES; e++) coef_now[e] = sets[id][e];
+    polarity_now = set_polarity[id];
   endfunction
 
   function automatic int level_at(input int w, input int position);
@@ -371,6 +378,7 @@ module abancay_dpd_tb;
         if (value < -128) value = -128;
         codes[8 * i +: 8] = 8'(value + 128);
       end
+      if (polarity_now) codes[8 * i +: 8] = 8'd255 - codes[8 * i +: 8];
     end
     return codes;
   endfunction
@@ -547,6 +555,7 @@ module abancay_dpd_tb;
     end
     if (!set_known[block_start_set[b]]) force_resolve(block_start_set[b]);
     if (candidate_block != b) compute_candidates(b, block_delay[b]);
+    polarity_now = set_polarity[id];
     alive = 0;
     for (int k = 0; k < candidate_count; k++) begin
       if (candidate_alive[k]) begin
@@ -600,6 +609,38 @@ module abancay_dpd_tb;
     end
   endtask
 
+  // Words already in the pipeline when rst_n falls may still come out, but a code that has gone to 128
+  // must stay there until the reset ends. This is where an output register that complements its reset
+  // value would show 127 for a cycle.
+  bit reset_reached [SYMBOLS];
+  int reset_entry_codes = 0;
+
+  task automatic check_reset_entry(input logic [383:0] got);
+    int w;
+    int s;
+    bit known;
+    logic [383:0] expected;
+    logic [7:0] code;
+    w = edge_count - LATENCY;
+    s = slot(w);
+    known = ent_old[s] == ent_new[s] && set_known[ent_old[s]] && !set_failed[ent_old[s]];
+    if (known) begin
+      load_set(ent_old[s]);
+      expected = predict(w);
+    end
+    for (int i = 0; i < SYMBOLS; i++) begin
+      if (edge_count == reset_fall_edge) reset_reached[i] = 1'b0;
+      code = got[8 * i +: 8];
+      reset_entry_codes++;
+      if (reset_reached[i] && code !== 8'd128)
+        fail($sformatf("code %0d is %0d, %0d edges after rst_n fell and after it had gone to 128", i, code, edge_count - reset_fall_edge));
+      else if (known && !reset_reached[i] && code !== 8'd128 && code !== expected[8 * i +: 8])
+        fail($sformatf("code %0d is %0d, %0d edges after rst_n fell, expected %0d of word %0d or 128",
+                       i, code, edge_count - reset_fall_edge, expected[8 * i +: 8], w));
+      if (known && code === 8'd128 && expected[8 * i +: 8] != 8'd128) reset_reached[i] = 1'b1;
+    end
+  endtask
+
   task automatic check_output();
     int w;
     int s;
@@ -608,6 +649,8 @@ module abancay_dpd_tb;
     logic [383:0] got;
     logic [383:0] expected_old;
     logic [383:0] expected_new;
+    logic [7:0] squelch_old;
+    logic [7:0] squelch_new;
     bit match_old;
     bit match_new;
 
@@ -618,6 +661,8 @@ module abancay_dpd_tb;
       if (edge_count >= reset_fall_edge + 16) begin
         codes_checked += SYMBOLS;
         if (got !== {SYMBOLS{8'd128}}) fail("codes not 128 while the core is in reset");
+      end else if (core_resets > 1) begin
+        check_reset_entry(got);
       end
       return;
     end
@@ -636,9 +681,14 @@ module abancay_dpd_tb;
         fail($sformatf("file word %0d:%s", ent_file[s], code_diff(file_codes[ent_file[s]], got)));
     end
 
-    // Squelch words are 128 whatever the set
+    // Squelch words are 128 whatever the set, or 127 with POLARITY 1 in force
     if (!ent_valid[s]) begin
-      if (got !== {SYMBOLS{8'd128}}) fail($sformatf("squelch word %0d:%s", w, code_diff({SYMBOLS{8'd128}}, got)));
+      squelch_old = set_polarity[ent_old[s]] ? 8'd127 : 8'd128;
+      squelch_new = set_polarity[ent_new[s]] ? 8'd127 : 8'd128;
+      if (squelch_old != squelch_new && set_switched[ent_new[s]] && got === {SYMBOLS{squelch_old}})
+        fail($sformatf("squelch word %0d went back to the polarity of set %0d after set %0d was in force", w, ent_old[s], ent_new[s]));
+      else if (got !== {SYMBOLS{squelch_old}} && got !== {SYMBOLS{squelch_new}})
+        fail($sformatf("squelch word %0d:%s", w, code_diff({SYMBOLS{squelch_new}}, got)));
       return;
     end
     if (!ent_valid[slot(w - 1)]) boundary_codes += 3;
@@ -840,8 +890,9 @@ module abancay_dpd_tb;
     return addr >= ADDR_COEF && addr < ADDR_COEF + ENTRIES;
   endfunction
 
+  // POLARITY writes wait in the same places as COEF writes
   task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
-    reg_xfer(1'b1, addr, data, is_coef(addr) ? ACK_BOUND_HELD : ACK_BOUND);
+    reg_xfer(1'b1, addr, data, is_coef(addr) || addr == ADDR_POLARITY ? ACK_BOUND_HELD : ACK_BOUND);
   endtask
 
   task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
@@ -872,6 +923,7 @@ module abancay_dpd_tb;
     blocks_model = 0;
     ctrl_model = '0;
     cfg_model = LMS_CFG_RESET;
+    polarity_master = 1'b0;
     lms_enabled = 1'b0;
     lms_busy = 1'b0;
     open_block = -1;
@@ -883,6 +935,12 @@ module abancay_dpd_tb;
     else master[entry] = value;
   endtask
 
+  task automatic polarity_write(input logic [31:0] value);
+    reg_write(ADDR_POLARITY, value);
+    if (lms_busy) dropped_model = 1'b1;
+    else polarity_master = value[0];
+  endtask
+
   task automatic commit();
     if (lms_busy) begin
       reg_write(ADDR_COMMIT, 32'h1);
@@ -1092,9 +1150,57 @@ module abancay_dpd_tb;
     reg_expect(ADDR_LMS_CFG, LMS_CFG_RESET, '1);
     reg_expect(ADDR_STATUS, status_value(1'b1, 1'b0, 0), STATUS_MASK);
     reg_expect(ADDR_PARAM, PARAM_VALUE, '1);
+    reg_expect(ADDR_POLARITY, 32'h0, '1);
     reg_expect(ADDR_COEF + 12'd3, 32'd128, '1);
   endtask
 
+  // Find the word that a commit marked by its new coefficients, then hold the two words before it to the
+  // old set and polarity and the marked word and the next one to the new, tile by tile
+  task automatic check_marked_word(input int old_id, input int new_id, input int from_edge, input int to_edge);
+    int marked;
+    int w;
+    int tile_errors;
+    logic [383:0] expected;
+    logic [383:0] got;
+    logic [383:0] tile_got;
+    while (edge_count < to_edge + LATENCY + 2) @(negedge clk);
+    marked = -1;
+    load_set(new_id);
+    for (int u = from_edge; u <= to_edge + 1 && marked < 0; u++) begin
+      if (out_history[slot(u + LATENCY)] == predict(u)) marked = u;
+    end
+    if (marked < 0) begin
+      fail($sformatf("polarity: no word from edge %0d to %0d carries the committed set", from_edge, to_edge + 1));
+      return;
+    end
+    tile_errors = 0;
+    for (int d = -2; d <= 1; d++) begin
+      w = marked + d;
+      load_set(d < 0 ? old_id : new_id);
+      expected = predict(w);
+      got = out_history[slot(w + LATENCY)];
+      codes_checked += SYMBOLS;
+      for (int tile = 0; tile < 8; tile++) begin
+        if (got[48 * tile +: 48] != expected[48 * tile +: 48]) begin
+          tile_errors++;
+          tile_got = expected;
+          tile_got[48 * tile +: 48] = got[48 * tile +: 48];
+          fail($sformatf("polarity: tile %0d, word %0d (%0d from the marked word), POLARITY %0d expected:%s",
+                         tile, w, d, polarity_now, code_diff(expected, tile_got)));
+        end
+      end
+    end
+
+    // Settle the commit window in the history for the latency check
+    for (int u = from_edge; u <= to_edge + 1; u++) begin
+      ent_old[slot(u)] = u < marked ? old_id : new_id;
+      ent_new[slot(u)] = u < marked ? old_id : new_id;
+    end
+    $display("polarity: marked word %0d (COMMIT request at edge %0d, acknowledge at %0d), words %0d to %0d held to POLARITY %0d, %0d, %0d, %0d in all 8 tiles, %0d tiles differ",
+             marked, from_edge, to_edge, marked - 2, marked + 1, set_polarity[old_id], set_polarity[old_id],
+             set_polarity[new_id], set_polarity[new_id], tile_errors);
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -1103,6 +1209,7 @@ module abancay_dpd_tb;
     int valid_words;
     int latency;
     int lag;
+    int old_id;
     logic [383:0] expected;
     start_up(TRAFFIC_FULL);
     $display("phase: load a random set and commit");
@@ -1111,7 +1218,17 @@ module abancay_dpd_tb;
     $display("phase: sustained load");
     first = edge_count;
     window = 3000;
-    repeat (window + LATENCY + 2) @(negedge clk);
+    repeat (1000) @(negedge clk);
+
+    // Move c[0] far enough that every code of the marked word changes
+    $display("phase: c[0] and POLARITY 1 in one commit under load");
+    old_id = set_now;
+    coef_write(3, master[3] > 0 ? master[3] - 64 : master[3] + 64);
+    polarity_write(32'h1);
+    commit();
+    check_marked_word(old_id, set_count - 1, xfer_req_edge, xfer_ack_edge);
+    reg_expect(ADDR_POLARITY, 32'h1, '1);
+    while (edge_count < first + window + LATENCY + 2) @(negedge clk);
 
     // Measure latency and throughput over the window
     valid_words = 0;
@@ -1142,6 +1259,39 @@ module abancay_dpd_tb;
     if (boundary_codes < 3000) fail($sformatf("only %0d codes next to gaps", boundary_codes));
   endtask
 
+  // COEF addresses past the set are unlisted and ignore writes. Each value has nonzero entry bits and
+  // bit 0 opposite to POLARITY, so that a write taken as an entry or as POLARITY would change the codes.
+  task automatic write_past_set();
+    logic [31:0] value;
+    int start;
+    start = codes_checked;
+    for (int e = ENTRIES; e < 128; e++) begin
+      value = $urandom;
+      value[9:0] = {9'($urandom_range(511, 1)), !polarity_master};
+      reg_write(ADDR_COEF + 12'(e), value);
+    end
+    commit();
+    reg_expect(ADDR_POLARITY, 32'(polarity_master), '1);
+    reg_expect(ADDR_COEF + 12'(ENTRIES), 32'h0, '1);
+    reg_expect(ADDR_COEF + 12'h07F, 32'h0, '1);
+    reg_expect(ADDR_COEF + 12'(ENTRIES - 1), 32'(master[ENTRIES - 1]), '1);
+    reg_expect(ADDR_COEF + 12'd0, 32'(master[0]), '1);
+    $display("polarity: %0d writes from 0x%03x to 0x17f and a commit, POLARITY %0d in force, %0d codes checked since",
+             128 - ENTRIES, ADDR_COEF + 12'(ENTRIES), set_polarity[set_now], codes_checked - start);
+  endtask
+
+  // Write POLARITY with no commit after it and watch the codes keep the polarity in force
+  task automatic polarity_hold(input logic [31:0] value);
+    int start;
+    $display("phase: POLARITY %0d written with no commit", value[0]);
+    start = codes_checked;
+    polarity_write(value);
+    reg_expect(ADDR_POLARITY, value & 32'h1, '1);
+    repeat (300) @(negedge clk);
+    $display("polarity: %0d codes checked with POLARITY %0d still in force", codes_checked - start, set_polarity[set_now]);
+    if (set_polarity[set_now] == value[0]) fail("polarity: the hold was started with the written value already in force");
+  endtask
+
   task automatic test_commits();
     start_up(TRAFFIC_MIXED);
     for (int round = 0; round < 5; round++) begin
@@ -1152,9 +1302,17 @@ module abancay_dpd_tb;
       // A COEF write straight after a commit can be held back
       coef_write($urandom_range(ENTRIES - 1), $urandom_range(400) - 200);
       if (xfer_cycles > ACK_BOUND) $display("commit: COEF write acknowledged after %0d cycles", xfer_cycles);
-      if (round == 2) commit();
+      if (round == 2) begin
+        commit();
+        polarity_write(32'h1);
+        $display("commit: POLARITY write straight after a commit acknowledged after %0d cycles", xfer_cycles);
+      end
       repeat ($urandom_range(200)) @(negedge clk);
     end
+
+    polarity_hold(32'h0);
+    commit();
+    polarity_hold(32'h1);
     commit();
     meet_engine_commit();
     repeat (60) @(negedge clk);
@@ -1187,6 +1345,16 @@ module abancay_dpd_tb;
     reg_write(ADDR_LMS_CFG, 32'hFFFF_FFFF);
     reg_expect(ADDR_LMS_CFG, 32'h0000_3F0F, '1);
 
+    $display("phase: POLARITY readback");
+    polarity_write(32'h1);
+    reg_expect(ADDR_POLARITY, 32'h1, '1);
+    polarity_write(32'hFFFF_FFFE);
+    reg_expect(ADDR_POLARITY, 32'h0, '1);
+    polarity_write(32'hFFFF_FFFF);
+    reg_expect(ADDR_POLARITY, 32'h1, '1);
+    reg_expect(ADDR_PARAM, PARAM_VALUE, '1);
+    $display("registers: POLARITY reads back, PARAM 0x%08x (%0d entries)", PARAM_VALUE, ENTRIES);
+
     $display("phase: requests held past the acknowledge");
     for (int k = 1; k <= 4; k++) begin
       xfer_hold = k;
@@ -1210,9 +1378,13 @@ module abancay_dpd_tb;
     reg_expect(ADDR_COEF + 12'd2, 32'h0000_01FF, '1);
     reg_expect(ADDR_COEF + 12'(ENTRIES - 1), 32'h0000_01FF, '1);
 
-    $display("phase: a random set, committed");
+    $display("phase: a random set and POLARITY 1, committed");
     load_random_set(120, ENTRIES);
 
+    // The set read back after the LMS block below also shows whether these writes reached the master copy
+    $display("phase: writes past the set with POLARITY 1 in force, then a commit");
+    write_past_set();
+
     $display("phase: COEF and COMMIT writes while the LMS engine is busy");
     lms_start();
     lms_stop();
@@ -1244,6 +1416,7 @@ module abancay_dpd_tb;
     reg_expect(ADDR_CTRL, 32'h0, '1);
     reg_expect(ADDR_ID, ID_VALUE, '1);
     reg_expect(ADDR_PARAM, PARAM_VALUE, '1);
+    reg_expect(ADDR_POLARITY, 32'h1, '1);
   endtask
 
   task automatic wait_switch(input int b, input int max_cycles);
@@ -1571,6 +1744,8 @@ module abancay_dpd_tb;
 
   task automatic test_lms();
     start_up(TRAFFIC_GAPS);
+    $display("phase: POLARITY 1 and a random set, committed");
+    polarity_write(32'h1);
     load_random_set(150, ENTRIES);
     lms_cfg_write(5, 0);
     $display("phase: first block, MU 5, LOOP_DELAY 0");
@@ -1585,15 +1760,33 @@ module abancay_dpd_tb;
     reg_expect(ADDR_LMS_CFG, cfg_model, '1);
     check_set_readback("lms");
     if (table_moved == 0) fail("no table entry moved by more than one step in any block");
+    reg_expect(ADDR_POLARITY, 32'h1, '1);
+    repeat (LATENCY + 4) @(negedge clk);
+    $display("lms: %0d engine commits with POLARITY 1, set %0d in force with POLARITY %0d",
+             block_count, set_now, set_polarity[set_now]);
+    if (!set_polarity[set_now]) fail("lms: POLARITY 0 in force after the engine's commits");
   endtask
 
   task automatic test_lms_stop();
+    int start;
     start_up(TRAFFIC_FULL);
+    polarity_write(32'h1);
     load_random_set(150, ENTRIES);
     lms_cfg_write(6, 4);
     lms_start();
+    start = edge_count;
+
+    // A dropped POLARITY write must leave the shadow for the engine's commit as it was
+    $display("phase: POLARITY 0 written while the engine captures");
+    polarity_write(32'h0);
+    reg_expect(ADDR_STATUS, status_value(1'b0, 1'b1, 0), 32'h0000_0003);
+    reg_expect(ADDR_POLARITY, 32'h1, '1);
+    reg_write(ADDR_STATUS, 32'h0000_0002);
+    dropped_model = 1'b0;
+    reg_expect(ADDR_STATUS, status_value(1'b0, 1'b0, 0), 32'h0000_0003);
+
     $display("phase: wait until the walk");
-    repeat (CAPTURE_WORDS + 4 + 500) @(negedge clk);
+    while (edge_count < start + CAPTURE_WORDS + 4 + 500) @(negedge clk);
     $display("phase: clear LMS_ENABLE in mid-walk, write c[0] = 100 and commit");
     lms_stop();
     coef_write(3, 100);
@@ -1604,14 +1797,19 @@ module abancay_dpd_tb;
     repeat (300) @(negedge clk);
     reg_expect(ADDR_STATUS, status_value(1'b1, 1'b1, 1), STATUS_MASK);
     reg_expect(ADDR_CTRL, 32'h0, '1);
+    reg_expect(ADDR_POLARITY, 32'h1, '1);
+    $display("lms_stop: set %0d in force after the engine's commit, POLARITY %0d", set_now, set_polarity[set_now]);
+    if (!set_polarity[set_now]) fail("lms_stop: POLARITY 0 in force after the engine's commit");
   endtask
 
   task automatic test_core_reset();
     start_up(TRAFFIC_MIXED);
+    polarity_write(32'h1);
     load_random_set(200, 40);
     repeat (200) @(negedge clk);
     for (int round = 0; round < 3; round++) begin
-      $display("phase: core reset %0d in mid-traffic", round);
+      $display("phase: core reset %0d in mid-traffic, POLARITY %0d in force", round, set_polarity[set_now]);
+      if (!set_polarity[set_now]) fail("core_reset: POLARITY 0 in force before the reset");
       traffic = TRAFFIC_FULL;
       #0.37;
       core_reset(CORE_RESET_CYCLES);
@@ -1627,8 +1825,11 @@ module abancay_dpd_tb;
       reg_expect(ADDR_STATUS, status_value(1'b1, 1'b0, 0), STATUS_MASK);
       if (round != 1) reg_expect(ADDR_LMS_CFG, LMS_CFG_RESET, '1);
       reg_expect(ADDR_COEF + 12'd0, 32'd0, '1);
+      reg_expect(ADDR_POLARITY, 32'h0, '1);
       repeat (100) @(negedge clk);
+      $display("core_reset: %0d codes checked on the way into reset so far, POLARITY 0 after it", reset_entry_codes);
       traffic = TRAFFIC_MIXED;
+      polarity_write(32'h1);
       load_random_set(200, 20);
       repeat ($urandom_range(300)) @(negedge clk);
     end
diff --git a/tests/test_model.py b/tests/test_model.py
index 065bafb..4e73531 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -128,6 +128,47 @@ def test_commit_switches_marked_word():
     assert [c[24] for c in codes] == [224, 176, 176]
 
 
+def test_polarity_inverts_codes():
+    reset = LAYOUT.reset_set()
+    words = [word([0b00, 0b01, 0b11, 0b10] * 12)]
+    plain = model.stream_codes(words, [reset], LAYOUT)[0]
+    inverted = model.stream_codes(words, [reset], LAYOUT, [1])[0]
+    assert plain[0:4] == [32, 96, 160, 224]
+    assert inverted[0:4] == [223, 159, 95, 31]
+    assert inverted == [255 - code for code in plain]
+
+
+def test_polarity_at_the_clamp():
+    # The saturated codes 255 and 0 swap
+    assert model.stream_codes([word([0b10] * 48)], [only(3, 511)], LAYOUT, [1])[0][5] == 0
+    assert model.stream_codes([word([0b00] * 48)], [only(3, 511)], LAYOUT, [1])[0][5] == 255
+
+
+def test_polarity_squelch_word():
+    codes = model.stream_codes([SQUELCH, word([0b10] * 48), SQUELCH], [LAYOUT.reset_set()] * 3, LAYOUT, [1, 1, 1])
+    assert codes[0] == [127] * 48
+    assert codes[1] == [31] * 48
+    assert codes[2] == [127] * 48
+
+
+def test_polarity_switches_on_marked_word():
+    # One commit brings c[0] = 64 and POLARITY 1, marking word 2
+    words = [word([0b10] * 48)] * 3 + [SQUELCH]
+    sets = model.sets_in_force(4, LAYOUT.reset_set(), {2: only(3, 64)})
+    polarities = model.sets_in_force(4, 0, {2: 1})
+    codes = model.stream_codes(words, sets, LAYOUT, polarities)
+    assert [c[30] for c in codes] == [224, 224, 255 - 176, 127]
+    assert codes[2] == [79] * 48
+
+
+def test_polarity_written_without_commit():
+    # No commit leaves every word plain
+    words = [word([0b11] * 48)] * 3
+    polarities = model.sets_in_force(3, 0, {})
+    codes = model.stream_codes(words, [LAYOUT.reset_set()] * 3, LAYOUT, polarities)
+    assert [c[0] for c in codes] == [160, 160, 160]
+
+
 def lms_block(words, errors, start, mu, loop_delay=0):
     words = words + [SQUELCH] * (256 - len(words))
     errors = errors + [(0, 0)] * (256 + loop_delay - len(errors))
