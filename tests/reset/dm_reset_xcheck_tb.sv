// Four-state reset bench
`timescale 1ns/1ps

module dm_reset_probe #(
  parameter string NAME  = "",
  parameter bit    CLOCK = 1'b0
) (
  input logic         armed,
  input logic [255:0] value
);

  string   label;
  realtime armed_time = 0.0;
  int      changes = 0;
  int      unknowns = 0;
  bit      failed;

  // Name the signal by its place in the design
  initial begin
    label = $sformatf("%m");
    while (label.len() > 0 && label[label.len() - 1] != ".") begin
      label = label.substr(0, label.len() - 2);
    end
    label = {label, NAME};
    while (label.len() > 0 && label[0] != ".") begin
      label = label.substr(1, label.len() - 1);
    end
    label = label.substr(1, label.len() - 1);
  end

  // Note an unknown value once armed, at arming and at every change after
  always @(posedge armed) begin
    armed_time = $realtime;
    if ($isunknown(value)) begin
      unknowns++;
      $display("  %s is %0h when its check starts at %0.1f ns", label, value, $realtime);
    end
  end

  always @(value) begin
    if (armed === 1'b1) begin
      changes++;
      if ($isunknown(value)) begin
        unknowns++;
        if (unknowns <= 3) begin
          $display("  %s becomes %0h at %0.1f ns", label, value, $realtime);
        end
      end
    end
  end

  // Report the signal when the bench asks
  always @(dm_reset_xcheck_tb.report_signals) begin
    failed = unknowns != 0 || armed !== 1'b1 || (CLOCK && changes == 0);
    if (armed !== 1'b1) begin
      $display("%s not reached: FAIL", label);
    end else begin
      $display("%s from %0.1f ns: %0d changes, %0d unknown%s: %s", label, armed_time, changes, unknowns,
               CLOCK ? ", must toggle" : "", failed ? "FAIL" : "PASS");
    end
    dm_reset_xcheck_tb.checked++;
    if (failed) begin
      dm_reset_xcheck_tb.failures++;
    end
  end

endmodule


module dm_reset_xcheck_tb;

  logic        clk_ref = 1'b0;
  logic        clk_reg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [63:0] fec_amp = '0;
  logic        fec_valid = 1'b0;
  logic        fec_block_start = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire  [15:0] scan_out;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [63:0] dm_data;
  wire         dm_valid;
  wire  [6:0]  dm_bits;
  wire         clk_fec;
  wire         clk_dm;

  logic        register_armed = 1'b0;
  logic        control_armed = 1'b0;
  logic        core_armed = 1'b0;
  int          failures = 0;

  vitoria_dm dut (
    .clk_ref         (clk_ref),
    .clk_reg         (clk_reg),
    .scan_clk        (scan_clk),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .fec_amp         (fec_amp),
    .fec_valid       (fec_valid),
    .fec_block_start (fec_block_start),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .dm_data         (dm_data),
    .dm_valid        (dm_valid),
    .dm_bits         (dm_bits),
    .clk_fec         (clk_fec),
    .clk_dm          (clk_dm)
  );

  // Run the reference and register clocks
  always #3.2 clk_ref = !clk_ref;
  always #2.5 clk_reg = !clk_reg;

  // Outputs and forwarded clocks
  dm_reset_probe #(.NAME("reg_ack")) probe_reg_ack (register_armed, reg_ack);
  dm_reset_probe #(.NAME("reg_rdata")) probe_reg_rdata (register_armed, reg_rdata);
  dm_reset_probe #(.NAME("dm_valid")) probe_dm_valid (core_armed, dm_valid);
  dm_reset_probe #(.NAME("dm_bits")) probe_dm_bits (core_armed, dm_bits);
  dm_reset_probe #(.NAME("scan_out")) probe_scan_out (core_armed, scan_out);
  dm_reset_probe #(.NAME("clk_fec"), .CLOCK(1'b1)) probe_clk_fec (core_armed, clk_fec);
  dm_reset_probe #(.NAME("clk_dm"), .CLOCK(1'b1)) probe_clk_dm (core_armed, clk_dm);

  // One register transfer: request for a cycle, then wait for the acknowledge
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(negedge clk_reg);
      reg_req = 1'b0;
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        @(negedge clk_reg);
        return;
      end
    end
    $error("no acknowledge for address 0x%04h", address);
    finish_run();
  endtask

  // Poll PLL_STATUS until the PLL is locked, the core is ready and the PLL control is idle
  task automatic wait_core_ready();
    logic [31:0] status;

    for (int poll = 0; poll < 400; poll++) begin
      transfer(1'b0, 16'h0001, '0, status);
      if (status[0] === 1'b1 && status[3] === 1'b1 && status[4] === 1'b0) begin
        $display("PLL_STATUS 0x%08h after %0d polls at %0.1f ns", status, poll + 1, $realtime);
        return;
      end
    end
    $error("PLL_STATUS never showed lock, core ready and an idle PLL control (last 0x%08h)", status);
    finish_run();
  endtask

  // Report every signal and end the run
  event report_signals;
  int   checked = 0;

  task automatic finish_run();
    $display("Signals checked:");
    -> report_signals;
    #1;
    if (checked != 0 && failures == 0) begin
      $display("RESET XCHECK PASS: %0d signals", checked);
    end else begin
      $display("RESET XCHECK FAIL: %0d of %0d signals", failures, checked);
    end
    $finish;
  endtask

  // Read ERROR as the first access after the register reset, while the core is still in reset
  //   Every bit resets with rst_reg_n, and a core register that has not seen its reset must not reach one.
  task automatic check_error_after_reset();
    logic [31:0] error_value;
    logic [31:0] status;

    transfer(1'b0, 16'h0002, '0, error_value);
    transfer(1'b0, 16'h0001, '0, status);
    $display("ERROR 0x%08h with PLL_STATUS 0x%08h after the register reset at %0.1f ns", error_value, status, $realtime);
    if (status[3] !== 1'b0) begin
      $error("PLL_STATUS 0x%08h shows the core ready, so ERROR was not read with the core in reset", status);
      failures++;
    end
    if (error_value !== 32'h0000_0000) begin
      $error("ERROR reads 0x%08h after the register reset with the core in reset, not 0", error_value);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] read_data;
    logic [31:0] expected_id;

    if (!$value$plusargs("expected_id=%h", expected_id)) begin
      expected_id = 32'h444D_0101;
    end

    // Power up from unknown state with both resets low
    $display("Holding both resets low from power-up");
    repeat (32) @(posedge clk_ref);
    register_armed = 1'b1;
    control_armed  = 1'b1;

    // Release both resets, then bring the PLL up as the integration notes describe
    @(negedge clk_reg);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    $display("Released both resets at %0.1f ns", $realtime);
    repeat (3) @(posedge clk_reg);
    check_error_after_reset();
    transfer(1'b0, 16'h0003, '0, read_data);
    $display("ID 0x%08h", read_data);
    if (read_data !== expected_id) begin
      $error("ID reads 0x%08h", read_data);
      finish_run();
    end
    transfer(1'b1, 16'h0000, 32'h0005_2000, read_data);
    $display("Wrote PLL_CTRL 0x00052000 at %0.1f ns", $realtime);
    wait_core_ready();
    core_armed = 1'b1;

    // Idle with the core running
    repeat (200) @(posedge clk_reg);
    transfer(1'b0, 16'h0002, '0, read_data);
    $display("ERROR 0x%08h", read_data);

    // Pulse the core reset alone
    @(negedge clk_reg);
    rst_core_n = 1'b0;
    $display("Core reset at %0.1f ns", $realtime);
    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    wait_core_ready();

    // Pulse the register reset alone, which puts the PLL back into reset, then bring it up again
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    $display("Register reset at %0.1f ns", $realtime);
    repeat (4) @(negedge clk_ref);
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_reg);
    check_error_after_reset();
    transfer(1'b1, 16'h0000, 32'h0005_2000, read_data);
    $display("Wrote PLL_CTRL 0x00052000 at %0.1f ns", $realtime);
    wait_core_ready();
    repeat (200) @(posedge clk_reg);
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $error("watchdog: the run did not end in 200 us");
    finish_run();
  end

endmodule
