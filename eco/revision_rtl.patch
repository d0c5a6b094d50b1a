--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/cfr_tables_pkg.sv",
     "rtl/cfr_sync.sv",
     "rtl/cfr_clock_gate.sv",
+    "rtl/cfr_tie.sv",
     "rtl/cfr_sram_256x32.sv",
     "rtl/cfr_sram_128x64.sv",
     "rtl/cfr_sram_64x256.sv",
--- a/rtl/cfr_registers.sv
+++ b/rtl/cfr_registers.sv
@@ -36,7 +36,8 @@
   output logic [1:0][1:0][15:0][15:0] cfg_coef
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4346_5201;
+  localparam logic [23:0] ID_PREFIX = 24'h43_4652;
+  localparam logic [7:0]  REVISION = 8'h01;
 
   logic        core_reset_sync_n;
   logic        apb_reset_n;
@@ -72,6 +73,7 @@
   logic [31:0] read_freq;
   logic [15:0] read_coef;
   logic [31:0] read_misc;
+  logic [7:0]  revision;
   logic        read_threshold_valid;
   logic        read_freq_valid;
   logic        read_coef_valid;
@@ -295,6 +297,17 @@
   assign select_error = ~(select_id | select_control | select_status | select_window | select_threshold | select_freq | select_coef);
   assign write_stage = access_stage[1] & access_write;
 
+  // REVISION
+  // Each bit of the ID's low byte comes from a tie cell of its own, so that a metal change
+  // can move it to the opposite tie placed beside it.
+  for (genvar index = 0; index < 8; index++) begin : revision_bit
+    cfr_tie #(
+      .VALUE (REVISION[index])
+    ) u_tie (
+      .value (revision[index])
+    );
+  end
+
   // READ MULTIPLEXERS
   assign threshold_table = {36'd0, shadow_threshold_packed};
 
@@ -316,7 +329,7 @@
     read_error <= select_error;
     read_misc <= 32'd0;
     if (select_id) begin
-      read_misc <= ID_VALUE;
+      read_misc <= {ID_PREFIX, revision};
     end
     if (select_status) begin
       read_misc <= {applied, 12'd0, stopped_flag, overrun_flag, underrun_flag, commit_pending};
--- /dev/null
+++ b/rtl/cfr_tie.sv
@@ -0,0 +1,19 @@
+// Tie cell of the kit for one bit that a metal change can move to the other value.
+module cfr_tie #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  if (VALUE) begin : high
+    TIEHIx1_ASAP7_75t_R u_cell (
+      .H (value)
+    );
+  end
+  else begin : low
+    TIELOx1_ASAP7_75t_R u_cell (
+      .L (value)
+    );
+  end
+
+endmodule
