diff -ruN a/rtl/cfr.sv b/rtl/cfr.sv
--- a/rtl/cfr.sv	2026-12-24 17:19:23.444212136 +0000
+++ b/rtl/cfr.sv	2026-12-24 17:20:55.867812771 +0000
@@ -84,6 +84,11 @@
   logic [1:0][1:0][1:0][31:0]  cfg_freq;
   logic [1:0][1:0][15:0][15:0] cfg_coef;
 
+  // CLIP STATISTICS
+  logic [1:0]                  clip_latch;
+  logic [1:0]                  clip_publish;
+  logic [2:0][10:0]            clip_counts;
+
   // DRAIN
   logic                        dr_req;
   logic                        dr_path;
@@ -191,6 +196,9 @@
     .underrun      (underrun),
     .overrun       (overrun),
     .next_bank     (next_bank),
+    .clip_latch    (clip_latch),
+    .clip_publish  (clip_publish),
+    .clip_counts   (clip_counts),
     .cfg_threshold (cfg_threshold),
     .cfg_freq      (cfg_freq),
     .cfg_coef      (cfg_coef)
@@ -531,26 +539,29 @@
 
   // CLIPPER
   cfr_clipper u_clipper (
-    .clk           (clk),
-    .restart       (restart),
-    .a_valid       (v_valid_a),
-    .a_first       (v_first_a),
-    .a_tag         (v_tag_a),
-    .a_i           (v_i_a),
-    .a_q           (v_q_a),
-    .a_index       (v_index_a),
-    .b_i           (v_i_b),
-    .b_q           (v_q_b),
-    .b_index       (v_index_b),
-    .cfg_threshold (cfg_threshold),
-    .nz_valid      (nz_valid),
-    .nz_first      (nz_first),
-    .nz_tag        (nz_tag),
-    .nz_m          (nz_m),
-    .nz_ei         (nz_ei),
-    .nz_eq         (nz_eq),
-    .nz_theta_a    (nz_theta_a),
-    .nz_theta_b    (nz_theta_b)
+    .clk             (clk),
+    .restart         (restart),
+    .a_valid         (v_valid_a),
+    .a_first         (v_first_a),
+    .a_tag           (v_tag_a),
+    .a_i             (v_i_a),
+    .a_q             (v_q_a),
+    .a_index         (v_index_a),
+    .b_i             (v_i_b),
+    .b_q             (v_q_b),
+    .b_index         (v_index_b),
+    .cfg_threshold   (cfg_threshold),
+    .nz_valid        (nz_valid),
+    .nz_first        (nz_first),
+    .nz_tag          (nz_tag),
+    .nz_m            (nz_m),
+    .nz_ei           (nz_ei),
+    .nz_eq           (nz_eq),
+    .nz_theta_a      (nz_theta_a),
+    .nz_theta_b      (nz_theta_b),
+    .stats_latch     (clip_latch),
+    .stats_publish   (clip_publish),
+    .stats_published (clip_counts)
   );
 
 endmodule
diff -ruN a/rtl/cfr_clipper.sv b/rtl/cfr_clipper.sv
--- a/rtl/cfr_clipper.sv	2026-12-24 17:19:23.444322463 +0000
+++ b/rtl/cfr_clipper.sv	2026-12-24 17:31:58.266808951 +0000
@@ -30,7 +30,12 @@
   output logic [1:0][18:0]            nz_ei,
   output logic [1:0][18:0]            nz_eq,
   output logic [1:0][9:0]             nz_theta_a,
-  output logic [1:0][9:0]             nz_theta_b
+  output logic [1:0][9:0]             nz_theta_b,
+
+  // CLIP STATISTICS
+  output logic [1:0]                  stats_latch,
+  output logic [1:0]                  stats_publish,
+  output logic [2:0][10:0]            stats_published
 );
 
   // Register stages from the input (1) to the noise (13)
@@ -41,6 +46,15 @@
     $error("FRONT_DEPTH in cfr_pkg must equal the front end's latency");
   end
 
+  // Last cycle of a context to the publication of its counts: read request to
+  // the clipper 12, clip decision 7, accumulator 1, published copy 1, and in the
+  // register unit the strobe 1 and the published words 1
+  localparam int PUBLISH_DEPTH = 2 + 6 + 4 + 7 + 1 + 1 + 2;
+
+  if (CLIP_PUBLISH_DEPTH < 2 || CLIP_PUBLISH_DEPTH > 512 || CLIP_PUBLISH_DEPTH != PUBLISH_DEPTH) begin : g_publish_check
+    $error("CLIP_PUBLISH_DEPTH in cfr_pkg must lie in 2 to 512 and equal the clip statistics' latency");
+  end
+
   // The gain stage takes bit 14 of every inverse root to be set
   for (genvar index = 64; index < 256; index++) begin : g_root_check
     if (INVERSE_ROOT[index] < 15'd16384) begin : g_range
@@ -154,6 +168,8 @@
   assign nz_theta_b = index_b[STAGES - 1];
 
   // LANES
+  logic [1:0]          stats_clip;
+
   for (genvar lane = 0; lane < 2; lane++) begin : g_lane
 
     // The shifted samples of band B come from the far side of the block, so
@@ -295,6 +311,8 @@
       end
     end
 
+    assign stats_clip[lane] = clip[7];
+
     // Gain: G = min(rnd(T R, s), 65536), carried on as H = 65536 - G. The root
     // R = {1, root} splits into three 5-bit chunks.
     logic [22:0]         gain_high;
@@ -364,4 +382,70 @@
     end
   end
 
+  // CLIP STATISTICS
+  logic                stats_last;
+  logic                stats_path;
+  logic [1:0]          stats_pass;
+  logic [10:0]         stats_count;
+  logic [1:0][1:0][10:0] stats_stage;   // path, pass - 1
+
+  // Both lanes' clip decisions of a context are added at stage 7
+  always_ff @(posedge clk) begin
+    if (restart) begin
+      stats_count <= 11'd0;
+    end
+    else if (stage_valid[7]) begin
+      stats_count <= (stage_start[7] ? 11'd0 : stats_count) + 11'(stats_clip[0]) + 11'(stats_clip[1]);
+    end
+  end
+
+  // Last pair of a context, followed by a new context or by none
+  always_ff @(posedge clk) begin
+    if (restart) begin
+      stats_last <= 1'b0;
+    end
+    else begin
+      stats_last <= stage_valid[7] & (stage_start[6] | ~stage_valid[6]);
+    end
+  end
+
+  // The path and pass are taken a stage later than the decisions, so that they
+  // still hold in the cycle after the context's last pair.
+  always_ff @(posedge clk) begin
+    if (stage_start[7]) begin
+      stats_path <= next_tag.path;
+      stats_pass <= next_tag.pass;
+    end
+  end
+
+  // Staged counts of passes 1 and 2 by path
+  always_ff @(posedge clk) begin
+    if (restart) begin
+      stats_stage <= '0;
+    end
+    else if (stats_last && stats_pass != 2'd3) begin
+      stats_stage[stats_path][stats_pass[1]] <= stats_count;
+    end
+  end
+
+  // Published copy and strobes to the register unit
+  always_ff @(posedge clk) begin
+    if (stats_last && stats_pass == 2'd3) begin
+      stats_published <= {stats_count, stats_stage[stats_path]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (restart) begin
+      stats_latch <= 2'd0;
+      stats_publish <= 2'd0;
+    end
+    else begin
+      for (int path = 0; path < 2; path++) begin
+        stats_latch[path] <= stats_last & (stats_pass == 2'd1) & (stats_path == 1'(path));
+        stats_publish[path] <= stats_last & (stats_pass == 2'd3) & (stats_path == 1'(path));
+      end
+    end
+  end
+
 endmodule
diff -ruN a/rtl/cfr_pkg.sv b/rtl/cfr_pkg.sv
--- a/rtl/cfr_pkg.sv	2026-12-24 17:19:23.444556232 +0000
+++ b/rtl/cfr_pkg.sv	2026-12-24 17:20:37.497431194 +0000
@@ -13,6 +13,10 @@
   // Cycles from an interpolator read request to the pass output write (L, even)
   localparam int ENGINE_DEPTH = FRONT_DEPTH + BACK_DEPTH + (FRONT_DEPTH + BACK_DEPTH) % 2;
 
+  // Cycles from the last cycle of a pass-3 context to the publication of its
+  // path's clip statistics
+  localparam int CLIP_PUBLISH_DEPTH = 23;
+
   // Context tag: bank, path, pass 1..3, buffer set 0..2
   typedef struct packed {
     logic       bank;
diff -ruN a/rtl/cfr_registers.sv b/rtl/cfr_registers.sv
--- a/rtl/cfr_registers.sv	2026-12-24 17:19:23.444580637 +0000
+++ b/rtl/cfr_registers.sv	2026-12-24 17:21:03.850855730 +0000
@@ -25,6 +25,11 @@
   input  logic                        overrun,
   output logic                        next_bank,
 
+  // CLIP STATISTICS
+  input  logic [1:0]                  clip_latch,
+  input  logic [1:0]                  clip_publish,
+  input  logic [2:0][10:0]            clip_counts,
+
   // CONFIGURATION BANKS
   output logic [1:0][1:0][2:0][17:0]  cfg_threshold,
   output logic [1:0][1:0][1:0][31:0]  cfg_freq,
@@ -95,6 +100,16 @@
   logic [7:0][17:0]  threshold_table;
   logic [3:0][31:0]  shadow_freq_packed;
   logic [31:0][15:0] shadow_coef_packed;
+  logic [1:0]        stats_latch;
+  logic [1:0]        stats_publish;
+  logic [1:0][15:0]  stats_index;
+  logic [1:0][2:0][10:0] stats_published;
+  logic [1:0][15:0]  stats_published_index;
+  logic [1:0][15:0]  stats_number;
+  logic [1:0][3:0][31:0] stats_words;
+  logic              stats_select;
+  logic [31:0]       stats_read;
+  logic              stats_hit;
 
   // RESET SYNCHRONISERS
   cfr_sync u_core_reset_sync (
@@ -282,13 +297,39 @@
     end
   end
 
+  // Clip statistics, words 20 to 27: report and counts of path 0, then of path 1
+  always_ff @(posedge clk) begin
+    stats_select <= (access_address[9:2] == 8'd5) | (access_address[9:2] == 8'd6);
+  end
+
+  always_comb begin
+    for (int path = 0; path < 2; path++) begin
+      stats_words[path][0] = {stats_number[path], stats_published_index[path]};
+      for (int pass = 1; pass <= 3; pass++) begin
+        stats_words[path][pass] = {21'd0, stats_published[path][pass - 1]};
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (access_stage[2]) begin
-      response_data <= read_misc | {14'd0, read_threshold & {18{read_threshold_valid}}} | (read_freq & {32{read_freq_valid}}) | {16'd0, read_coef & {16{read_coef_valid}}};
-      response_error <= read_error;
+    stats_read <= 32'd0;
+    stats_hit <= 1'b0;
+    if (access_stage[1] && stats_select && !core_reset) begin
+      stats_hit <= 1'b1;
+      if (!access_write) begin
+        stats_read <= stats_words[access_address[3]][access_address[1:0]];
+      end
     end
   end
 
+  // The clip statistics enter behind the first multiplexer, so that the change
+  // adds gates in front of the response registers and removes none. Their word
+  // and hit are 0 outside the response cycle.
+  always_ff @(posedge clk) begin
+    response_data <= (access_stage[2] ? read_misc | {14'd0, read_threshold & {18{read_threshold_valid}}} | (read_freq & {32{read_freq_valid}}) | {16'd0, read_coef & {16{read_coef_valid}}} : response_data) | stats_read;
+    response_error <= (access_stage[2] ? read_error : response_error) & ~stats_hit;
+  end
+
   // STATUS
   // Without a running frame a commit is copied at once into the bank that
   // window 0 will use; otherwise at the copy point into the other bank.
@@ -350,6 +391,47 @@
     end
   end
 
+  // CLIP STATISTICS
+  // The clipper's strobes are registered here first, so that its long wires
+  // end at one flop each rather than at the enables of the published words.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      stats_latch <= 2'd0;
+      stats_publish <= 2'd0;
+    end
+    else begin
+      stats_latch <= clip_latch;
+      stats_publish <= clip_publish;
+    end
+  end
+
+  // Window index of each path's pass 1, and the published sets
+  always_ff @(posedge clk) begin
+    for (int path = 0; path < 2; path++) begin
+      if (core_reset) begin
+        stats_index[path] <= 16'd0;
+      end
+      else if (stats_latch[path]) begin
+        stats_index[path] <= window_index;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int path = 0; path < 2; path++) begin
+      if (core_reset) begin
+        stats_published[path] <= '0;
+        stats_published_index[path] <= 16'd0;
+        stats_number[path] <= 16'd0;
+      end
+      else if (stats_publish[path]) begin
+        stats_published[path] <= clip_counts;
+        stats_published_index[path] <= stats_index[path];
+        stats_number[path] <= (stats_number[path] == 16'hFFFF) ? 16'd1 : stats_number[path] + 16'd1;
+      end
+    end
+  end
+
   // SHADOW REGISTERS
   // Each register has its own clock gate, which reset opens to load the reset value
   assign threshold_write_data = access_data[17:0] | {18{core_reset}};
