--- a/rtl/spine/dm_reg_port.sv
+++ b/rtl/spine/dm_reg_port.sv
@@ -1,7 +1,7 @@
 // Register port
 
 module dm_reg_port #(
-  parameter logic [31:0] IDENTIFICATION = 32'h444D_0101,
+  parameter logic [31:0] IDENTIFICATION = 32'h444D_01FF,
   parameter int          RECENT_CYCLES  = 8,
   parameter int          LENGTH_LIMIT   = 40
 ) (
