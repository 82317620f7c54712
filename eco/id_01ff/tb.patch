--- a/tb/dm_tb.sv
+++ b/tb/dm_tb.sv
@@ -7,7 +7,7 @@
   // Limits and register map
   localparam int          LATENCY_LIMIT       = 44;
   localparam int          REG_TIMEOUT_CYCLES  = 400;
-  localparam logic [31:0] ID_VALUE            = 32'h444D_0101;
+  localparam logic [31:0] ID_VALUE            = 32'h444D_01FF;
   localparam logic [31:0] PLL_CTRL_RESET      = 32'h0005_2001;
   localparam logic [31:0] PLL_CTRL_RUN        = 32'h0005_2000;
   localparam logic [15:0] ADDR_PLL_CTRL       = 16'h0000;
