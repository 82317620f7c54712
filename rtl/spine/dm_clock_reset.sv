// Clock and reset unit

module dm_clock_reset #(
  parameter int PARTITIONS        = 8,
  parameter int CORE_RESET_CYCLES = 16
) (
  input  logic                  clk_pll,
  input  logic                  clk_reg,
  input  logic                  scan_clk,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  rst_core_n,
  input  logic                  rst_reg_n,
  input  logic                  pll_core_hold,
  input  logic                  pll_lock,
  input  logic                  pll_bypass,
  input  logic [PARTITIONS-1:0] partition_enable,
  input  logic                  capture_enable,
  input  logic                  relay_enable,
  input  logic                  table_enable,
  input  logic                  merge_enable,
  input  logic [PARTITIONS-1:0] partition_enable_next,
  input  logic                  capture_enable_next,
  input  logic                  relay_enable_next,
  input  logic                  table_enable_next,
  input  logic                  merge_enable_next,
  output logic                  clk_core,
  output logic                  clk_register,
  output logic [PARTITIONS-1:0] partition_clock,
  output logic                  clk_capture,
  output logic                  clk_relay,
  output logic                  clk_table,
  output logic                  clk_merge,
  output logic                  core_reset,
  output logic                  core_ready,
  output logic [PARTITIONS-1:0] partition_reset_n,
  output logic                  register_reset
);

  localparam int COUNT_BITS = $clog2(CORE_RESET_CYCLES + 1);

  logic                  rst_core_sync_n;
  logic                  pll_hold_sync;
  logic                  pll_lock_sync;
  logic                  pll_bypass_sync;
  logic                  pll_hold_second;
  logic                  pll_lock_second;
  logic                  pll_bypass_second;
  logic                  pll_held;
  logic                  rst_reg_sync_n;
  logic                  reset_request;
  logic [COUNT_BITS-1:0] release_count;
  logic [COUNT_BITS-1:0] release_count_next;
  logic                  gate_force;
  logic [PARTITIONS-1:0] partition_gate_enable;
  logic                  capture_gate_enable;
  logic                  relay_gate_enable;
  logic                  table_gate_enable;
  logic                  merge_gate_enable;

  // Select the test clock
  dm_clock_mux u_core_clock_mux (
    .clk0    (clk_pll),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_core)
  );

  dm_clock_mux u_register_clock_mux (
    .clk0    (clk_reg),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (clk_register)
  );

  // Synchronize the core reset conditions
  dm_sync u_sync_core_reset (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (rst_core_sync_n)
  );

  dm_sync_held #(
    .WIDTH (3)
  ) u_sync_core_pll (
    .clk      (clk_core),
    .d        ({pll_core_hold, pll_lock, pll_bypass}),
    .q        ({pll_hold_sync, pll_lock_sync, pll_bypass_sync}),
    .q_second ({pll_hold_second, pll_lock_second, pll_bypass_second})
  );

  // Assert the PLL hold from the second stage and release it from the third
  // At bring-up the core reset may take 7 core edges to reach every register, and a third stage on the assertion
  // would use all of them. The second stage keeps the assertion as early as with two stages.
  assign pll_held = pll_hold_second || !(pll_lock_second || pll_bypass_second)
                 || pll_hold_sync || !(pll_lock_sync || pll_bypass_sync);

  // Hold the core in reset after the last request
  // In test mode the pin acts directly and the PLL terms are ignored, because the PLL then runs in bypass and reset.
  assign reset_request = test_mode ? !rst_core_n : (!rst_core_sync_n || pll_held);

  assign release_count_next = (release_count == COUNT_BITS'(CORE_RESET_CYCLES)) ? release_count : release_count + 1'b1;

  always_ff @(posedge clk_core) begin
    if (reset_request) begin
      release_count <= '0;
      core_reset    <= 1'b1;
    end else begin
      release_count <= release_count_next;
      core_reset    <= release_count_next != COUNT_BITS'(CORE_RESET_CYCLES);
    end
  end

  always_ff @(posedge clk_core) begin
    core_ready <= !core_reset;
  end

  // Relay the reset to the partitions
  always_ff @(posedge clk_core) begin
    partition_reset_n <= {PARTITIONS{!core_reset}};
  end

  // Synchronize the register port reset
  dm_sync u_sync_register_reset (
    .clk (clk_register),
    .d   (rst_reg_n),
    .q   (rst_reg_sync_n)
  );

  assign register_reset = test_mode ? !rst_reg_n : !rst_reg_sync_n;

  // Register the gate enables beside the gates
  // A gate's clock runs about half a period ahead of the registers that compute its enable, so each enable is
  // computed a cycle early and registered here. Every next value includes the core reset.
  always_ff @(posedge clk_core) begin
    partition_gate_enable <= partition_enable_next;
    capture_gate_enable   <= capture_enable_next;
    relay_gate_enable     <= relay_enable_next;
    table_gate_enable     <= table_enable_next;
    merge_gate_enable     <= merge_enable_next;
  end

  // Gate the partition root clocks
  assign gate_force = test_mode || scan_en || core_reset;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_root_gate
    dm_clock_gate u_root_gate (
      .clk         (clk_core),
      .enable      (partition_gate_enable[partition]),
      .test_enable (gate_force),
      .gated_clk   (partition_clock[partition])
    );
  end

  // Gate the spine stages
  dm_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (capture_gate_enable),
    .test_enable (gate_force),
    .gated_clk   (clk_capture)
  );

  dm_clock_gate u_relay_gate (
    .clk         (clk_core),
    .enable      (relay_gate_enable),
    .test_enable (gate_force),
    .gated_clk   (clk_relay)
  );

  dm_clock_gate u_table_gate (
    .clk         (clk_core),
    .enable      (table_gate_enable),
    .test_enable (gate_force),
    .gated_clk   (clk_table)
  );

  dm_clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (merge_gate_enable),
    .test_enable (gate_force),
    .gated_clk   (clk_merge)
  );

  // Check the registered enables against the enables of the cycle
  always_ff @(posedge clk_core) begin
    if (!core_reset && !test_mode) begin
      assert (partition_gate_enable == partition_enable) else $error("partition gate enable differs from its reference");
      assert (capture_gate_enable == capture_enable) else $error("capture gate enable differs from its reference");
      assert (relay_gate_enable == relay_enable) else $error("relay gate enable differs from its reference");
      assert (table_gate_enable == table_enable) else $error("table gate enable differs from its reference");
      assert (merge_gate_enable == merge_enable) else $error("merge gate enable differs from its reference");
    end
  end

endmodule
