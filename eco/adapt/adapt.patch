Release 1.4 LMS engine: changes to the release 1.3 sources, applied by make after the lowpower patch (patch -p1)

diff --git a/model/dpd_model.py b/model/dpd_model.py
index b4d5848..2c86433 100644
--- a/model/dpd_model.py
+++ b/model/dpd_model.py
@@ -17,6 +17,7 @@ TABLE_ENTRIES = 64
 CAPTURE_WORDS = 256
 ERROR_SYMBOLS = (12, 36)
 SQUELCH_CODE = 128
+TABLE_SHIFT_OFFSET = 11
 CODE_MAX = 255
 
 GRAY_LEVEL = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
@@ -173,10 +174,41 @@ def lms_sums(words, errors, loop_delay, layout):
     return sums
 
 
-def lms_update(words, errors, start_set, mu, loop_delay, layout):
+def table_shift(mu):
+    return max(mu - TABLE_SHIFT_OFFSET, 0)
+
+
+def shift_rounded(value, shift):
+    rounding = (1 << (shift - 1)) if shift > 0 else 0
+    return (value + rounding) >> shift
+
+
+def lms_block(words, errors, start_set, mu, loop_delay, layout, last_sums=None, last_mu=0):
+    """One block: the new set and the sums as the block left them.
+
+    last_sums and last_mu are the sums and MU of the block before (None and 0
+    after a reset). A linear sum starts the block with that block's remainder,
+    cut to the bits below the new MU.
+    """
     sums = lms_sums(words, errors, loop_delay, layout)
-    rounding = (1 << (mu - 1)) if mu > 0 else 0
-    return [sat10(start_set[e] - ((sums[e] + rounding) >> mu)) for e in range(layout.entries)]
+    if last_sums is not None:
+        kept = (1 << min(mu, last_mu)) - 1
+        for entry in range(LINEAR_TAPS):
+            sums[entry] += last_sums[entry] & kept
+    result = []
+    for entry in range(layout.entries):
+        if entry < LINEAR_TAPS:
+            step = sums[entry] >> mu
+        elif entry < layout.table_base:
+            step = shift_rounded(sums[entry], mu)
+        else:
+            step = shift_rounded(sums[entry], table_shift(mu))
+        result.append(sat10(start_set[entry] - step))
+    return result, sums
+
+
+def lms_update(words, errors, start_set, mu, loop_delay, layout):
+    return lms_block(words, errors, start_set, mu, loop_delay, layout)[0]
 
 
 # Vector generation
@@ -267,8 +299,8 @@ def generate(args, layout):
     lines += [f"{codes_value(word_codes):096x}" for word_codes in codes]
     write_lines(out / "datapath_codes.hex", lines)
 
-    # Write the LMS cases: a plain one and one that saturates
-    for case, (mu, loop_delay, span) in enumerate([(6, 5, 200), (1, 0, 512)]):
+    # Write the LMS cases: a plain one, one that saturates and one with a table shift
+    for case, (mu, loop_delay, span) in enumerate([(6, 5, 200), (1, 0, 512), (14, 9, 300)]):
         start_set, words, errors, expected = lms_case(rng, layout, mu, loop_delay, span)
         lines = header(args, layout, f"LMS case {case} config: memory, entries, MU, LOOP_DELAY")
         lines += [f"{layout.memory:x}", f"{layout.entries:x}", f"{mu:x}", f"{loop_delay:x}"]
@@ -338,7 +370,9 @@ def selftest(layout):
     rng = random.Random(1)
     start_set, words, errors, expected = lms_case(rng, layout, 3, 7, 300)
     sums = lms_sums(words, errors, 7, layout)
-    manual = [sat10(start_set[e] - ((sums[e] + 4) >> 3)) for e in range(layout.entries)]
+    manual = [sat10(start_set[e] - (sums[e] >> 3)) for e in range(LINEAR_TAPS)]
+    manual += [sat10(start_set[e] - ((sums[e] + 4) >> 3)) for e in range(LINEAR_TAPS, layout.table_base)]
+    manual += [sat10(start_set[e] - sums[e]) for e in range(layout.table_base, layout.entries)]
     check("LMS update formula", expected, manual, failures)
     check("LMS sums are finite and nonzero", any(sums), True, failures)
 
diff --git a/rtl/dpd_lms.sv b/rtl/dpd_lms.sv
index 5e4e241..705b2dc 100644
--- a/rtl/dpd_lms.sv
+++ b/rtl/dpd_lms.sv
@@ -62,6 +62,7 @@ module dpd_lms import dpd_pkg::*; (
   logic [3:0] block_mu;
   logic block_start;
   logic walk_start;
+  logic walk_end;
   logic walking;
   logic [1:0] step;
   logic control_clk;
@@ -74,10 +75,15 @@ module dpd_lms import dpd_pkg::*; (
   assign block_start = (state == IDLE) & enable;
   assign walk_start = (state == CAPTURE) & capture_done;
   assign walking = (state == WALK);
+  assign walk_end = walking & (count == 11'(WALK_CYCLES - 1));
   assign step = count[1:0];
   assign busy = (state != IDLE) | enable;
   assign commit_request = (state == COMMIT);
 
+  // Flag the block as done at the edge that returns the engine to idle, so
+  // that BLOCKS and LMS_IDLE change together
+  assign block_done = (state == COMMIT) & commit_done;
+
   // Read one capture address every fourth cycle
   assign capture_read = walking & (step == 2'd0) & ~count[10];
   assign capture_addr = count[9:2];
@@ -157,14 +163,16 @@ module dpd_lms import dpd_pkg::*; (
 
   dpd_clock_gate u_term_gate (
     .clk       (clk),
-    .enable    (rst | term_load),
+    .enable    (rst | term_load | walk_end),
     .scan_en   (scan_en),
     .gated_clk (term_clk)
   );
 
-  // Register e, 3e and 9e with the sign and multiple of every product
+  // Register e, 3e and 9e with the sign and multiple of every product. The
+  // terms are cleared when the walk ends, so that the linear adders pass
+  // their sums through unchanged at the next block start.
   always_ff @(posedge term_clk) begin
-    if (rst) begin
+    if (rst | walk_end) begin
       for (int k = 0; k < 3; k++)
         error_multiple[k] <= '0;
       for (int j = 0; j < LINEAR_TAPS; j++) begin
@@ -207,11 +215,21 @@ module dpd_lms import dpd_pkg::*; (
   //--------------------------------------------------------------------------
 
   logic sum_clear;
+  logic [LINEAR_SUM_WIDTH-1:0] linear_keep;
   logic signed [LINEAR_SUM_WIDTH-1:0] linear_sum [LINEAR_TAPS];
   logic signed [VOLTERRA_SUM_WIDTH-1:0] volterra_sum [VOLTERRA_TERMS];
 
   assign sum_clear = rst | block_start;
 
+  // Keep the last block's remainder at block start, cut to the bits below
+  // both its mu and the new one. A linear step drops these bits unrounded,
+  // and they are carried into the next block instead.
+  always_comb begin
+    linear_keep = {LINEAR_SUM_WIDTH{~block_start}};
+    for (int b = 0; b < 15; b++)
+      linear_keep[b] = ~block_start | ((mu > 4'(b)) & (block_mu > 4'(b)));
+  end
+
   dpd_clock_gate u_sum_gate (
     .clk       (clk),
     .enable    (sum_clear | term_valid),
@@ -222,20 +240,25 @@ module dpd_lms import dpd_pkg::*; (
   // Accumulate one sample per enabled cycle. A negative product is added as
   // its inverse plus a carry in, to keep a negator out of the adder path.
   always_ff @(posedge sum_clk) begin
-    if (sum_clear) begin
+    if (rst) begin
       for (int j = 0; j < LINEAR_TAPS; j++)
         linear_sum[j] <= '0;
       for (int t = 0; t < VOLTERRA_TERMS; t++)
         volterra_sum[t] <= '0;
     end else begin
       for (int j = 0; j < LINEAR_TAPS; j++)
-        linear_sum[j] <= linear_sum[j]
-                       + (LINEAR_SUM_WIDTH'(linear_term[j]) ^ {LINEAR_SUM_WIDTH{linear_negative[j]}})
-                       + LINEAR_SUM_WIDTH'(linear_negative[j]);
-      for (int t = 0; t < VOLTERRA_TERMS; t++)
-        volterra_sum[t] <= volterra_sum[t]
-                         + (volterra_term[t] ^ {VOLTERRA_SUM_WIDTH{volterra_negative[t]}})
-                         + VOLTERRA_SUM_WIDTH'(volterra_negative[t]);
+        linear_sum[j] <= (linear_sum[j]
+                        + (LINEAR_SUM_WIDTH'(linear_term[j]) ^ {LINEAR_SUM_WIDTH{linear_negative[j]}})
+                        + LINEAR_SUM_WIDTH'(linear_negative[j]))
+                       & linear_keep;
+      for (int t = 0; t < VOLTERRA_TERMS; t++) begin
+        if (block_start)
+          volterra_sum[t] <= '0;
+        else
+          volterra_sum[t] <= volterra_sum[t]
+                           + (volterra_term[t] ^ {VOLTERRA_SUM_WIDTH{volterra_negative[t]}})
+                           + VOLTERRA_SUM_WIDTH'(volterra_negative[t]);
+      end
     end
   end
 
@@ -319,6 +342,11 @@ module dpd_lms import dpd_pkg::*; (
   logic valid_2;
   logic valid_3;
   logic table_1;
+  logic linear_1;
+  logic table_2;
+  logic [3:0] table_shift;
+  logic [3:0] shift_1;
+  logic [3:0] shift_2;
   logic signed [SUM_WIDTH-1:0] sum_1;
   logic signed [SUM_WIDTH-1:0] selected_sum;
   logic signed [SUM_WIDTH-1:0] rounded_2;
@@ -343,11 +371,18 @@ module dpd_lms import dpd_pkg::*; (
 
   assign sum_select = issue_table ? '0 : SELECT_WIDTH'(issue_entry);
 
-  // Form the rounding constant 2^(mu-1)
+  // Shift the table sums by mu - 11 and the rest by mu
+  assign table_shift = (block_mu > 4'd11) ? block_mu - 4'd11 : 4'd0;
+  assign linear_1 = entry_1 < COEF_ADDR_WIDTH'(LINEAR_TAPS);
+  assign shift_1 = table_1 ? table_shift : block_mu;
+  assign table_2 = entry_2 >= COEF_ADDR_WIDTH'(TABLE_BASE);
+  assign shift_2 = table_2 ? table_shift : block_mu;
+
+  // Form the rounding constant, none for the linear taps
   always_comb begin
     round_value = '0;
     for (int b = 0; b < 15; b++)
-      round_value[b] = (block_mu == 4'(b + 1));
+      round_value[b] = ~linear_1 & (shift_1 == 4'(b + 1));
   end
 
   dpd_clock_gate u_update_gate (
@@ -398,7 +433,7 @@ module dpd_lms import dpd_pkg::*; (
     end
   end
 
-  // Shift by mu
+  // Shift by mu or the table shift
   always_ff @(posedge update_clk) begin
     if (rst) begin
       valid_3 <= 1'b0;
@@ -408,7 +443,7 @@ module dpd_lms import dpd_pkg::*; (
     end else begin
       valid_3 <= valid_2;
       entry_3 <= entry_2;
-      shifted_3 <= rounded_2 >>> block_mu;
+      shifted_3 <= rounded_2 >>> shift_2;
       coef_3 <= coef_2;
     end
   end
@@ -457,7 +492,7 @@ module dpd_lms import dpd_pkg::*; (
 
   dpd_clock_gate u_control_gate (
     .clk       (clk),
-    .enable    (rst | enable | (state != IDLE) | block_done),
+    .enable    (rst | enable | (state != IDLE)),
     .scan_en   (scan_en),
     .gated_clk (control_clk)
   );
@@ -470,11 +505,9 @@ module dpd_lms import dpd_pkg::*; (
       block_mu <= '0;
       capture_loop_delay <= '0;
       capture_start <= 1'b0;
-      block_done <= 1'b0;
       term_valid <= 1'b0;
     end else begin
       capture_start <= block_start;
-      block_done <= (state == COMMIT) & commit_done;
       term_valid <= term_load & sample_process;
       case (state)
         IDLE: begin
diff --git a/tests/test_model.py b/tests/test_model.py
index 4e73531..5d71d4e 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -193,13 +193,48 @@ def test_lms_second_sample_window():
     assert result[1] == -2
 
 
-def test_lms_rounding():
-    # (S + 2^(MU-1)) >> MU: 1 -> 1, -1 -> 0 at MU 1, and -3 -> -1 at MU 2
-    assert lms_block([word([0b11] * 48)], [(1, 0x0001)], [0] * 81, 1)[3] == -1
-    assert lms_block([word([0b11] * 48)], [(1, 0x00FF)], [0] * 81, 1)[3] == 0
+def test_lms_linear_floor():
+    # A linear sum is shifted down with no rounding: 1 -> 0 and -1 -> -1 at MU 1, -3 -> -1 at MU 2
+    assert lms_block([word([0b11] * 48)], [(1, 0x0001)], [0] * 81, 1)[3] == 0
+    assert lms_block([word([0b11] * 48)], [(1, 0x00FF)], [0] * 81, 1)[3] == 1
     assert lms_block([word([0b11] * 48)], [(1, 0x00FD)], [0] * 81, 2)[3] == 1
 
 
+def test_lms_volterra_rounding():
+    # A Volterra sum is rounded half up: 1 -> 1, -1 -> 0 at MU 1, and -3 -> -1 at MU 2
+    assert lms_block([word([0b11] * 48)], [(1, 0x0001)], [0] * 81, 1)[7] == -1
+    assert lms_block([word([0b11] * 48)], [(1, 0x00FF)], [0] * 81, 1)[7] == 0
+    assert lms_block([word([0b11] * 48)], [(1, 0x00FD)], [0] * 81, 2)[7] == 1
+
+
+def test_lms_linear_carry():
+    # The bits below MU that a linear sum ends a block with start the next block
+    words = [word([0b11] * 48)] + [SQUELCH] * 255
+    errors = [(1, 0x0003)] + [(0, 0)] * 255
+    first, sums = model.lms_block(words, errors, [0] * 81, 2, 0, LAYOUT)
+    assert first[3] == 0 and sums[3] == 3
+    second, sums = model.lms_block(words, errors, first, 2, 0, LAYOUT, sums, 2)
+    assert second[3] == -1 and sums[3] == 6
+    # The remainder 2 of 6 at MU 2 is cut to the bits below a lower MU: 0 + 3 at MU 1
+    third = model.lms_block(words, errors, second, 1, 0, LAYOUT, sums, 2)[0]
+    assert third[3] == -2
+    # A higher MU keeps the remainder whole: 2 + 3 at MU 3 is 5, a step of 0
+    assert model.lms_block(words, errors, second, 3, 0, LAYOUT, sums, 2)[0][3] == -1
+
+
+def test_lms_table_shift():
+    # Table sums are shifted by MU - 11, rounded half up, and by 0 at MU 11 and below
+    assert model.table_shift(14) == 3
+    assert model.table_shift(11) == 0
+    assert model.table_shift(4) == 0
+    errors = [(1, 0x0004)] * 5
+    words = [word([0b11] * 48)] * 5
+    pattern = 17 + 42
+    assert lms_block(words, errors, [0] * 81, 14)[pattern] == -3
+    assert lms_block(words, errors, [0] * 81, 13)[pattern] == -5
+    assert lms_block(words, errors, [0] * 81, 11)[pattern] == -20
+
+
 def test_lms_saturation():
     # e = -100 at every sample of +1 levels drives 500 past 511
     start = [500] * 81
@@ -218,3 +253,61 @@ def test_lms_loop_delay_and_skips():
 
 def test_selftest_passes():
     assert model.selftest(LAYOUT) == 0
+
+
+def closed_loop(memory, mu, blocks, target, seed):
+    """Blocks of the loop in the interface specification's LMS engine section.
+
+    Every word is random and valid, and each sample's error is the code of the
+    adapted set minus that of the target set. Returns the set after each block.
+    """
+    layout = model.Layout(memory)
+    rng = model.random.Random(seed)
+    current = layout.reset_set()
+    sums = None
+    history = []
+    for _ in range(blocks):
+        words = [(1, rng.getrandbits(96)) for _ in range(model.CAPTURE_WORDS)]
+        errors = []
+        for valid, data in words:
+            levels, indices = model.stream_levels([(valid, data)])
+            pair = 0
+            for sample, n in enumerate(model.ERROR_SYMBOLS):
+                error = (model.symbol_code(levels, indices, n, current, layout)
+                         - model.symbol_code(levels, indices, n, target, layout))
+                pair |= (max(-128, min(127, error)) & 0xFF) << (8 * sample)
+            errors.append((1, pair))
+        current, sums = model.lms_block(words, errors, current, mu, 0, layout, sums, mu)
+        history.append(current)
+    return layout, history
+
+
+def table_target(layout):
+    target = layout.reset_set()
+    for pattern in range(64):
+        target[layout.table_base + pattern] = 64 if pattern % 2 == 0 else -64
+    return target
+
+
+@pytest.mark.parametrize("memory, mu", [(5, 14), (3, 13)])
+def test_closed_loop_table(memory, mu):
+    # At the smallest stable MU the table and the linear taps reach their targets
+    layout = model.Layout(memory)
+    target = table_target(layout)
+    history = closed_loop(memory, mu, 20, target, seed=5)[1]
+    final = history[-1]
+    table = [abs(final[layout.table_base + p] - target[layout.table_base + p]) for p in range(64)]
+    linear = [abs(final[e] - target[e]) for e in range(7)]
+    assert max(table) <= 8, table
+    assert max(linear) <= 2, linear
+
+
+def test_closed_loop_linear():
+    # Linear taps outside the table's three symbols reach a target 20 LSB away
+    layout = model.Layout(5)
+    target = layout.reset_set()
+    target[1] = 20
+    target[5] = -16
+    history = closed_loop(5, 14, 120, target, seed=3)[1]
+    assert abs(history[-1][1] - 20) <= 2 and abs(history[-1][5] + 16) <= 2, history[-1][:7]
+    assert history[9][1] > 2
