// PLL grade testbench

`timescale 1ns/1ps

module dm_grade_tb;

  // Register map and PLL settings
  localparam logic [15:0] ADDR_PLL_CTRL      = 16'h0000;
  localparam logic [15:0] ADDR_PLL_STATUS    = 16'h0001;
  localparam logic [15:0] ADDR_ERROR         = 16'h0002;
  localparam logic [15:0] ADDR_ID            = 16'h0003;
  localparam logic [15:0] ADDR_COUNT_BANKS   = 16'h1000;
  localparam logic [15:0] ADDR_CLASS_MAP     = 16'h2000;
  localparam logic [15:0] ADDR_CLASS_TABLE   = 16'h2400;
  localparam logic [31:0] ID_VALUE           = 32'h444D_0101;
  localparam logic [31:0] PLL_CTRL_RESET     = 32'h0005_2001;
  localparam logic [31:0] PLL_CTRL_GRADE     = 32'h0005_2801;
  localparam logic [31:0] PLL_CTRL_RESET_BIT = 32'h0000_0001;
  localparam logic [31:0] STATUS_MASK        = 32'h0000_001F;
  localparam logic [31:0] STATUS_RUNNING     = 32'h0000_0009;
  localparam logic [31:0] STATUS_IN_RESET    = 32'h0000_0002;
  localparam logic [31:0] STATUS_TEST        = 32'h0000_0006;

  // The real reference, not a period scaled for the bench
  localparam real         REF_PERIOD_NS      = 6.4;
  localparam real         REG_PERIOD_NS      = 5.0;
  localparam real         SCAN_PERIOD_NS     = 10.0;
  localparam real         GRADE_PERIOD_NS    = 0.8;
  localparam real         RESET_PERIOD_NS    = 1.0;
  localparam real         PERIOD_TOLERANCE   = 0.001;
  localparam int          REG_TIMEOUT_CYCLES = 400;
  localparam int          DRAIN_CYCLES       = 400;

  // Ports
  logic        clk_ref = 1'b0;
  logic        clk_reg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [63:0] fec_amp = '0;
  logic        fec_valid = 1'b0;
  logic        fec_block_start = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [63:0] dm_data;
  wire         dm_valid;
  wire  [6:0]  dm_bits;
  wire         clk_fec;
  wire         clk_dm;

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

  // Clocks, offset so that no edge meets another domain's
  bit  scan_clock_on = 1'b0;
  wire reg_clock = test_mode ? scan_clk : clk_reg;

  initial begin
    forever begin
      #(REF_PERIOD_NS / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  initial begin
    #1.05;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  initial begin
    #0.07;
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = scan_clock_on ? ~scan_clk : 1'b0;
    end
  end

  // Progress and verdict
  string step = "power-up";
  bit    outputs_judged = 1'b0;

  function automatic void say(input string message);
    $display("[%9.3f us] grade: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void fail(input string message);
    $display("[%9.3f us] grade: %s", $realtime / 1000.0, message);
    $display("GRADE FAIL: %s: %s", step, message);
    $finish;
  endfunction

  // End a run that hangs, such as one whose core clock never starts
  real time_limit_us = 200.0;

  initial begin
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    fail($sformatf("no verdict after %0.1f us", time_limit_us));
  end

  // Register port

  int          acks_seen = 0;
  logic [31:0] ack_data;

  always @(negedge reg_clock) begin
    if (reg_ack === 1'b1) begin
      acks_seen++;
      ack_data = reg_rdata;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int target;
    int cycles = 0;

    @(negedge reg_clock);
    target = acks_seen + 1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clock);
    reg_req = 1'b0;
    reg_write = 1'b0;
    while (acks_seen < target) begin
      cycles++;
      if (cycles > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("no acknowledge for the %s of 0x%04h", write ? "write" : "read", address));
      end
      @(negedge reg_clock);
    end
    read_data = ack_data;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%04h returns unknown bits %h", address, data));
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%04h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    end
  endtask

  // Poll PLL_STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int limit_reads,
                             input string what);
    logic [31:0] status;
    for (int k = 0; k < limit_reads; k++) begin
      reg_read(ADDR_PLL_STATUS, status);
      if ((status & mask) == (expected & mask)) begin
        say($sformatf("%s: PLL_STATUS %h after %0d reads", what, status, k + 1));
        return;
      end
    end
    fail($sformatf("%s: PLL_STATUS is %h, waiting for %h under mask %h", what, status, expected, mask));
  endtask

  // Write PLL_CTRL and wait for the sequence to end
  task automatic pll_write(input logic [31:0] value, input logic [31:0] expected_status, input string what);
    say($sformatf("PLL_CTRL written with %h (%s)", value, what));
    reg_write_word(ADDR_PLL_CTRL, value);
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, value, $sformatf("PLL_CTRL after writing %h", value));
    wait_status(STATUS_MASK, expected_status, 400, what);
  endtask

  // Release the PLL reset as software does that only clears the reset bit
  task automatic pll_release(input logic [31:0] expected_ctrl, input string what);
    logic [31:0] ctrl;
    reg_read(ADDR_PLL_CTRL, ctrl);
    if (ctrl !== expected_ctrl) begin
      fail($sformatf("%s: PLL_CTRL reads %h before the release, expected %h", what, ctrl, expected_ctrl));
    end
    pll_write(ctrl & ~PLL_CTRL_RESET_BIT, STATUS_RUNNING, what);
    repeat (8) @(negedge clk_fec);
    outputs_judged = 1'b1;
  endtask

  // Forwarded clocks

  // Period and high time of clk_fec and clk_dm over a number of cycles
  task automatic check_clock_period(input real expected_ns, input int cycles, input string what);
    realtime rise;
    realtime fall;
    realtime next_rise;
    real     shortest = 1.0e9;
    real     longest = 0.0;

    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_fec);
      rise = $realtime;
      @(negedge clk_fec);
      fall = $realtime;
      @(posedge clk_fec);
      next_rise = $realtime;
      if (next_rise - rise < shortest) begin
        shortest = next_rise - rise;
      end
      if (next_rise - rise > longest) begin
        longest = next_rise - rise;
      end
      if (fall - rise > expected_ns / 2.0 + PERIOD_TOLERANCE || fall - rise < expected_ns / 2.0 - PERIOD_TOLERANCE) begin
        fail($sformatf("%s: clk_fec high for %0.4f ns of a %0.4f ns period", what, fall - rise, expected_ns));
      end
    end
    if (longest > expected_ns + PERIOD_TOLERANCE || shortest < expected_ns - PERIOD_TOLERANCE) begin
      fail($sformatf("%s: clk_fec period %0.4f to %0.4f ns, expected %0.4f ns", what, shortest, longest, expected_ns));
    end
    for (int k = 0; k < cycles; k++) begin
      @(posedge clk_dm);
      rise = $realtime;
      @(posedge clk_dm);
      next_rise = $realtime;
      if (next_rise - rise > expected_ns + PERIOD_TOLERANCE || next_rise - rise < expected_ns - PERIOD_TOLERANCE) begin
        fail($sformatf("%s: clk_dm period %0.4f ns, expected %0.4f ns", what, next_rise - rise, expected_ns));
      end
    end
    say($sformatf("%s: clk_fec and clk_dm at %0.4f ns over %0d cycles", what, (shortest + longest) / 2.0, cycles));
  endtask

  // Tables

  // Uniform blocks rank 0, so each block's index is the low bits of its class offset. Only the
  // count words of the single-part multisets (m, 0, 0, 0) are read for them.
  int          block_class [0:3] = '{200, 13, 77, 141};
  int          class_length [0:3] = '{40, 31, 17, 6};
  logic [39:0] class_offset [0:3] = '{40'hA5_C3F0_1E96, 40'h3B_7D21_C4E8, 40'h5E_0F9A_B713, 40'hD2_6B48_05CF};

  function automatic int type_index(input int n0, input int n1, input int n2);
    int value = 0;
    for (int k = 0; k < n0; k++) begin
      value += (22 - k) * (21 - k) / 2;
    end
    for (int l = 0; l < n1; l++) begin
      value += 21 - n0 - l;
    end
    return value + n2;
  endfunction

  function automatic int uniform_type(input int amplitude);
    return type_index(amplitude == 0 ? 20 : 0, amplitude == 1 ? 20 : 0, amplitude == 2 ? 20 : 0);
  endfunction

  // First bank entry of each remaining length m, which is the entry of (m, 0, 0, 0)
  int bank_base [0:20] = '{0, 0, 0, 0, 1, 1, 2, 3, 6, 7, 11, 14, 21, 25, 34, 41, 55, 64, 81, 95, 119};

  task automatic load_tables(input string what);
    logic [255:0] row;
    logic [31:0]  error;
    bit           used;
    int           written = 0;

    // Count words: M(s - e_0) = 1 and the other parts 0
    for (int m = 1; m <= 20; m++) begin
      for (int j = 0; j < 4; j++) begin
        reg_write_word(ADDR_COUNT_BANKS + 16'((m % 4) * 1024 + bank_base[m] * 4 + j), j == 0 ? 32'd1 : 32'd0);
        written++;
      end
    end

    // Class map rows of the four uniform types, lowest part first
    for (int r = 0; r < 64; r++) begin
      used = 1'b0;
      row = '0;
      for (int a = 0; a < 4; a++) begin
        if (uniform_type(a) / 32 == r) begin
          row[8 * (uniform_type(a) % 32) +: 8] = 8'(block_class[a]);
          used = 1'b1;
        end
      end
      if (used) begin
        for (int p = 0; p < 8; p++) begin
          reg_write_word(ADDR_CLASS_MAP + 16'(8 * r + p), row[32 * p +: 32]);
          written++;
        end
      end
    end

    // Class table words: offset, then length and the offset's top byte
    for (int a = 0; a < 4; a++) begin
      reg_write_word(ADDR_CLASS_TABLE + 16'(2 * block_class[a]), class_offset[a][31:0]);
      reg_write_word(ADDR_CLASS_TABLE + 16'(2 * block_class[a] + 1),
                     {18'd0, 6'(class_length[a]), class_offset[a][39:32]});
      written += 2;
    end
    reg_read(ADDR_ERROR, error);
    if (error[2:0] != 3'd0) begin
      fail($sformatf("%s: ERROR reads %h after the table load", what, error));
    end
    say($sformatf("%s: %0d table words written", what, written));
  endtask

  // FEC input

  logic [63:0] beat_amp [$];
  bit          beat_start [$];
  bit          beat_valid [$];

  always @(negedge clk_fec) begin
    if (beat_valid.size() > 0) begin
      fec_valid = beat_valid.pop_front();
      fec_block_start = beat_start.pop_front();
      fec_amp = beat_amp.pop_front();
    end else begin
      fec_valid = 1'b0;
      fec_block_start = 1'b0;
      fec_amp = '0;
    end
  end

  // Output stream: the bits of the expected indices, least significant first

  bit          expected_bits [$];
  int          index_ends [$];
  int          bits_taken = 0;
  int          last_index_end = 0;
  int          blocks_sent = 0;
  int          blocks_out = 0;
  int          words_out = 0;
  int          partial_words = 0;
  int unsigned random_state = 32'h1357_9BDF;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // One frame of 8 uniform blocks, each of a random amplitude
  function automatic void queue_frame();
    int          amplitude [0:7];
    logic [63:0] beat;

    for (int b = 0; b < 8; b++) begin
      amplitude[b] = int'(next_random() % 4);
      for (int i = 0; i < class_length[amplitude[b]]; i++) begin
        expected_bits.push_back(class_offset[amplitude[b]][i]);
      end
      index_ends.push_back(bits_taken + expected_bits.size());
      blocks_sent++;
    end
    for (int p = 0; p < 5; p++) begin
      for (int lane = 0; lane < 32; lane++) begin
        beat[2 * lane +: 2] = 2'(amplitude[(32 * p + lane) / 20]);
      end
      beat_valid.push_back(1'b1);
      beat_start.push_back(p == 0);
      beat_amp.push_back(beat);
    end
  endfunction

  always @(negedge clk_fec) begin
    if (outputs_judged) begin
      if ($isunknown(dm_valid) || $isunknown(dm_bits)) begin
        fail($sformatf("dm_valid %b or dm_bits %b unknown", dm_valid, dm_bits));
      end
      if (dm_valid === 1'b1) begin
        if ($isunknown(dm_data)) begin
          fail($sformatf("dm_data %h unknown in a valid word", dm_data));
        end
        if (dm_bits == 7'd0 || dm_bits > 7'd64) begin
          fail($sformatf("dm_bits %0d in a valid word", dm_bits));
        end
        if (dm_bits < 7'd64 && (dm_data >> dm_bits) != 64'd0) begin
          fail($sformatf("dm_data %h has bits set at and above dm_bits %0d", dm_data, dm_bits));
        end
        for (int i = 0; i < int'(dm_bits); i++) begin
          if (expected_bits.size() == 0) begin
            fail($sformatf("word %0d carries more bits than the blocks sent", words_out));
          end
          if (dm_data[i] !== expected_bits.pop_front()) begin
            fail($sformatf("word %0d bit %0d differs from block %0d's index (dm_data %h, dm_bits %0d)",
                           words_out, i, blocks_out, dm_data, dm_bits));
          end
          bits_taken++;
          while (index_ends.size() > 0 && index_ends[0] == bits_taken) begin
            last_index_end = index_ends.pop_front();
            blocks_out++;
          end
        end
        if (dm_bits < 7'd64 && bits_taken != last_index_end) begin
          fail($sformatf("partial word %0d of %0d bits ends inside an index", words_out, dm_bits));
        end
        words_out++;
        if (dm_bits < 7'd64) begin
          partial_words++;
        end
      end else if (dm_bits !== 7'd0 || dm_data !== 64'd0) begin
        fail($sformatf("dm_bits %0d and dm_data %h while dm_valid is low", dm_bits, dm_data));
      end
    end
  end

  // Send frames back to back and wait until every block has come out
  task automatic run_traffic(input int frames, input string what);
    int start_blocks = blocks_out;
    int start_words = words_out;
    int cycles = 0;

    for (int f = 0; f < frames; f++) begin
      queue_frame();
    end
    while (beat_valid.size() > 0 || index_ends.size() > 0) begin
      @(negedge clk_fec);
      cycles++;
      if (cycles > 5 * frames + DRAIN_CYCLES) begin
        fail($sformatf("%s: %0d blocks not out after %0d cycles", what, index_ends.size(), cycles));
      end
    end
    say($sformatf("%s: %0d blocks in %0d frames out exact in %0d words, %0d cycles", what,
                  blocks_out - start_blocks, frames, words_out - start_words, cycles));
  endtask

  // Drop what was sent before a reset; what came out so far matched the stream
  task automatic flush_stream(input string what);
    say($sformatf("%s: %0d blocks out exact so far, %0d in flight dropped, dm_valid %b", what, blocks_out,
                  index_ends.size(), dm_valid));
    beat_valid.delete();
    beat_start.delete();
    beat_amp.delete();
    expected_bits.delete();
    index_ends.delete();
    bits_taken = 0;
    last_index_end = 0;
  endtask

  // Runs

  initial begin
    say($sformatf("reference %0.2f ns, register clock %0.2f ns", REF_PERIOD_NS, REG_PERIOD_NS));

    // Power up with both resets, the register port first
    step = "power-up";
    repeat (40) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    say("rst_reg_n released");
    @(negedge clk_reg);
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL in the first access after rst_reg_n");
    expect_register(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(ADDR_PLL_STATUS, 32'h0000_000F, STATUS_IN_RESET, "PLL_STATUS at power-up");
    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;

    // fb_div 40 written while the PLL is in reset, then the reset released
    step = "grade bring-up";
    pll_write(PLL_CTRL_GRADE, STATUS_IN_RESET, "fb_div 40 in reset");
    pll_release(PLL_CTRL_GRADE, "PLL lock at fb_div 40");
    check_clock_period(GRADE_PERIOD_NS, 20, "fb_div 40");
    load_tables("first load at fb_div 40");
    run_traffic(40, "traffic at fb_div 40");

    // rst_reg_n alone in mid-traffic
    step = "rst_reg_n in mid-traffic";
    for (int f = 0; f < 40; f++) begin
      queue_frame();
    end
    while (blocks_out < blocks_sent - 200) begin
      @(negedge clk_fec);
    end
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    say($sformatf("rst_reg_n low after %0d of %0d blocks", blocks_out, blocks_sent));
    repeat (10) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    say("rst_reg_n released");
    @(negedge clk_reg);
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL in the first access after rst_reg_n");
    wait_status(32'h0000_001F, STATUS_IN_RESET, 50, "PLL in reset after rst_reg_n");
    if (dm_valid !== 1'b0 || dm_bits !== 7'd0) begin
      fail($sformatf("dm_valid %b and dm_bits %0d while the core is in reset", dm_valid, dm_bits));
    end
    outputs_judged = 1'b0;
    flush_stream("rst_reg_n");
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR after rst_reg_n");
    pll_release(PLL_CTRL_RESET, "PLL lock after rst_reg_n without a divider write");
    check_clock_period(RESET_PERIOD_NS, 20, "fb_div 32 after rst_reg_n");
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET & ~PLL_CTRL_RESET_BIT, "PLL_CTRL running after rst_reg_n");
    run_traffic(10, "traffic at fb_div 32 after rst_reg_n");
    pll_write(PLL_CTRL_GRADE, STATUS_IN_RESET, "fb_div 40 in reset after rst_reg_n");
    outputs_judged = 1'b0;
    pll_release(PLL_CTRL_GRADE, "PLL lock at fb_div 40 after rst_reg_n");
    check_clock_period(GRADE_PERIOD_NS, 20, "fb_div 40 after rst_reg_n");
    run_traffic(20, "traffic at fb_div 40 after rst_reg_n");

    // Test mode entry in the order of the specification
    step = "test mode entry";
    outputs_judged = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    say("rst_core_n and rst_reg_n low");
    #20.0;
    test_mode = 1'b1;
    say("test_mode high");
    #1.0;
    rst_reg_n = 1'b1;
    repeat (16) @(posedge clk_ref);
    scan_clock_on = 1'b1;
    repeat (4) @(negedge scan_clk);
    check_clock_period(SCAN_PERIOD_NS, 4, "test mode");
    expect_register(ADDR_PLL_STATUS, 32'h0000_0007, STATUS_TEST, "PLL_STATUS in test mode");
    say("PLL in reset and bypassed in test mode");
    @(negedge scan_clk);
    scan_in = '1;
    scan_en = 1'b1;
    repeat (64) @(negedge scan_clk);
    say("64 shift cycles of ones");

    // Exit, ending with the PLL in reset with bypass off
    step = "test mode exit";
    scan_clock_on = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #1.0;
    test_mode = 1'b0;
    say("test_mode low");
    repeat (16) @(posedge clk_ref);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    say("rst_reg_n and rst_core_n released");
    @(negedge clk_reg);
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET, "PLL_CTRL in the first access after test mode");
    wait_status(32'h0000_001F, STATUS_IN_RESET, 50, "PLL in reset after test mode");
    flush_stream("test mode");
    pll_release(PLL_CTRL_RESET, "PLL lock after test mode without a divider write");
    check_clock_period(RESET_PERIOD_NS, 20, "fb_div 32 after test mode");
    expect_register(ADDR_PLL_CTRL, 32'hFFFF_FFFF, PLL_CTRL_RESET & ~PLL_CTRL_RESET_BIT, "PLL_CTRL running after test mode");

    // The shift may have written the SRAMs, so load the tables again
    load_tables("load after test mode");
    run_traffic(10, "traffic at fb_div 32 after test mode");
    pll_write(PLL_CTRL_GRADE, STATUS_IN_RESET, "fb_div 40 in reset after test mode");
    outputs_judged = 1'b0;
    pll_release(PLL_CTRL_GRADE, "PLL lock at fb_div 40 after test mode");
    check_clock_period(GRADE_PERIOD_NS, 20, "fb_div 40 after test mode");
    run_traffic(20, "traffic at fb_div 40 after test mode");

    step = "end";
    expect_register(ADDR_ERROR, 32'hFFFF_FFFF, 32'h0, "ERROR at the end");
    say($sformatf("%0d blocks out exact in %0d words, %0d partial", blocks_out, words_out, partial_words));
    $display("GRADE PASS");
    $finish;
  end

endmodule
