--- a/rtl/cfr_registers.sv
+++ b/rtl/cfr_registers.sv
@@ -37,7 +37,7 @@
 );
 
   localparam logic [23:0] ID_PREFIX = 24'h43_4652;
-  localparam logic [7:0]  REVISION = 8'h01;
+  localparam logic [7:0]  REVISION = 8'h02;
 
   logic        core_reset_sync_n;
   logic        apb_reset_n;
--- a/tb/cfr_tb_pkg.sv
+++ b/tb/cfr_tb_pkg.sv
@@ -7,7 +7,7 @@
   localparam logic [11:0] WINDOW_ADDRESS  = 12'h00C;
   localparam logic [11:0] CLIP_ADDRESS    = 12'h050;
 
-  localparam logic [31:0] ID_VALUE        = 32'h4346_5201;
+  localparam logic [31:0] ID_VALUE        = 32'h4346_5202;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0003_FFFF;
   localparam logic [31:0] THRESHOLD_MASK  = 32'h0003_FFFF;
   localparam logic [31:0] FREQUENCY_MASK  = 32'hFFFF_FFFF;
