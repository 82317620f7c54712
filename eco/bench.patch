diff -ruN a/tb/dm_tb.sv b/tb/dm_tb.sv
--- a/tb/dm_tb.sv	2026-12-22 17:18:35.476609193 +0000
+++ b/tb/dm_tb.sv	2026-12-22 17:18:35.488260018 +0000
@@ -7,7 +7,7 @@
   // Limits and register map
   localparam int          LATENCY_LIMIT       = 44;
   localparam int          REG_TIMEOUT_CYCLES  = 400;
-  localparam logic [31:0] ID_VALUE            = 32'h444D_0100;
+  localparam logic [31:0] ID_VALUE            = 32'h444D_0101;
   localparam logic [31:0] PLL_CTRL_RESET      = 32'h0005_2001;
   localparam logic [31:0] PLL_CTRL_RUN        = 32'h0005_2000;
   localparam logic [15:0] ADDR_PLL_CTRL       = 16'h0000;
@@ -21,6 +21,7 @@
   localparam int          STATUS_BYPASS       = 2;
   localparam int          STATUS_CORE_READY   = 3;
   localparam int          STATUS_BUSY         = 4;
+  localparam int          ERROR_REALIGNED     = 3;
 
   // The core accepts input from this many clk_core cycles after the edge
   // that first samples rst_core_n high (synchronizer and 16-cycle hold).
@@ -473,6 +474,304 @@
     end
   endtask
 
+  // Realignment flag model
+
+  // Each realignment that the capture model sees, with what is known of the
+  // clk_reg edge at which it sets ERROR[3]. An optional one may set the bit
+  // or not (near a reset), and no longer from dead_from on.
+  typedef struct {
+    realtime sampled;
+    realtime core_period;
+    realtime reg_period;
+    bit      in_flight;
+    bit      optional;
+    bit      from_reg_reset;
+    realtime dead_from;
+  } realignment_t;
+
+  localparam realtime NEVER = 1.0e15;
+
+  realignment_t realignments [$];
+  realtime      flag_cleared_at = 0.0;
+  realtime      last_realignment = -1.0e9;
+  realtime      last_core_rise = 0.0;
+  realtime      last_reg_rise = 0.0;
+  realtime      core_period_seen = 1.0;
+  realtime      reg_period_seen = 5.0;
+  realtime      reg_reset_release = 0.0;
+  realtime      core_reset_fall = -1.0e9;
+  bit           core_stopping = 1'b0;
+  bit           status_watch = 1'b0;
+  int           accesses_since_reg_reset = 0;
+
+  // Counts and figures
+  int           realignments_seen = 0;
+  int           realignments_at_phase [0:4] = '{0, 0, 0, 0, 0};
+  int           realignments_in_flight = 0;
+  int           realignments_optional = 0;
+  int           realignments_in_reset = 0;
+  int           realignments_after_clear = 0;
+  int           flag_reads_one = 0;
+  int           flag_reads_zero = 0;
+  int           flag_reads_free = 0;
+  int           flag_clears = 0;
+  int           clears_after_realignment = 0;
+  int           clears_in_window = 0;
+  int           ones_after_clear = 0;
+  real          zero_latest [0:1] = '{0.0, 0.0};
+  real          one_earliest [0:1] = '{1.0e9, 1.0e9};
+  int           isolated_reads [0:1] = '{0, 0};
+
+  always @(posedge clk_fec) begin
+    if (last_core_rise > 0.0) begin
+      core_period_seen = $realtime - last_core_rise;
+    end
+    last_core_rise = $realtime;
+  end
+
+  always @(posedge reg_clock) begin
+    if (last_reg_rise > 0.0) begin
+      reg_period_seen = $realtime - last_reg_rise;
+    end
+    last_reg_rise = $realtime;
+  end
+
+  // Bounds from the interface, counted from the realigning clk_core edge
+  function automatic realtime flag_not_before(input realignment_t realignment, input bit for_read);
+    int reg_cycles = (for_read && !realignment.in_flight) ? 3 : 2;
+    return realignment.sampled + realignment.core_period + reg_cycles * realignment.reg_period;
+  endfunction
+
+  function automatic realtime flag_set_by(input realignment_t realignment);
+    if (realignment.in_flight) begin
+      return realignment.sampled + 8 * realignment.core_period + 12 * realignment.reg_period;
+    end
+    return realignment.sampled + realignment.core_period + 4 * realignment.reg_period;
+  endfunction
+
+  // A realignment sampled this long before a core reset surely sets the bit
+  function automatic realtime flag_reset_margin(input realignment_t realignment);
+    if (realignment.in_flight) begin
+      return 8 * realignment.core_period + 11 * realignment.reg_period;
+    end
+    return realignment.core_period + 3 * realignment.reg_period;
+  endfunction
+
+  // Note a realignment sampled at the next clk_core edge
+  function automatic void flag_realignment(input int phase_reached);
+    realignment_t realignment;
+    realignment.sampled = last_core_rise + core_period_seen;
+
+    // Leave out a block start sampled from the 3rd clk_fec edge after rst_core_n falls
+    if (rst_core_n === 1'b0 && realignment.sampled > core_reset_fall + 2 * core_period_seen) begin
+      realignments_in_reset++;
+      return;
+    end
+    realignment.core_period = core_period_seen;
+    realignment.reg_period = reg_period_seen;
+    realignment.in_flight = realignment.sampled - last_realignment <= 15 * core_period_seen + 16 * reg_period_seen;
+    realignment.optional = core_stopping || rst_reg_n !== 1'b1;
+    realignment.from_reg_reset = rst_reg_n !== 1'b1;
+    realignment.dead_from = NEVER;
+    last_realignment = realignment.sampled;
+    realignments.push_back(realignment);
+    realignments_seen++;
+    realignments_at_phase[phase_reached]++;
+    if (realignment.in_flight) begin
+      realignments_in_flight++;
+    end
+    if (realignment.optional) begin
+      realignments_optional++;
+    end
+  endfunction
+
+  // A clearing write of ERROR[3] sampled at this clk_reg edge
+  function automatic void flag_clear(input realtime edge_time);
+    realignment_t kept [$];
+    flag_clears++;
+    /* verilator unroll_disable */
+    foreach (realignments[i]) begin
+      realignment_t realignment = realignments[i];
+      if (realignment.sampled >= edge_time) begin
+        realignments_after_clear++;
+      end else if (!realignment.optional && edge_time <= flag_not_before(realignment, 1'b0)) begin
+        clears_after_realignment++;
+      end else if (!realignment.optional && edge_time > flag_not_before(realignment, 1'b0)
+                   && edge_time <= flag_set_by(realignment)) begin
+        clears_in_window++;
+      end
+      if (realignment.optional ? realignment.dead_from > edge_time : edge_time <= flag_set_by(realignment)) begin
+        kept.push_back(realignment);
+      end
+    end
+    realignments = kept;
+    flag_cleared_at = edge_time;
+  endfunction
+
+  // The core stops: a falling rst_core_n, a PLL_CTRL write, rst_reg_n or test mode
+  function automatic void flag_core_stop(input realtime event_time);
+    /* verilator unroll_disable */
+    foreach (realignments[i]) begin
+      if (!realignments[i].optional && realignments[i].sampled > event_time - flag_reset_margin(realignments[i])) begin
+        realignments[i].optional = 1'b1;
+        realignments[i].dead_from = NEVER;
+        realignments_optional++;
+      end
+    end
+    core_stopping = 1'b1;
+  endfunction
+
+  // The core accepts input again; the stop has settled every optional realignment
+  function automatic void flag_core_restart();
+    if (!core_stopping) begin
+      return;
+    end
+    core_stopping = 1'b0;
+    /* verilator unroll_disable */
+    foreach (realignments[i]) begin
+      if (realignments[i].optional && realignments[i].dead_from == NEVER) begin
+        realignments[i].dead_from = $realtime + 8 * realignments[i].core_period + 12 * realignments[i].reg_period;
+      end
+    end
+  endfunction
+
+  // rst_reg_n clears the bit; a realignment not yet set may set it after the release
+  always @(negedge rst_reg_n) begin
+    flag_core_stop($realtime);
+    /* verilator unroll_disable */
+    foreach (realignments[i]) begin
+      if ($realtime <= flag_set_by(realignments[i]) || realignments[i].optional) begin
+        if (!realignments[i].optional) begin
+          realignments_optional++;
+        end
+        realignments[i].optional = 1'b1;
+        realignments[i].from_reg_reset = 1'b1;
+        realignments[i].dead_from = NEVER;
+      end
+    end
+  end
+
+  always @(posedge rst_reg_n) begin
+    reg_reset_release = $realtime;
+    flag_cleared_at = $realtime;
+    accesses_since_reg_reset = 0;
+    status_watch = 1'b1;
+  end
+
+  always @(negedge rst_core_n) begin
+    core_reset_fall = $realtime;
+    flag_core_stop($realtime);
+  end
+
+  always @(posedge test_mode) begin
+    flag_core_stop($realtime);
+  end
+
+  // Once PLL_STATUS[3] reads 0, a realignment from before the stop sets nothing more. Right
+  // after rst_reg_n, a 0 in the first access means that it set nothing after the release.
+  function automatic void flag_status(input realtime edge_time, input bit core_ready);
+    if (!core_ready) begin
+      /* verilator unroll_disable */
+      foreach (realignments[i]) begin
+        if (realignments[i].optional && realignments[i].dead_from > edge_time) begin
+          realignments[i].dead_from = status_watch && accesses_since_reg_reset == 1 && realignments[i].from_reg_reset
+                                      ? reg_reset_release : edge_time;
+        end
+      end
+      status_watch = 1'b0;
+    end
+  endfunction
+
+  // Judge bit 3 of an ERROR read sampled at this clk_reg edge
+  function automatic void flag_read(input realtime edge_time, input bit value);
+    bit           surely = 1'b0;
+    int           possible = 0;
+    int           unsettled = 0;
+    int           last_unsettled = -1;
+    realtime      cleared = flag_cleared_at;
+
+    /* verilator unroll_disable */
+    foreach (realignments[i]) begin
+      realignment_t realignment = realignments[i];
+      bit not_yet = edge_time <= flag_not_before(realignment, 1'b1);
+      bit set_before_clear = cleared > flag_set_by(realignment);
+      if (realignment.optional) begin
+        if (!not_yet && realignment.dead_from > cleared) begin
+          possible++;
+        end
+        unsettled++;
+      end else begin
+        if (cleared <= flag_not_before(realignment, 1'b0) && edge_time > flag_set_by(realignment)) begin
+          surely = 1'b1;
+          if (cleared > realignment.sampled) begin
+            ones_after_clear++;
+          end
+        end
+        if (!not_yet && !set_before_clear) begin
+          possible++;
+        end
+        if (realignment.sampled < edge_time && !set_before_clear) begin
+          unsettled++;
+          last_unsettled = i;
+        end
+      end
+    end
+
+    if (surely && !value) begin
+      fail($sformatf("ERROR[3] reads 0 at %0.3f ns, but a realignment must have set it (%0d realignments held, last clear at %0.3f ns)",
+                     edge_time, realignments.size(), cleared));
+    end
+    if (possible == 0 && value) begin
+      fail($sformatf("ERROR[3] reads 1 at %0.3f ns, with no realignment that may set it since the clear at %0.3f ns",
+                     edge_time, cleared));
+    end
+    if (surely) begin
+      flag_reads_one++;
+    end else if (possible == 0) begin
+      flag_reads_zero++;
+    end else begin
+      flag_reads_free++;
+    end
+
+    // Latency seen from a lone realignment onto a clear flag
+    if (unsettled == 1 && last_unsettled >= 0 && !realignments[last_unsettled].in_flight
+        && cleared <= realignments[last_unsettled].sampled) begin
+      int      clock = realignments[last_unsettled].core_period > 3.0 ? 1 : 0;
+      realtime after = edge_time - realignments[last_unsettled].sampled;
+      isolated_reads[clock]++;
+      if (!value && after > zero_latest[clock]) begin
+        zero_latest[clock] = after;
+      end
+      if (value && after < one_earliest[clock]) begin
+        one_earliest[clock] = after;
+      end
+    end
+  endfunction
+
+  // Follow every accepted transfer that touches the flag
+  function automatic void flag_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                        input realtime edge_time);
+    accesses_since_reg_reset++;
+    if (write && address == ADDR_ERROR && data[ERROR_REALIGNED]) begin
+      flag_clear(edge_time);
+    end
+    if (write && address == ADDR_PLL_CTRL) begin
+      flag_core_stop(edge_time);
+    end
+    if (!write && address == ADDR_PLL_STATUS) begin
+      flag_status(edge_time, data[STATUS_CORE_READY]);
+    end
+    if (!write && address == ADDR_ERROR) begin
+      if ($isunknown(data)) begin
+        fail($sformatf("ERROR reads unknown bits %h", data));
+      end
+      if (data[31:4] !== 28'd0) begin
+        fail($sformatf("ERROR reads %h: bits 31:4 are not 0", data));
+      end
+      flag_read(edge_time, data[ERROR_REALIGNED]);
+    end
+  endfunction
+
   // Register port
 
   int          requests_sent = 0;
@@ -514,6 +813,26 @@
     end
   end
 
+  // Edge that samples each request, and the last transfer for the flag model.
+  // The model runs in a process of its own, because the two-state simulator
+  // would otherwise copy it into every inlined transfer and the build triples.
+  realtime     request_edge = 0.0;
+  bit          transfer_write;
+  logic [15:0] transfer_address;
+  logic [31:0] transfer_data;
+  realtime     transfer_edge;
+  event        transfer_done;
+
+  always @(transfer_done) begin
+    flag_transfer(transfer_write, transfer_address, transfer_data, transfer_edge);
+  end
+
+  always @(posedge reg_clock) begin
+    if (reg_req === 1'b1) begin
+      request_edge = $realtime;
+    end
+  end
+
   // One transfer: request for one cycle, then wait for the acknowledge
   task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output int wait_cycles);
@@ -540,6 +859,11 @@
       @(negedge reg_clock);
     end
     read_data = ack_data;
+    transfer_write = write;
+    transfer_address = address;
+    transfer_data = write ? data : read_data;
+    transfer_edge = request_edge;
+    -> transfer_done;
   endtask
 
   task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
@@ -764,6 +1088,10 @@
       end
       return;
     end
+    // A block start that cuts a frame short is a realignment
+    if (beat.start && aligned && phase != 4) begin
+      flag_realignment(phase + 1);
+    end
     if (beat.start) begin
       phase = 0;
       aligned = 1'b1;
@@ -1252,6 +1580,24 @@
     say($sformatf("%s: clk_fec and clk_dm run at %0.3f ns", what, expected_ns));
   endtask
 
+  // Forwarded clocks against scan_clk, a quarter period after each of its edges
+  task automatic check_scan_clock_phase(input int cycles, input string what);
+    /* verilator unroll_disable */
+    for (int k = 0; k < cycles; k++) begin
+      @(posedge scan_clk);
+      #2.5;
+      if (clk_fec !== 1'b1 || clk_dm !== 1'b1) begin
+        fail($sformatf("%s: clk_fec %b and clk_dm %b while scan_clk is high, expected 1", what, clk_fec, clk_dm));
+      end
+      @(negedge scan_clk);
+      #2.5;
+      if (clk_fec !== 1'b0 || clk_dm !== 1'b0) begin
+        fail($sformatf("%s: clk_fec %b and clk_dm %b while scan_clk is low, expected 0", what, clk_fec, clk_dm));
+      end
+    end
+    say($sformatf("%s: clk_fec and clk_dm in phase with scan_clk", what));
+  endtask
+
   // Write PLL_CTRL; the status shows the sequence busy at once
   task automatic pll_write(input logic [31:0] value);
     logic [31:0] status;
@@ -1280,6 +1626,7 @@
     wait_core(4);
     accept_from = core_cycle + 1;
     core_quiet = 1'b0;
+    flag_core_restart();
   endtask
 
   // Read-only, unmapped and write-only addresses
@@ -1306,12 +1653,13 @@
     rst_reg_n = 1'b1;
     say("rst_reg_n released");
 
-    // First transfer on the third clk_reg edge after the release
+    // First transfer on the third clk_reg edge after the release, with the core in reset
     @(negedge clk_reg);
-    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in the first cycle after rst_reg_n");
+    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR in the first cycle after rst_reg_n");
+    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_reg_n");
     expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after reset");
     expect_register(ADDR_PLL_STATUS, 32'h0000_000F, 32'h0000_0002, "PLL_STATUS after reset");
-    expect_register(ADDR_ERROR, 32'h0000_0007, 32'h0, "ERROR after reset");
+    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after reset");
     check_register_map();
     wait_reg(4);
     rst_core_n = 1'b1;
@@ -1371,6 +1719,7 @@
     core_quiet = 1'b0;
     late_check = 1'b1;
     accept_from = release_cycle + CORE_RESET_EXIT;
+    flag_core_restart();
     send_frame(CORE_RESET_EXIT - 1, 0, 0, 0, 0, 1);
     send_frame();
     say($sformatf("rst_core_n high; frame start in cycle %0d and frame from cycle %0d after it",
@@ -1655,6 +2004,16 @@
     // First cycle after the core reset
     core_reset_release_with_frame();
     drain("first frame after core reset");
+
+    // Send 31 frames since the reset and let them drain, then one lone frame: each partition's
+    // 32nd block since the reset is then alone in it, and no other event keeps its clock running
+    /* verilator unroll_disable */
+    for (int frame = 1; frame < 31; frame++) begin
+      send_frame();
+    end
+    drain("31 frames since the core reset");
+    send_frame();
+    drain("32nd frame since the core reset, alone");
     types_of_class(class_x, types_x);
     focus_types = types_x;
     focus_percent = 60;
@@ -1967,6 +2326,7 @@
     traffic_on = 1'b0;
     drain("table writes during traffic");
     count_commit_mid_block();
+    count_write_other_banks();
     if (blocks_checked < 500) begin
       fail($sformatf("only %0d blocks checked", blocks_checked));
     end
@@ -2022,6 +2382,58 @@
     end
   endtask
 
+  // Count words at one entry number rewritten in banks 0 to 2 with their own
+  // values, then read from bank 3 in every partition. Each block is seventeen
+  // 0s, a 3, a 1 and a 0, so the read of position 17 (bank 3, multiset 1,1,1,0)
+  // adds the only large count. A write that also reaches bank 3 at that entry
+  // changes every index of the frame.
+  task automatic count_write_other_banks();
+    int           entry = bank_entry(1, 1, 1, 0);
+    int           class_number = class_of_type(type_index(18, 1, 0));
+    int           written = 0;
+    logic [63:0]  beats [0:4];
+
+    traffic_on = 1'b0;
+    wait_inputs_sent();
+    table_write(ADDR_CLASS_TABLE + 16'(2 * class_number), next_random());
+    table_write(ADDR_CLASS_TABLE + 16'(2 * class_number + 1), {18'd0, 6'd40, 8'(next_random())});
+    group_types();
+
+    // Rewrite the other banks' words of the same entry number
+    /* verilator unroll_disable */
+    for (int bank = 2; bank >= 0; bank--) begin
+      if (reference_used[bank][entry]) begin
+        /* verilator unroll_disable */
+        for (int j = 0; j < 4; j++) begin
+          table_write(16'h1000 + 16'(1024 * bank + 4 * entry + j), reference_count[bank][entry][32 * j +: 32]);
+        end
+        written++;
+      end
+    end
+    if (written != 3) begin
+      fail($sformatf("entry %0d is used in %0d of banks 0 to 2, expected 3", entry, written));
+    end
+    wait_core(20);
+
+    // One frame, one block per partition
+    /* verilator unroll_disable */
+    for (int p = 0; p < 5; p++) begin
+      /* verilator unroll_disable */
+      for (int lane = 0; lane < 32; lane++) begin
+        case ((32 * p + lane) % 20)
+          17: beats[p][2 * lane +: 2] = 2'd3;
+          18: beats[p][2 * lane +: 2] = 2'd1;
+          default: beats[p][2 * lane +: 2] = 2'd0;
+        endcase
+      end
+    end
+    /* verilator unroll_disable */
+    for (int p = 0; p < 5; p++) begin
+      push_beat(1'b1, p == 0, beats[p]);
+    end
+    drain($sformatf("entry %0d of banks 2, 1 and 0 rewritten, read from bank 3 in every partition", entry));
+  endtask
+
   task automatic run_long_length();
     int class_z;
     int types_z [$];
@@ -2120,12 +2532,25 @@
     check_clock_period(ref_period_ns * 5.0 / 32.0, 10, "fb_div 32");
     run_traffic(6, "traffic at fb_div 32");
     drain("fb_div 32");
+
+    // Two PLL_CTRL writes back to back: the second comes while the first is still on its way
+    // to the PLL control, and its value must be applied once the first sequence ends
+    say("PLL_CTRL written twice back to back");
+    reg_write_word(ADDR_PLL_CTRL, PLL_CTRL_RESET | 32'h2);
+    reg_write_word(ADDR_PLL_CTRL, PLL_CTRL_RUN);
+    model_core_reset();
+    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RUN, "PLL_CTRL after two writes back to back");
+    wait_core_ready("PLL lock after two PLL_CTRL writes back to back");
+    check_clock_period(ref_period_ns * 5.0 / 32.0, 10, "after two PLL_CTRL writes back to back");
+    run_traffic(6, "traffic after two PLL_CTRL writes back to back");
+    drain("two PLL_CTRL writes back to back");
   endtask
 
   task automatic wait_core_ready_bypass();
     wait_status(32'h0000_001E, 32'h0000_000C, 200, "core ready in bypass");
     wait_core(4);
     accept_from = core_cycle + 1;
+    flag_core_restart();
   endtask
 
   task automatic run_test_mode();
@@ -2146,6 +2571,7 @@
     test_mode = 1'b1;
     repeat (20) @(posedge clk_ref);
     check_clock_period(10.0, 4, "test mode");
+    check_scan_clock_phase(4, "test mode");
     expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h0000_0006, "PLL_STATUS in test mode");
 
     // Run on the scan clock with scan_en low: a shift would load chain data into the
@@ -2178,6 +2604,33 @@
     expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after test mode");
     expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after test mode and rst_reg_n");
     wait_status(32'h0000_000F, 32'h0000_0002, 50, "PLL in reset after test mode");
+
+    // Third entry in the order of the specification: rst_reg_n is released in test mode,
+    // and the PLL must then be in reset and bypassed
+    rst_reg_n = 1'b0;
+    repeat (20) @(posedge clk_ref);
+    scan_clock_on = 1'b1;
+    repeat (2) @(posedge scan_clk);
+    test_mode = 1'b1;
+    say("test_mode high with rst_reg_n low");
+    repeat (20) @(posedge clk_ref);
+    @(negedge scan_clk);
+    rst_reg_n = 1'b1;
+    repeat (16) @(posedge clk_ref);
+    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, 32'h0000_0006, "PLL_STATUS in test mode after rst_reg_n");
+    @(negedge scan_clk);
+    rst_reg_n = 1'b0;
+    repeat (2) @(posedge scan_clk);
+    test_mode = 1'b0;
+    say("test_mode low");
+    repeat (2) @(posedge scan_clk);
+    scan_clock_on = 1'b0;
+    repeat (20) @(posedge clk_ref);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    @(negedge clk_reg);
+    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after the third test mode");
+    wait_status(32'h0000_000F, 32'h0000_0002, 50, "PLL in reset after the third test mode");
     rst_core_n = 1'b1;
     core_quiet = 1'b0;
     outputs_ignored = 1'b0;
@@ -2231,6 +2684,492 @@
     drain("random");
   endtask
 
+  // Register traffic beside the stream: ERROR reads, and clears when bit 3 reads 1 or at random
+  //   The poller is a process of its own, idle until run realign sets poll_on. It is not
+  //   forked from run realign, because the simulator's gate-level build fails on that fork.
+  bit          poll_on = 1'b0;
+  bit          poll_busy = 1'b0;
+  int          poll_clear_percent = 0;
+  logic [31:0] poll_data;
+
+  initial begin : flag_poller
+    forever begin
+      wait (poll_on);
+      poll_busy = 1'b1;
+      reg_read(ADDR_ERROR, poll_data);
+      if (poll_data[ERROR_REALIGNED] || random_below(100) < poll_clear_percent) begin
+        reg_write_word(ADDR_ERROR, 32'h8);
+      end
+      wait_reg(random_below(3));
+      poll_busy = 1'b0;
+    end
+  end
+
+  task automatic poll_stop();
+    poll_on = 1'b0;
+    wait (!poll_busy);
+  endtask
+
+  task automatic flag_expect(input bit value, input string what);
+    logic [31:0] data;
+    reg_read(ADDR_ERROR, data);
+    if (data[ERROR_REALIGNED] !== value) begin
+      fail($sformatf("%s: ERROR reads %h, bit 3 should be %0d", what, data, value));
+    end
+  endtask
+
+  // Lone realignments at phases 1 to 4, each after enough frames that no handshake is in flight
+  task automatic realign_sweep(input int count, input int frames_between, input string what);
+    poll_clear_percent = 0;
+    poll_on = 1'b1;
+    /* verilator unroll_disable */
+    for (int k = 0; k < count; k++) begin
+      /* verilator unroll_disable */
+      for (int frame = 0; frame < frames_between + k % 7; frame++) begin
+        send_frame();
+      end
+      send_frame(0, 0, 0, 0, 0, 1 + k % 4);
+    end
+    /* verilator unroll_disable */
+    for (int frame = 0; frame < frames_between; frame++) begin
+      send_frame();
+    end
+    drain(what);
+    poll_stop();
+  endtask
+
+  // Realignments close together and clears at random, so that clears meet
+  // realignments before, during and after them and handshakes overlap
+  task automatic realign_bursts(input int count, input int settle_frames, input string what);
+    poll_clear_percent = 35;
+    poll_on = 1'b1;
+    /* verilator unroll_disable */
+    for (int k = 0; k < count; k++) begin
+      case (random_below(5))
+        0: begin
+          /* verilator unroll_disable */
+          for (int start = 0; start < 2 + random_below(3); start++) begin
+            send_frame(0, 0, 0, 0, 0, 1);
+          end
+        end
+        1: send_frame(0, 0, 0, 0, 0, 1 + random_below(4));
+        2: send_frame(random_below(3), random_below(3), random_below(2), 0, 0, 1 + random_below(4));
+        3: send_frame(0, 0, 0, 0, 0, 5, 1'b0);
+        default: send_idle(1 + random_below(6));
+      endcase
+      /* verilator unroll_disable */
+      for (int frame = random_below(4); frame > 0; frame--) begin
+        send_frame();
+      end
+      if (k % 6 == 5) begin
+        /* verilator unroll_disable */
+        for (int frame = 0; frame < settle_frames; frame++) begin
+          send_frame();
+        end
+      end
+    end
+    /* verilator unroll_disable */
+    for (int frame = 0; frame < settle_frames; frame++) begin
+      send_frame();
+    end
+    drain(what);
+    poll_stop();
+    poll_clear_percent = 0;
+  endtask
+
+  // Clears aimed at realignments. The realigning block start is held back by
+  // idle cycles and released a set number of clk_core cycles before or after
+  // the clearing write is driven. The bit is read once the handshake is over.
+  task automatic realign_clear_race(input int first_lead, input int last_lead, input int settle_frames,
+                                    input string what);
+    logic [31:0] data;
+    /* verilator unroll_disable */
+    for (int lead = first_lead; lead <= last_lead; lead++) begin
+      send_frame(0, 0, 0, 0, 0, 1 + (lead & 3));
+      wait_inputs_sent();
+      if (lead < 0) begin
+        send_frame();
+        wait_core(-lead);
+        reg_write_word(ADDR_ERROR, 32'h8);
+      end else begin
+        fork
+          reg_write_word(ADDR_ERROR, 32'h8);
+          begin
+            wait (reg_req === 1'b1);
+            wait_core(lead);
+            send_frame();
+          end
+        join
+      end
+      /* verilator unroll_disable */
+      for (int frame = 0; frame < settle_frames; frame++) begin
+        send_frame();
+      end
+      wait_inputs_sent();
+      reg_read(ADDR_ERROR, data);
+      reg_write_word(ADDR_ERROR, 32'h8);
+    end
+    drain(what);
+  endtask
+
+  // Set ERROR[3] by one realignment and wait until it surely reads 1
+  task automatic flag_set(input int settle_frames, input string what);
+    send_frame();
+    send_frame(0, 0, 0, 0, 0, 3);
+    /* verilator unroll_disable */
+    for (int frame = 0; frame < settle_frames; frame++) begin
+      send_frame();
+    end
+    wait_inputs_sent();
+    flag_expect(1'b1, what);
+  endtask
+
+  // rst_core_n alone in mid-traffic with ERROR[3] set, with two realignments
+  // in flight at the reset when burst is set. After the release the port is
+  // read from the first clk_reg cycle on, and the first accepted cycle aligns
+  // the capture; with first_chance the next cycle realigns it.
+  task automatic realign_core_reset(input bit first_chance, input bit burst, input int settle_frames, input string what);
+    longint      release_cycle;
+    logic [31:0] status;
+    int          earlier_count;
+
+    flag_set(settle_frames, $sformatf("%s: ERROR[3] before the core reset", what));
+    traffic_on = 1'b1;
+    wait_core(40);
+    if (burst) begin
+      earlier_count = realignments_seen;
+      send_frame(0, 0, 0, 0, 0, 1);
+      send_frame(0, 0, 0, 0, 0, 2);
+      wait (realignments_seen >= earlier_count + 2);
+    end
+    core_reset_pulse(30, 1'b1);
+    flag_expect(1'b1, $sformatf("%s: ERROR[3] during the core reset", what));
+    reg_read(ADDR_PLL_STATUS, status);
+    if (status[STATUS_CORE_READY] !== 1'b0) begin
+      fail($sformatf("%s: PLL_STATUS %h during the core reset", what, status));
+    end
+    reg_write_word(ADDR_ERROR, 32'h8);
+    flag_expect(1'b0, $sformatf("%s: ERROR[3] cleared during the core reset", what));
+
+    wait_inputs_sent();
+    @(posedge clk_fec);
+    #0.2;
+    rst_core_n = 1'b1;
+    release_cycle = core_cycle + 1;
+    scoreboard_flush("core reset");
+    core_quiet = 1'b0;
+    late_check = 1'b1;
+    accept_from = release_cycle + CORE_RESET_EXIT;
+    flag_core_restart();
+    fork
+      begin
+        send_frame(CORE_RESET_EXIT - 1, 0, 0, 0, 0, 1);
+        if (first_chance) begin
+          send_frame(0, 0, 0, 0, 0, 1);
+        end
+        /* verilator unroll_disable */
+        for (int frame = 0; frame < settle_frames; frame++) begin
+          send_frame();
+        end
+      end
+      begin
+        flag_expect(1'b0, $sformatf("%s: ERROR[3] in the first clk_reg cycle after rst_core_n", what));
+        /* verilator unroll_disable */
+        for (int k = 0; k < 12; k++) begin
+          reg_read(ADDR_ERROR, status);
+        end
+      end
+    join
+    drain($sformatf("%s: after the core reset", what));
+    flag_expect(first_chance, first_chance ? $sformatf("%s: realignment in the second accepted cycle", what)
+                                           : $sformatf("%s: first alignment after the core reset", what));
+    reg_write_word(ADDR_ERROR, 32'h8);
+    say($sformatf("%s: rst_core_n alone, ERROR[3] kept, %s", what,
+                  first_chance ? "realignment at the first chance set it" : "first alignment left it clear"));
+  endtask
+
+  // rst_core_n alone with ERROR[3] clear, and block starts at phases 1 to 4 sampled
+  // from the 3rd clk_fec edge after the fall on, which must leave the bit clear
+  task automatic realign_in_core_reset(input string what);
+    logic [31:0] status;
+
+    // Leave the capture aligned at phase 2, then let every handshake end
+    send_frame();
+    send_frame(0, 0, 0, 0, 0, 2);
+    drain($sformatf("%s: before the core reset", what));
+    wait_core(100);
+    reg_write_word(ADDR_ERROR, 32'h8);
+    flag_expect(1'b0, $sformatf("%s: ERROR[3] cleared before the core reset", what));
+
+    late_check = 1'b0;
+    @(posedge clk_fec);
+    #0.2;
+    rst_core_n = 1'b0;
+    say($sformatf("%s: rst_core_n low, block starts from its 3rd clk_fec edge on", what));
+    @(posedge clk_fec);
+    @(posedge clk_fec);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 8; k++) begin
+      send_frame(0, 0, 0, 0, 0, 1);
+    end
+    wait_inputs_sent();
+    /* verilator unroll_disable */
+    for (int k = 0; k < 12; k++) begin
+      flag_expect(1'b0, $sformatf("%s: ERROR[3] after block starts in the core reset", what));
+    end
+    reg_read(ADDR_PLL_STATUS, status);
+    if (status[STATUS_CORE_READY] !== 1'b0) begin
+      fail($sformatf("%s: PLL_STATUS %h during the core reset", what, status));
+    end
+
+    model_core_reset();
+    wait_core(20);
+    core_quiet = 1'b1;
+    wait_core(30);
+    core_reset_release_with_frame();
+    drain($sformatf("%s: after the core reset", what));
+    flag_expect(1'b0, $sformatf("%s: ERROR[3] after the core reset", what));
+  endtask
+
+  // rst_reg_n alone in mid-traffic with ERROR[3] set, offset_ns after the
+  // capture model has seen another realignment, so that its handshake is cut
+  // at different points
+  task automatic realign_reg_reset(input real offset_ns);
+    logic [31:0] status;
+    int          earlier_count;
+
+    traffic_on = 1'b1;
+    wait_core(30);
+    late_check = 1'b0;
+    earlier_count = realignments_seen;
+    send_frame(0, 0, 0, 0, 0, 2);
+    wait (realignments_seen > earlier_count);
+    #(offset_ns);
+    rst_reg_n = 1'b0;
+    say($sformatf("rst_reg_n low %0.1f ns after the realigning beat was driven", offset_ns));
+    traffic_on = 1'b0;
+    repeat (30) @(negedge clk_reg);
+    model_core_reset();
+    beat_queue.delete();
+    scoreboard_flush("register reset");
+
+    // First accepted access, then ERROR stays 0 while the core is held
+    rst_reg_n = 1'b1;
+    @(negedge clk_reg);
+    reg_read(ADDR_PLL_STATUS, status);
+    if (status[STATUS_CORE_READY]) begin
+      wait_status(32'h0000_0008, 32'h0, 50, "core held after rst_reg_n");
+      reg_write_word(ADDR_ERROR, 32'h8);
+    end
+    /* verilator unroll_disable */
+    for (int k = 0; k < 6; k++) begin
+      flag_expect(1'b0, "ERROR[3] after rst_reg_n with the core held");
+    end
+    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL after rst_reg_n");
+
+    // The core restarts from reset, and the next realignment still reaches the flag
+    pll_write(PLL_CTRL_RUN);
+    wait_core_ready("PLL lock after rst_reg_n");
+    late_check = 1'b1;
+    flag_expect(1'b0, "ERROR[3] once the core runs after rst_reg_n");
+    flag_set(25, "ERROR[3] from the first realignment after rst_reg_n");
+    drain("after rst_reg_n");
+  endtask
+
+  // Test mode entry and exit, with ERROR[3] set before it
+  task automatic realign_test_mode();
+    flag_set(25, "ERROR[3] before test mode");
+    drain("before test mode");
+
+    // Entry with the core reset only; the held core sets nothing
+    core_quiet = 1'b1;
+    late_check = 1'b0;
+    rst_core_n = 1'b0;
+    model_core_reset();
+    wait_core(20);
+    outputs_ignored = 1'b1;
+    scan_clock_on = 1'b1;
+    repeat (4) @(posedge clk_ref);
+    say("test_mode high");
+    test_mode = 1'b1;
+    repeat (20) @(posedge clk_ref);
+    reg_write_word(ADDR_ERROR, 32'h8);
+    flag_expect(1'b0, "ERROR[3] cleared in test mode");
+    flag_expect(1'b0, "ERROR[3] still clear in test mode");
+    test_mode = 1'b0;
+    say("test_mode low");
+    repeat (4) @(negedge scan_clk);
+    scan_clock_on = 1'b0;
+    repeat (20) @(posedge clk_ref);
+    flag_expect(1'b0, "ERROR[3] after test mode");
+
+    // Entry and exit with both resets across the clock switch
+    rst_reg_n = 1'b0;
+    repeat (20) @(posedge clk_ref);
+    scan_clock_on = 1'b1;
+    repeat (2) @(posedge scan_clk);
+    test_mode = 1'b1;
+    repeat (20) @(posedge clk_ref);
+    repeat (22) @(posedge scan_clk);
+    test_mode = 1'b0;
+    repeat (2) @(posedge scan_clk);
+    scan_clock_on = 1'b0;
+    repeat (20) @(posedge clk_ref);
+    @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    @(negedge clk_reg);
+    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR in the first cycle after test mode and rst_reg_n");
+    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after test mode");
+    wait_status(32'h0000_000F, 32'h0000_0002, 50, "PLL in reset after test mode");
+    rst_core_n = 1'b1;
+    core_quiet = 1'b0;
+    outputs_ignored = 1'b0;
+    scoreboard_flush("test mode");
+    late_check = 1'b1;
+    pll_write(PLL_CTRL_RUN);
+    wait_core_ready("PLL lock after test mode");
+    flag_expect(1'b0, "ERROR[3] once the core runs after test mode");
+    flag_set(25, "ERROR[3] from the first realignment after test mode");
+    drain("after test mode");
+  endtask
+
+  // Leave the PLL for bypass, or come back, with the core idle
+  task automatic realign_clock_change(input bit bypass);
+    drain("before the clock change");
+    late_check = 1'b0;
+    pll_write(PLL_CTRL_RESET | 32'(bypass ? 0 : 2));
+    wait_status(32'h0000_0008, 32'h0, 50, "core held for the clock change");
+    model_core_reset();
+    beat_queue.delete();
+    scoreboard_flush("clock change");
+    late_check = 1'b1;
+    if (bypass) begin
+      pll_write(PLL_CTRL_RESET | 32'h2);
+      pll_write(PLL_CTRL_RUN | 32'h2);
+      wait_status(32'h0000_000E, 32'h0000_000C, 200, "bypass applied");
+      wait_core_ready_bypass();
+      check_clock_period(ref_period_ns, 5, "bypass");
+    end else begin
+      pll_write(PLL_CTRL_RESET);
+      pll_write(PLL_CTRL_RUN);
+      wait_core_ready("PLL lock after bypass");
+      check_clock_period(ref_period_ns * 5.0 / 32.0, 5, "PLL after bypass");
+    end
+  endtask
+
+  task automatic run_realign();
+    real offsets [0:3] = '{0.0, 1.0, 3.0, 9.0};
+
+    bring_up("tests/cases/classes_realistic.hex");
+
+    // Clean traffic: block starts at phase 0 only, gaps, frames without a start
+    poll_on = 1'b1;
+    traffic_gap_percent = 20;
+    traffic_gap_max = 5;
+    run_traffic(40, "clean traffic with gaps");
+    traffic_gap_percent = 0;
+    send_frame();
+    send_idle(7);
+    send_frame(2, 0, 0, 0, 0);
+    send_frame(0, 0, 0, 0, 0, 5, 1'b0);
+    send_frame(0, 3, 0, 1, 0, 5, 1'b0);
+    send_frame(0, 0, 0, 0, 4);
+    send_frame();
+    drain("clean traffic");
+    poll_stop();
+    if (realignments_seen != 0) begin
+      fail($sformatf("bench: %0d realignments in clean traffic", realignments_seen));
+    end
+    flag_expect(1'b0, "ERROR[3] after clean traffic");
+    say($sformatf("clean traffic: ERROR[3] read 0 %0d times", flag_reads_zero));
+
+    // 1 GHz: lone realignments, then bursts against clears, then each reset alone
+    realign_sweep(40, 20, "lone realignments at 1 GHz");
+    realign_bursts(60, 20, "realignment bursts at 1 GHz");
+    realign_clear_race(-20, 4, 20, "clears against realignments at 1 GHz");
+    realign_core_reset(1'b0, 1'b1, 20, "1 GHz");
+    realign_core_reset(1'b1, 1'b0, 20, "1 GHz");
+    realign_in_core_reset("1 GHz");
+    flag_set(20, "ERROR[3] before rst_reg_n");
+
+    // Bits 31:4 ignore a write of 1, and bit 3 stays set
+    reg_write_word(ADDR_ERROR, 32'hFFFF_FFF0);
+    expect_register(ADDR_ERROR, 32'hFFFF_FFF8, 32'h8, "ERROR after a write of 1 to bits 31:4");
+    /* verilator unroll_disable */
+    foreach (offsets[k]) begin
+      realign_reg_reset(offsets[k]);
+    end
+
+    // Bypass: clk_core from clk_ref at 6.4 ns
+    realign_clock_change(1'b1);
+    realign_sweep(24, 6, "lone realignments in bypass");
+    realign_bursts(30, 6, "realignment bursts in bypass");
+    realign_clear_race(-5, 1, 6, "clears against realignments in bypass");
+    realign_core_reset(1'b1, 1'b1, 6, "bypass");
+    realign_in_core_reset("bypass");
+    realign_clock_change(1'b0);
+
+    realign_test_mode();
+
+    say($sformatf("%0d realignments (%0d, %0d, %0d and %0d at phases 1 to 4), %0d with a handshake in flight, %0d near a reset",
+                  realignments_seen, realignments_at_phase[1], realignments_at_phase[2], realignments_at_phase[3],
+                  realignments_at_phase[4], realignments_in_flight, realignments_optional));
+    say($sformatf("%0d block starts at phases 1 to 4 sampled once the core reset held the capture", realignments_in_reset));
+    say($sformatf("ERROR[3] reads: %0d had to be 1, %0d had to be 0, %0d could be either", flag_reads_one, flag_reads_zero,
+                  flag_reads_free));
+    say($sformatf("%0d clears: %0d came at most 1 clk_core and 2 clk_reg cycles after a realignment, %0d in the window after that, %0d met a realignment at or after their edge",
+                  flag_clears, clears_after_realignment, clears_in_window, realignments_after_clear));
+    say($sformatf("%0d reads found the bit set again by a realignment that came before the clear", ones_after_clear));
+    /* verilator unroll_disable */
+    for (int p = 1; p <= 4; p++) begin
+      if (realignments_at_phase[p] == 0) begin
+        fail($sformatf("no realignment at phase %0d", p));
+      end
+    end
+    if (isolated_reads[0] == 0 || isolated_reads[1] == 0 || ones_after_clear == 0 || clears_after_realignment == 0
+        || realignments_after_clear == 0 || realignments_in_flight == 0 || flag_reads_one == 0
+        || realignments_in_reset == 0) begin
+      fail("the run did not reach every case of the realignment flag");
+    end
+    $display("FIGURE realign_zero_latest_ns %0.1f", zero_latest[0]);
+    $display("FIGURE realign_one_earliest_ns %0.1f", one_earliest[0]);
+    $display("FIGURE realign_zero_latest_bypass_ns %0.1f", zero_latest[1]);
+    $display("FIGURE realign_one_earliest_bypass_ns %0.1f", one_earliest[1]);
+    $display("FIGURE realignments %0d", realignments_seen);
+  endtask
+
+  // Bring-up alone: ERROR reads 0 from the first access after rst_reg_n while the core is held
+  task automatic run_power_up();
+    rst_core_n = 1'b0;
+    rst_reg_n = 1'b0;
+    repeat (40) @(negedge clk_reg);
+    rst_reg_n = 1'b1;
+    say("rst_reg_n released, rst_core_n low");
+    @(negedge clk_reg);
+    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR in the first cycle after rst_reg_n");
+    /* verilator unroll_disable */
+    for (int k = 0; k < 12; k++) begin
+      expect_register(ADDR_PLL_STATUS, 32'h0000_0008, 32'h0, "PLL_STATUS with the core in reset");
+      expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with clk_core stopped");
+    end
+    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after rst_reg_n");
+
+    // Start the PLL with rst_core_n low, then release the core
+    pll_write(PLL_CTRL_RUN);
+    wait_status(32'h0000_0001, 32'h0000_0001, 200, "PLL lock with rst_core_n low");
+    /* verilator unroll_disable */
+    for (int k = 0; k < 6; k++) begin
+      expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with clk_core running and rst_core_n low");
+    end
+    rst_core_n = 1'b1;
+    wait_core_ready("core ready after power-up");
+    /* verilator unroll_disable */
+    for (int k = 0; k < 6; k++) begin
+      expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR with the core running");
+    end
+    say("ERROR read 0 from the first access after rst_reg_n");
+  endtask
+
   // Turn the design's assertions on once both resets have acted
   initial begin
     $assertoff;
@@ -2285,10 +3224,12 @@
       "pll": run_pll();
       "test_mode": run_test_mode();
       "random": run_random();
+      "realign": run_realign();
+      "power_up": run_power_up();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
-    if (blocks_checked == 0) begin
+    if (blocks_checked == 0 && test_name != "power_up") begin
       fail("no block was checked");
     end
     say($sformatf("%0d blocks checked in %0d words (%0d partial), worst latency %0d cycles",
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-22 17:18:35.476713178 +0000
+++ b/tb/run.sh	2026-12-22 17:18:35.488375705 +0000
@@ -21,7 +21,7 @@
 test_name=$1
 shift
 
-all_tests=(workload gaps short restart core_reset reg_reset table_write long_length pll test_mode "random +seed=1")
+all_tests=(workload gaps short restart core_reset reg_reset table_write long_length pll test_mode "random +seed=1" realign)
 if [[ $test_name == all ]]; then
   runs=("${all_tests[@]}")
 else
