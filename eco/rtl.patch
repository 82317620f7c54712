diff -ruN a/rtl/spine/dm_input_capture.sv b/rtl/spine/dm_input_capture.sv
--- a/rtl/spine/dm_input_capture.sv	2026-12-22 00:13:06.668436223 +0000
+++ b/rtl/spine/dm_input_capture.sv	2026-12-22 00:13:07.037004074 +0000
@@ -8,6 +8,7 @@
   input  logic             fec_valid,
   input  logic             fec_block_start,
   output logic             capture_enable,
+  output logic             realign,
   output logic [1:0]       block_valid,
   output logic [1:0][39:0] block_amp
 );
@@ -57,6 +58,9 @@
     end
   end
 
+  // Flag a block start that cuts an incomplete frame
+  assign realign = input_start && aligned && phase != 3'd0;
+
   // Assemble the blocks of this phase
   always_comb begin
     complete      = 2'b00;
diff -ruN a/rtl/spine/dm_realign_sender.sv b/rtl/spine/dm_realign_sender.sv
--- a/rtl/spine/dm_realign_sender.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/spine/dm_realign_sender.sv	2026-12-22 00:13:07.058039953 +0000
@@ -0,0 +1,49 @@
+// Realignment request
+
+module dm_realign_sender (
+  input  logic clk,
+  input  logic reset,
+  input  logic realign,
+  input  logic acknowledge,
+  output logic request
+);
+
+  logic acknowledge_sync;
+  logic pending;
+  logic start;
+
+  // Synchronize the register port's acknowledge
+  dm_sync #(
+    .WIDTH (1)
+  ) u_sync_acknowledge (
+    .clk (clk),
+    .d   (acknowledge),
+    .q   (acknowledge_sync)
+  );
+
+  // Raise the request once the last handshake has ended
+  // A realignment during a handshake is held as pending, since the register port may already have set the flag
+  // for the request in flight, and a clearing write may come before that handshake ends.
+  assign start = (realign || pending) && !request && !acknowledge_sync;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      request <= 1'b0;
+    end else if (start) begin
+      request <= 1'b1;
+    end else if (acknowledge_sync) begin
+      request <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      pending <= 1'b0;
+    end else if (start) begin
+      pending <= 1'b0;
+    end else if (realign) begin
+      pending <= 1'b1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/spine/dm_reg_port.sv b/rtl/spine/dm_reg_port.sv
--- a/rtl/spine/dm_reg_port.sv	2026-12-22 00:13:06.668610969 +0000
+++ b/rtl/spine/dm_reg_port.sv	2026-12-22 00:13:07.037342108 +0000
@@ -1,7 +1,7 @@
 // Register port
 
 module dm_reg_port #(
-  parameter logic [31:0] IDENTIFICATION = 32'h444D_0100,
+  parameter logic [31:0] IDENTIFICATION = 32'h444D_0101,
   parameter int          RECENT_CYCLES  = 8,
   parameter int          LENGTH_LIMIT   = 40
 ) (
@@ -24,6 +24,8 @@
   input  logic        pll_bypass_applied,
   input  logic        pll_busy,
   input  logic        core_ready,
+  input  logic        realign_request,
+  output logic        realign_ack,
   output logic        fifo_clear,
   output logic        fifo_push,
   output logic [45:0] fifo_data,
@@ -66,8 +68,9 @@
   logic [2:0]             ctrl_ref_div;
   logic                   ctrl_pending;
   logic                   ctrl_in_flight;
-  logic [2:0]             error;
-  logic [2:0]             error_set;
+  logic                   realign_request_sync;
+  logic [3:0]             error;
+  logic [3:0]             error_set;
   logic [RECENT_BITS-1:0] recent_count;
   logic [2:0]             partial_word;
   logic                   loss_possible;
@@ -155,7 +158,7 @@
           read_value = {27'd0, busy_sync || ctrl_pending || ctrl_in_flight, !core_in_reset, bypass_applied_sync, reset_applied_sync, lock_sync};
         end
         2'd2: begin
-          read_value = {29'd0, error};
+          read_value = {28'd0, error};
         end
         default: begin
           read_value = IDENTIFICATION;
@@ -237,16 +240,38 @@
 
   assign loss_possible = recent_count != '0 || fifo_not_empty || partial_word != '0;
 
+  // Answer the core's realignment request
+  // A request seen while the core is in reset is not answered, since the core's registers may still hold their
+  // power-up values before the core clock runs. The core's reset then drops the request.
+  dm_sync #(
+    .WIDTH (1)
+  ) u_sync_realign (
+    .clk (clk),
+    .d   (realign_request),
+    .q   (realign_request_sync)
+  );
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      realign_ack <= 1'b0;
+    end else if (!realign_request_sync) begin
+      realign_ack <= 1'b0;
+    end else if (!core_in_reset) begin
+      realign_ack <= 1'b1;
+    end
+  end
+
   // Collect the sticky errors
   assign error_set[0] = current_valid && complete && table_write && core_in_reset;
   assign error_set[1] = current_valid && complete && current_write && select_class && current_addr[0] && current_wdata[13:8] > 6'(LENGTH_LIMIT);
   assign error_set[2] = core_in_reset && !core_in_reset_seen && loss_possible;
+  assign error_set[3] = realign_request_sync && !realign_ack && !core_in_reset;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       error <= '0;
     end else if (current_valid && current_write && select_register && current_addr[1:0] == 2'd2) begin
-      error <= (error & ~current_wdata[2:0]) | error_set;
+      error <= (error & ~current_wdata[3:0]) | error_set;
     end else begin
       error <= error | error_set;
     end
diff -ruN a/rtl/spine/vitoria_dm.sv b/rtl/spine/vitoria_dm.sv
--- a/rtl/spine/vitoria_dm.sv	2026-12-22 00:13:06.668761337 +0000
+++ b/rtl/spine/vitoria_dm.sv	2026-12-22 00:13:07.037574738 +0000
@@ -52,6 +52,9 @@
   logic                        core_ready;
   logic                        register_reset;
   logic                        capture_enable;
+  logic                        realign;
+  logic                        realign_request;
+  logic                        realign_ack;
   logic                        relay_enable;
   logic                        table_enable;
   logic                        merge_enable;
@@ -178,6 +181,8 @@
     .pll_bypass_applied (pll_bypass),
     .pll_busy           (pll_busy),
     .core_ready         (core_ready),
+    .realign_request    (realign_request),
+    .realign_ack        (realign_ack),
     .fifo_clear         (fifo_clear),
     .fifo_push          (fifo_push),
     .fifo_data          (fifo_write_data),
@@ -221,10 +226,19 @@
     .fec_valid       (fec_valid),
     .fec_block_start (fec_block_start),
     .capture_enable  (capture_enable),
+    .realign         (realign),
     .block_valid     (block_valid),
     .block_amp       (block_amp)
   );
 
+  dm_realign_sender u_realign_sender (
+    .clk         (clk_core),
+    .reset       (core_reset),
+    .realign     (realign),
+    .acknowledge (realign_ack),
+    .request     (realign_request)
+  );
+
   dm_dispatch u_dispatch (
     .clk              (clk_core),
     .clk_relay        (clk_relay),
