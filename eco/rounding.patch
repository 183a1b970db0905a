diff --git a/model/bhs_model.py b/model/bhs_model.py
index 1168514..74e1c0c 100644
--- a/model/bhs_model.py
+++ b/model/bhs_model.py
@@ -60,6 +60,15 @@ def saturate12(value):
     return max(-2048, min(2047, value))
 
 
+def round_half_even(value):
+    """value / 1024 to the nearest integer, an exact half to the even one."""
+    quotient = value >> 10
+    fraction = value & 0x3FF
+    if fraction > 0x200 or (fraction == 0x200 and quotient & 1):
+        quotient += 1
+    return quotient
+
+
 def sample_word(i, q, subband, sos):
     return (int(sos) << 27) | ((subband & 7) << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF)
 
@@ -124,7 +133,7 @@ def fir_output(taps, coefficients, line):
             if far[4] == epoch:
                 pre_add += far[part]
             acc += coefficients[j] * pre_add
-        result.append(saturate12((acc + 512) >> 10))
+        result.append(saturate12(round_half_even(acc)))
     if centre[5]:
         return 0, 0
     return result[0], result[1]
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index dfc23d3..9761bcd 100755
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -157,8 +157,8 @@ def simulate(writes, cycles, preroll, guard_cycle, preroll_rng=None):
 # Files
 # ------------------------------------------------------------------------
 
-def write_mem(name, words):
-    path = os.path.join(CASES, name)
+def write_mem(folder, name, words):
+    path = os.path.join(folder, name)
     with open(path, "w") as handle:
         handle.write(HEADER + "\n")
         for word in words:
@@ -167,6 +167,7 @@ def write_mem(name, words):
 
 
 def main():
+    folder = sys.argv[1] if len(sys.argv) > 1 else CASES
     started = time.time()
     rng = random.Random(SEED)
     writes = configuration(rng)
@@ -211,18 +212,18 @@ def main():
     for n, pin in enumerate(pins):
         expected_words += [0x1F if n >= check_from else 0] + pin
 
-    os.makedirs(CASES, exist_ok=True)
+    os.makedirs(folder, exist_ok=True)
     sizes = [
-        write_mem("vec_config.mem", config_words),
-        write_mem("vec_timed.mem", timed_words),
-        write_mem("vec_stimulus.mem", stimulus_words),
-        write_mem("vec_expected.mem", expected_words),
+        write_mem(folder, "vec_config.mem", config_words),
+        write_mem(folder, "vec_timed.mem", timed_words),
+        write_mem(folder, "vec_stimulus.mem", stimulus_words),
+        write_mem(folder, "vec_expected.mem", expected_words),
     ]
     print("vectors: %d cycles, %d configuration writes, %d timed writes" %
           (CYCLES, len(writes), len(GUARD_WRITES)))
     print("vectors: hops at slots %s, pins checked from cycle %d, %d saturated outputs" %
           ([edge - 5 for edge in model.hop_edges], check_from, saturated))
-    print("vectors: %d bytes in tests/cases, %.1f s" % (sum(sizes), time.time() - started))
+    print("vectors: %d bytes in %s, %.1f s" % (sum(sizes), os.path.relpath(folder), time.time() - started))
 
 
 if __name__ == "__main__":
diff --git a/rtl/bhs_fir.sv b/rtl/bhs_fir.sv
index 6cb17f6..a190a59 100644
--- a/rtl/bhs_fir.sv
+++ b/rtl/bhs_fir.sv
@@ -61,14 +61,23 @@ module bhs_fir #(
   logic signed [ACC-1:0]     sum_q;
   logic signed [ACC-1:0]     acc_i;
   logic signed [ACC-1:0]     acc_q;
+  logic                      acc_low_zero_i;
+  logic                      acc_low_zero_q;
   logic                      acc_guard;
   logic [2:0]                acc_sb;
   logic                      acc_sos;
 
-  // Round half up, then saturate to 12 bits
-  function automatic logic [11:0] round_saturate(input logic signed [ACC-1:0] value);
+  // Round half to even, then saturate to 12 bits
+  // A tie is value[9:0] = 10'h200. Rounding half up takes it to the odd
+  // neighbour where the kept LSB value[10] is 0, so one step is taken back.
+  // The nine lower bits are seen only through low_zero, which the sum stage
+  // registers, so that the accumulator keeps only the bits from 9 up.
+  function automatic logic [11:0] round_saturate(input logic signed [ACC-1:0] value,
+                                                 input logic               low_zero);
     logic signed [ACC-11:0] scaled;
-    scaled = (ACC-10)'((value + ACC'(512)) >>> 10);
+    logic                   tie_down;
+    tie_down = low_zero && value[9] && !value[10];
+    scaled   = (ACC-10)'((value + ACC'(512)) >>> 10) - (ACC-10)'(int'(tie_down));
     if (scaled > 2047) begin
       return 12'h7FF;
     end else if (scaled < -2048) begin
@@ -242,17 +251,21 @@ module bhs_fir #(
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      acc_i     <= '0;
-      acc_q     <= '0;
-      acc_guard <= 1'b0;
-      acc_sb    <= '0;
-      acc_sos   <= 1'b0;
+      acc_i          <= '0;
+      acc_q          <= '0;
+      acc_low_zero_i <= 1'b0;
+      acc_low_zero_q <= 1'b0;
+      acc_guard      <= 1'b0;
+      acc_sb         <= '0;
+      acc_sos        <= 1'b0;
     end else begin
-      acc_i     <= sum_i;
-      acc_q     <= sum_q;
-      acc_guard <= mul_guard;
-      acc_sb    <= mul_sb;
-      acc_sos   <= mul_sos;
+      acc_i          <= sum_i;
+      acc_q          <= sum_q;
+      acc_low_zero_i <= (sum_i[8:0] == '0);
+      acc_low_zero_q <= (sum_q[8:0] == '0);
+      acc_guard      <= mul_guard;
+      acc_sb         <= mul_sb;
+      acc_sos        <= mul_sos;
     end
   end
 
@@ -266,8 +279,8 @@ module bhs_fir #(
     end else begin
       out_data[27]    <= acc_sos;
       out_data[26:24] <= acc_sb;
-      out_data[23:12] <= acc_guard ? 12'd0 : round_saturate(acc_q);
-      out_data[11:0]  <= acc_guard ? 12'd0 : round_saturate(acc_i);
+      out_data[23:12] <= acc_guard ? 12'd0 : round_saturate(acc_q, acc_low_zero_q);
+      out_data[11:0]  <= acc_guard ? 12'd0 : round_saturate(acc_i, acc_low_zero_i);
     end
   end
 
diff --git a/tb/bhs_tb.sv b/tb/bhs_tb.sv
index e29e3fb..5229821 100644
--- a/tb/bhs_tb.sv
+++ b/tb/bhs_tb.sv
@@ -252,6 +252,61 @@ module bhs_tb;
     return {12'h5C0 + 12'(16 * port + subband), 12'h0A0 + 12'(16 * port + subband)};
   endfunction
 
+  // Tie pattern
+  // Each subband carries groups of four samples a, b, a, b. With 0.5 on
+  // the inner pair and the centre, the third sample filters to b + a/2,
+  // which is a tie for odd a. Groups 0 to 3 of a slot take (a, b) from the
+  // edge table, so every subband meets each entry within two slots. In
+  // groups 4 and 5, b is 512 + 2^i or -512 + 2^i, so that a centre of 0x201
+  // on the second sample leaves a fraction of exactly 0x200 + 2^i, above a
+  // lower neighbour of either parity. Groups 6 and 7 are random.
+  localparam int TIE_EDGES = 8;
+
+  int          tie_edge_a [TIE_EDGES];
+  int          tie_edge_b [TIE_EDGES];
+
+  initial begin
+    // 2046.5, 2047.5, 2048.5, 2046.5, -2047.5, -2048.5, -2049.5, -2046.5
+    tie_edge_a = '{1, 1, 3, -1, 1, -1, -3, 3};
+    tie_edge_b = '{2046, 2047, 2047, 2047, -2048, -2048, -2048, -2048};
+  end
+
+  function automatic logic [31:0] tie_hash(int port, int subband, longint slot, int group, int lane);
+    logic [31:0] mix;
+    mix = 32'(slot) * 32'h9E37_79B1;
+    mix = mix ^ (32'(((port * 8 + subband) * 8 + group) * 2 + lane) * 32'h85EB_CA6B);
+    mix = mix ^ (mix >> 15);
+    mix = mix * 32'h2C1B_3C6D;
+    mix = mix ^ (mix >> 12);
+    return mix;
+  endfunction
+
+  function automatic logic [11:0] tie_sample(int port, int subband, longint n, int lane);
+    longint      position;
+    longint      slot;
+    int          sample;
+    int          group;
+    int          entry;
+    int          bit_index;
+    logic [31:0] mix;
+    position  = (n - in_base) & 255;
+    slot      = (n - in_base) >>> 8;
+    sample    = int'(position >> 3);
+    group     = sample / 4;
+    entry     = (group + 4 * int'(slot & 1) + port + subband + 4 * lane) % TIE_EDGES;
+    bit_index = 1 + (int'(slot & 7) + port + subband + 4 * lane) % 8;
+    mix       = tie_hash(port, subband, slot, group, lane);
+    if (group < 4)
+      return (sample % 2 == 0) ? 12'(tie_edge_a[entry]) : 12'(tie_edge_b[entry]);
+    if (sample % 2 == 0)
+      return {mix[11:1], 1'b1};
+    if (group == 4)
+      return 12'(512 + (1 << bit_index));
+    if (group == 5)
+      return 12'(-512 + (1 << bit_index));
+    return mix[23:12];
+  endfunction
+
   function automatic logic [23:0] pattern_iq(int port, longint n, logic [2:0] subband);
     logic [11:0] corner [8];
     logic [11:0] i_part;
@@ -259,6 +314,8 @@ module bhs_tb;
     corner = '{12'h7FF, 12'h800, 12'h001, 12'hFFF, 12'h7FE, 12'h801, 12'h400, 12'hC00};
     if (iq_mode == 2)
       return fixed_iq(port, int'(subband));
+    if (iq_mode == 3)
+      return {tie_sample(port, int'(subband), n, 1), tie_sample(port, int'(subband), n, 0)};
     if (iq_mode == 1 && ((n >> 3) % 3) != 2) begin
       i_part = corner[$urandom_range(0, 7)];
       q_part = corner[$urandom_range(0, 7)];
@@ -662,6 +719,11 @@ module bhs_tb;
   int          latency_min [5][5];
   int          saturations;
   int          ties;
+  int          tie_counts [6];
+  int          near_ties [2];
+  int          near_bits [9];
+  int          edge_doubled [6];
+  int          edge_ties [6];
   int          epoch_cuts;
   int          guard_mutes;
   int          collision_wins;
@@ -706,6 +768,15 @@ module bhs_tb;
     guard_mutes            = 0;
     collision_wins         = 0;
     collision_losses       = 0;
+    near_ties[0]           = 0;
+    near_ties[1]           = 0;
+    edge_doubled           = '{4093, 4095, 4097, -4095, -4097, -4099};
+    for (int i = 0; i < 6; i++) begin
+      tie_counts[i] = 0;
+      edge_ties[i]  = 0;
+    end
+    for (int i = 0; i < 9; i++)
+      near_bits[i] = 0;
     for (int p = 0; p < 5; p++) begin
       matched[p] = 0;
       for (int d = 0; d < 5; d++) begin
@@ -959,6 +1030,26 @@ module bhs_tb;
       latency_min[port][d] = latency;
   endfunction
 
+  // Ties, ties at the limits and fractions one bit off a tie among the
+  // checked words
+  function automatic void count_tie(longint acc);
+    int kind;
+    kind = tie_class(acc);
+    if (kind != TIE_NONE)
+      tie_counts[kind]++;
+    for (int i = 0; i < 9; i++) begin
+      if ((acc & 1023) == 512 - (1 << i))
+        near_ties[0]++;
+      if ((acc & 1023) == 512 + (1 << i)) begin
+        near_ties[1]++;
+        near_bits[i]++;
+      end
+    end
+    for (int i = 0; i < 6; i++)
+      if (acc == longint'(edge_doubled[i]) * 512)
+        edge_ties[i]++;
+  endfunction
+
   // d < 4: word launched at edge m on out_data[d]; d == 4: link word at u_phy
   function automatic void check_output(int d, longint m, logic [31:0] seen);
     longint      e;
@@ -972,6 +1063,7 @@ module bhs_tb;
     logic [27:0] expected;
     logic [27:0] expected_zero;
     logic [11:0] x [5];
+    longint      sum [2];
     bit          saturated;
     bit          tie;
     bit          cut;
@@ -1029,6 +1121,8 @@ module bhs_tb;
             cut = 1'b1;
         lane[q] = fir_lane(coef[d][o][0], coef[d][o][1], coef[d][o][2],
                            x[0], x[1], x[2], x[3], x[4], saturated, tie);
+        sum[q]  = fir_sum(coef[d][o][0], coef[d][o][1], coef[d][o][2],
+                          x[0], x[1], x[2], x[3], x[4]);
         if (saturated && !stream_guard[d][e])
           saturations++;
         if (tie && !stream_guard[d][e])
@@ -1057,6 +1151,9 @@ module bhs_tb;
     expected      = {stream_sos[d][e], stream_subband[d][e], lane[1], lane[0]};
     expected_zero = {stream_sos[d][e], stream_subband[d][e], lane_zero[1], lane_zero[0]};
     checked[d]++;
+    if (d < 4 && !stream_guard[d][e] && !centre_either)
+      for (int q = 0; q < 2; q++)
+        count_tie(sum[q]);
 
     if (d == 4) begin
       expected_link = link_word(expected);
@@ -2181,6 +2278,47 @@ module bhs_tb;
       fail("fir run missed saturation, a rounding tie, an epoch cut or a guard mute");
   endtask
 
+  // -------------------------------------------------------------------
+  // Ties: exact halves of both parities and signs, and at both limits
+  // -------------------------------------------------------------------
+
+  task automatic run_ties();
+    logic [11:0] sets [4][3];
+
+    // half, negated half, centre one LSB over, outer pair added
+    sets = '{'{12'h000, 12'h200, 12'h200}, '{12'h000, 12'hE00, 12'hE00},
+             '{12'h000, 12'h200, 12'h201}, '{12'h200, 12'h200, 12'h200}};
+    iq_mode = 3;
+    plan_rotation(0, 0, 1'b0);
+    start_up();
+    for (int d = 0; d < 4; d++)
+      for (int o = 0; o < 8; o++)
+        for (int j = 0; j < 3; j++)
+          if (coef[d][o][j] != sets[(o + d) % 4][j])
+            reg_write(coef_addr(d, o, j), 32'(sets[(o + d) % 4][j]));
+    first_hop(1, 100);
+    wait_cycles(ROUTE_LATENCY + 3 * SLOT_CYCLES + 40);
+
+    $display("ties: even+ %0d, odd+ %0d, even- %0d, odd- %0d, sat+ %0d, sat- %0d",
+             tie_counts[TIE_EVEN_POSITIVE], tie_counts[TIE_ODD_POSITIVE],
+             tie_counts[TIE_EVEN_NEGATIVE], tie_counts[TIE_ODD_NEGATIVE],
+             tie_counts[TIE_SAT_POSITIVE], tie_counts[TIE_SAT_NEGATIVE]);
+    $display("tie edges: 2046.5 %0d, 2047.5 %0d, 2048.5 %0d, -2047.5 %0d, -2048.5 %0d, -2049.5 %0d",
+             edge_ties[0], edge_ties[1], edge_ties[2], edge_ties[3], edge_ties[4], edge_ties[5]);
+    $display("one bit off a tie: below %0d, above %0d", near_ties[0], near_ties[1]);
+    for (int i = 0; i < 6; i++) begin
+      if (tie_counts[i] == 0)
+        fail($sformatf("ties run checked no tie of class %0d", i));
+      if (edge_ties[i] == 0)
+        fail($sformatf("ties run checked no tie at %0d/2", edge_doubled[i]));
+    end
+    if (near_ties[0] == 0)
+      fail("ties run checked no fraction one bit below a tie");
+    for (int i = 0; i < 9; i++)
+      if (near_bits[i] == 0)
+        fail($sformatf("ties run checked no fraction of 0x200 + 2^%0d", i));
+  endtask
+
   // -------------------------------------------------------------------
   // Vectors from the reference model
   // -------------------------------------------------------------------
@@ -2204,10 +2342,10 @@ module bhs_tb;
       vector_stimulus[i] = 32'd0;
       vector_expected[i] = 32'd0;
     end
-    $readmemh("tests/cases/vec_config.mem", vector_config);
-    $readmemh("tests/cases/vec_timed.mem", vector_timed);
-    $readmemh("tests/cases/vec_stimulus.mem", vector_stimulus);
-    $readmemh("tests/cases/vec_expected.mem", vector_expected);
+    $readmemh("eco/cases/vec_config.mem", vector_config);
+    $readmemh("eco/cases/vec_timed.mem", vector_timed);
+    $readmemh("eco/cases/vec_stimulus.mem", vector_stimulus);
+    $readmemh("eco/cases/vec_expected.mem", vector_expected);
     vector_cycles = int'(vector_stimulus[0]);
     if (vector_cycles == 0 || vector_cycles != int'(vector_expected[0])
         || 6 * vector_cycles + 1 > VECTOR_WORDS) begin
@@ -2247,6 +2385,7 @@ module bhs_tb;
       "phy_rx":   run_phy_rx();
       "fir":      run_fir();
       "vectors":  run_vectors();
+      "ties":     run_ties();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
diff --git a/tb/bhs_tb_pkg.sv b/tb/bhs_tb_pkg.sv
index eecbc5a..e322f13 100644
--- a/tb/bhs_tb_pkg.sv
+++ b/tb/bhs_tb_pkg.sv
@@ -82,22 +82,59 @@ package bhs_tb_pkg;
     return 12'(value);
   endfunction
 
-  // acc = c0*(x0+x32) + c1*(x8+x24) + c2*x16, round half up, saturate
+  // acc = c0*(x0+x32) + c1*(x8+x24) + c2*x16
+  function automatic longint fir_sum(logic [11:0] c0, logic [11:0] c1, logic [11:0] c2,
+                                     logic [11:0] x0, logic [11:0] x8, logic [11:0] x16,
+                                     logic [11:0] x24, logic [11:0] x32);
+    longint outer;
+    longint inner;
+    outer = longint'($signed(x0)) + longint'($signed(x32));
+    inner = longint'($signed(x8)) + longint'($signed(x24));
+    return longint'($signed(c0)) * outer + longint'($signed(c1)) * inner
+         + longint'($signed(c2)) * longint'($signed(x16));
+  endfunction
+
+  // Round half to even, saturate
   function automatic logic [11:0] fir_lane(logic [11:0] c0, logic [11:0] c1, logic [11:0] c2,
                                            logic [11:0] x0, logic [11:0] x8, logic [11:0] x16,
                                            logic [11:0] x24, logic [11:0] x32,
                                            output bit saturated, output bit tie);
-    longint outer;
-    longint inner;
     longint acc;
-    outer = longint'($signed(x0)) + longint'($signed(x32));
-    inner = longint'($signed(x8)) + longint'($signed(x24));
-    acc   = longint'($signed(c0)) * outer + longint'($signed(c1)) * inner
-          + longint'($signed(c2)) * longint'($signed(x16));
-    tie       = (acc & 1023) == 512;
-    acc       = (acc + 512) >>> 10;
+    longint fraction;
+    acc      = fir_sum(c0, c1, c2, x0, x8, x16, x24, x32);
+    fraction = acc & 1023;
+    tie      = (fraction == 512);
+    acc      = acc >>> 10;
+    if (fraction > 512 || (tie && acc[0]))
+      acc++;
     saturated = (acc > 2047) || (acc < -2048);
     return saturate12(acc);
   endfunction
 
+  // Tie classes
+  localparam int TIE_EVEN_POSITIVE = 0;
+  localparam int TIE_ODD_POSITIVE  = 1;
+  localparam int TIE_EVEN_NEGATIVE = 2;
+  localparam int TIE_ODD_NEGATIVE  = 3;
+  localparam int TIE_SAT_POSITIVE  = 4;
+  localparam int TIE_SAT_NEGATIVE  = 5;
+  localparam int TIE_NONE          = -1;
+
+  // A tie is sorted by the sign of acc and the parity of its lower
+  // neighbour. Where either neighbour lies outside -2048 .. 2047 it counts
+  // as a saturation tie instead.
+  function automatic int tie_class(longint acc);
+    longint lower;
+    if ((acc & 1023) != 512)
+      return TIE_NONE;
+    lower = acc >>> 10;
+    if (lower + 1 > 2047)
+      return TIE_SAT_POSITIVE;
+    if (lower < -2048)
+      return TIE_SAT_NEGATIVE;
+    if (acc < 0)
+      return lower[0] ? TIE_ODD_NEGATIVE : TIE_EVEN_NEGATIVE;
+    return lower[0] ? TIE_ODD_POSITIVE : TIE_EVEN_POSITIVE;
+  endfunction
+
 endpackage
diff --git a/tests/test_model.py b/tests/test_model.py
index 44d9ac8..0a35ad4 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -146,9 +146,9 @@ def line_of(values, epochs=None):
 
 
 @pytest.mark.parametrize("coefficients, taps, expected", [
-    ([0, 0, 0x200], [0, 0, 3, 0, 0], 2),                  # 1.5 rounds up
-    ([0, 0, 0x200], [0, 0, -3, 0, 0], -1),                # -1.5 rounds up
-    ([0, 0, 0x200], [0, 0, -5, 0, 0], -2),                # -2.5 rounds up
+    ([0, 0, 0x200], [0, 0, 3, 0, 0], 2),                  # 1.5 to even 2
+    ([0, 0, 0x200], [0, 0, -3, 0, 0], -2),                # -1.5 to even -2
+    ([0, 0, 0x200], [0, 0, -5, 0, 0], -2),                # -2.5 to even -2
     ([0, 0, 0x155], [0, 0, 7, 0, 0], 2),                  # 2387/1024 = 2.33
     ([0x0F0, -128, 0x300], [100, -50, 700, 33, -2048], 71),
     ([0x7FF, 0x7FF, 0x7FF], [2047] * 5, 2047),            # positive saturation
@@ -161,12 +161,70 @@ def test_fir_rounding_and_saturation(coefficients, taps, expected):
 
 
 def test_fir_rounding_on_negated_samples():
-    # 0x200 * -3 = -1536, +512 = -1024, >> 10 = -1
-    assert bhs.fir_output(5, [0, 0, 0x200], line_of([0, 0, 3, 0, 0]))[1] == -1
-    # 0x200 * 3 = 1536, +512 = 2048, >> 10 = 2
+    # 0x200 * -3 = -1536, -1.5 to even -2
+    assert bhs.fir_output(5, [0, 0, 0x200], line_of([0, 0, 3, 0, 0]))[1] == -2
+    # 0x200 * 3 = 1536, 1.5 to even 2
     assert bhs.fir_output(5, [0, 0, 0x200], line_of([0, 0, -3, 0, 0]))[1] == 2
 
 
+# Half of the centre plus the inner pair at 0.5 gives b + a/2, so an odd
+# centre a makes an exact tie anywhere up to both saturation limits.
+HALF = [0, 0x200, 0x200]
+
+
+@pytest.mark.parametrize("coefficients, taps, expected", [
+    # ties in range, both parities and signs
+    ([0, 0, 0x200], [0, 0, 1, 0, 0], 0),                  # 0.5
+    ([0, 0, 0x200], [0, 0, 5, 0, 0], 2),                  # 2.5
+    ([0, 0, 0x200], [0, 0, 7, 0, 0], 4),                  # 3.5
+    ([0, 0, 0x200], [0, 0, -1, 0, 0], 0),                 # -0.5
+    ([0, 0, 0x200], [0, 0, -7, 0, 0], -4),                # -3.5
+    ([0, 0, 0x200], [0, 0, -9, 0, 0], -4),                # -4.5
+    (HALF, [0, 1000, 1, 1000, 0], 1000),                  # 1000.5
+    (HALF, [0, -1000, -1, -1000, 0], -1000),              # -1000.5
+    (HALF, [0, 1000, 3, 1000, 0], 1002),                  # 1001.5
+    (HALF, [0, -1000, -3, -1000, 0], -1002),              # -1001.5
+
+    # ties at the upper limit
+    (HALF, [0, 2045, 1, 2045, 0], 2046),                  # 2045.5
+    (HALF, [0, 2046, 1, 2046, 0], 2046),                  # 2046.5
+    (HALF, [0, 2047, -1, 2047, 0], 2046),                 # 2046.5
+    (HALF, [0, 2047, 1, 2047, 0], 2047),                  # 2047.5, saturated
+    (HALF, [0, 2047, 3, 2047, 0], 2047),                  # 2048.5, saturated
+    (HALF, [0, 2047, 5, 2047, 0], 2047),                  # 2049.5, saturated
+
+    # ties at the lower limit
+    (HALF, [0, -2047, 1, -2047, 0], -2046),               # -2046.5
+    (HALF, [0, -2048, 1, -2048, 0], -2048),               # -2047.5
+    (HALF, [0, -2048, -1, -2048, 0], -2048),              # -2048.5
+    (HALF, [0, -2048, -3, -2048, 0], -2048),              # -2049.5, saturated
+    (HALF, [0, -2048, -5, -2048, 0], -2048),              # -2050.5, saturated
+
+    # one LSB of the accumulator off a tie
+    ([0, 0, 0x201], [0, 0, 1, 0, 0], 1),                  # 0.5 + 1/1024
+    ([0, 0, 0x1FF], [0, 0, 1, 0, 0], 0),                  # 0.5 - 1/1024
+    ([0, 0, 0x1FF], [0, 0, -1, 0, 0], 0),                 # -0.5 + 1/1024
+    ([0, 0, 0x201], [0, 0, -1, 0, 0], -1),                # -0.5 - 1/1024
+    ([0, 0x200, 0x201], [0, 2046, 1, 2046, 0], 2047),     # 2046.5 + 1/1024
+    ([0, 0x200, 0x1FF], [0, 2046, 1, 2046, 0], 2046),     # 2046.5 - 1/1024
+    ([0, 0x200, 0x1FF], [0, 2047, 1, 2047, 0], 2047),     # 2047.5 - 1/1024
+    ([0, 0x200, 0x201], [0, 2047, 1, 2047, 0], 2047),     # 2047.5 + 1/1024, saturated
+    ([0, 0x200, 0x1FF], [0, -2048, 1, -2048, 0], -2048),  # -2047.5 - 1/1024
+    ([0, 0x200, 0x201], [0, -2048, 1, -2048, 0], -2047),  # -2047.5 + 1/1024
+    ([0, 0x200, 0x1FF], [0, -2048, -1, -2048, 0], -2048), # -2048.5 + 1/1024
+    ([0, 0x200, 0x201], [0, -2048, -1, -2048, 0], -2048), # -2048.5 - 1/1024, saturated
+])
+def test_fir_ties_to_even(coefficients, taps, expected):
+    assert bhs.fir_output(5, coefficients, line_of(taps))[0] == expected
+
+
+def test_rounding_matches_half_even_division():
+    # Python's round() of an exact binary fraction is itself half to even
+    for centre in (-(2048 << 10), 0, 2047 << 10):
+        for value in range(centre - 4096, centre + 4096):
+            assert bhs.round_half_even(value) == round(value / 1024), value
+
+
 def test_fir_three_taps():
     line = [bhs.TAP_IDLE] * 17
     line[0] = tap(10)
