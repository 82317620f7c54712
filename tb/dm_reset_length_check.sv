// Partition reset length check

`timescale 1ns/1ps

module dm_reset_length_check #(
  parameter int MIN_CYCLES = 1
) (
  input logic clk_core,
  input logic rst_core_n,
  input logic test_mode,
  input logic scan_en
);

  int low_cycles = 0;
  int resets = 0;
  int shortest = 0;
  bit fallen = 1'b0;

  // Note a fall that no clock edge may sample
  always @(negedge rst_core_n) begin
    fallen = 1'b1;
  end

  // Count the functional clock edges that sample the reset low, as the
  // partition's input register does. Scan shift loads the spine's reset
  // registers with chain data, so edges in test mode start the count afresh.
  always @(posedge clk_core) begin
    if (test_mode !== 1'b0 || scan_en !== 1'b0) begin
      low_cycles = 0;
      fallen = 1'b0;
    end else if (rst_core_n === 1'b0) begin
      low_cycles++;
      fallen = 1'b0;
    end else if (low_cycles > 0 || fallen) begin
      resets++;
      if (resets == 1 || low_cycles < shortest) begin
        shortest = low_cycles;
      end
      if (low_cycles < MIN_CYCLES) begin
        $error("%m: rst_core_n low for %0d clk_core cycles, at least %0d needed", low_cycles, MIN_CYCLES);
      end
      low_cycles = 0;
      fallen = 1'b0;
    end
  end

  // Report the resets seen
  final begin
    $display("[%10.3f us] %m: %0d resets, the shortest %0d clk_core cycles (at least %0d needed)",
             $realtime / 1000.0, resets, shortest, MIN_CYCLES);
  end

endmodule

// Watch every partition inside the top
bind dm_partition dm_reset_length_check #(
  .MIN_CYCLES (1)
) u_reset_length_check (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en)
);
