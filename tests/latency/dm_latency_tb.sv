// Worst-case latency testbench

`timescale 1ns/1ps

module dm_latency_tb;

  localparam int          LATENCY_LIMIT      = 44;
  localparam logic [15:0] ADDR_PLL_CTRL      = 16'h0000;
  localparam logic [15:0] ADDR_PLL_STATUS    = 16'h0001;
  localparam logic [15:0] ADDR_ERROR         = 16'h0002;
  localparam logic [31:0] PLL_CTRL_RUN       = 32'h0005_2000;
  localparam logic [31:0] STATUS_RUNNING     = 32'h0000_0009;
  localparam int          REG_TIMEOUT_CYCLES = 400;
  localparam int          MAX_LINES          = 1 << 16;
  localparam int          DRAIN_CYCLES       = 200;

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

  // Clocks
  // The reference is scaled so that the reset dividers give clk_core at the asked period.
  real period_ns = 0.8;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 32.0 / 5.0 / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  initial begin
    #1.05;
    forever begin
      #2.5;
      clk_reg = ~clk_reg;
    end
  end

  // Progress and verdict
  function automatic void say(input string message);
    $display("[%9.3f us] latency: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void fail(input string message);
    $display("[%9.3f us] latency: %s", $realtime / 1000.0, message);
    $display("LATENCY FAIL: %s", message);
    $error("latency test failed");
    $finish;
  endfunction

  real time_limit_us = 2000.0;

  initial begin
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    #(time_limit_us * 1000.0);
    fail($sformatf("no verdict after %0.1f us", time_limit_us));
  end

  // Register port
  int          acks_seen = 0;
  logic [31:0] ack_data;

  always @(negedge clk_reg) begin
    if (reg_ack === 1'b1) begin
      acks_seen++;
      ack_data = reg_rdata;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int target;
    int cycles = 0;

    @(negedge clk_reg);
    target = acks_seen + 1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk_reg);
    reg_req = 1'b0;
    reg_write = 1'b0;
    while (acks_seen < target) begin
      cycles++;
      if (cycles > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("no acknowledge for the %s of 0x%04h", write ? "write" : "read", address));
      end
      @(negedge clk_reg);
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

  // Tables from the generated test inputs
  // Count entries above the bank sizes are zero and never read, so they are left out.
  int bank_size [0:3] = '{227, 136, 165, 189};

  task automatic load_file(input string path);
    logic [47:0] writes [0:8191];
    int          written = 0;
    int          entry;
    int          bank;

    for (int line = 0; line < 8192; line++) begin
      writes[line] = 'x;
    end
    $readmemh(path, writes);
    if ($isunknown(writes[0])) begin
      fail($sformatf("no register writes read from %s", path));
    end
    for (int line = 0; line < 8192 && !$isunknown(writes[line]); line++) begin
      if (writes[line][47:44] == 4'h1) begin
        bank = int'(writes[line][43:42]);
        entry = int'(writes[line][41:34]);
        if (entry >= bank_size[bank]) begin
          continue;
        end
      end
      reg_write_word(writes[line][47:32], writes[line][31:0]);
      written++;
    end
    say($sformatf("%0d table words written from %s", written, path));
  endtask

  // Stimulus and expected blocks from the reference model
  logic [67:0]  stimulus [0:MAX_LINES-1];
  logic [111:0] expected [0:MAX_LINES-1];
  int           stimulus_lines = 0;
  int           expected_blocks = 0;
  longint       line_cycle [0:MAX_LINES-1];

  task automatic read_inputs(input string directory);
    for (int line = 0; line < MAX_LINES; line++) begin
      stimulus[line] = 'x;
      expected[line] = 'x;
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
    while (stimulus_lines < MAX_LINES && !$isunknown(stimulus[stimulus_lines])) begin
      stimulus_lines++;
    end
    while (expected_blocks < MAX_LINES && !$isunknown(expected[expected_blocks])) begin
      expected_blocks++;
    end
    if (stimulus_lines == MAX_LINES || expected_blocks == MAX_LINES) begin
      fail($sformatf("more than %0d lines in %s", MAX_LINES - 1, directory));
    end
    if (stimulus_lines == 0 || expected_blocks == 0) begin
      fail($sformatf("no stimulus or expected blocks in %s", directory));
    end
    say($sformatf("%0d input cycles and %0d blocks from %s", stimulus_lines, expected_blocks, directory));
  endtask

  // Core cycle count, read half a cycle after each edge
  longint core_cycle = 0;
  bit     playing = 1'b0;
  int     next_line = 0;

  always @(posedge clk_fec) begin
    core_cycle <= core_cycle + 1;
  end

  // Drive one input line per core cycle
  // A line driven in cycle n is sampled by the input register at the edge that ends cycle n, so n is its input cycle.
  always @(negedge clk_fec) begin
    if (playing && next_line < stimulus_lines) begin
      fec_block_start = stimulus[next_line][65];
      fec_valid = stimulus[next_line][64];
      fec_amp = stimulus[next_line][63:0];
      line_cycle[next_line] = core_cycle;
      next_line++;
    end else begin
      fec_block_start = 1'b0;
      fec_valid = 1'b0;
      fec_amp = '0;
    end
  end

  // Output check
  bit     outputs_judged = 1'b0;
  bit     received [$];
  int     block = 0;
  int     words = 0;
  int     partial_words = 0;
  int     worst = -1;
  int     worst_block = -1;
  int     case_worst = -1;
  int     case_worst_block = -1;
  int     case_blocks = 0;
  int     case_count = 0;
  int     sweep_worst [0:2] = '{-1, -1, -1};
  int     histogram [0:127];

  function automatic string case_name(input logic [111:0] entry);
    if (entry[111:108] == 4'd2) begin
      return $sformatf("case %0d (two gaps, %0d after frame 1 and %0d after phase %0d of frame 6)",
                       int'(entry[95:80]), int'(entry[107:104]), int'(entry[99:96]), int'(entry[103:100]));
    end
    return $sformatf("case %0d (%s, gap %0d after phase %0d, %0d frames before)", int'(entry[95:80]),
                     entry[111:108] == 4'd0 ? "short" : "mixed", int'(entry[107:104]), int'(entry[103:100]),
                     int'(entry[99:96]));
  endfunction

  function automatic void close_case(input logic [111:0] entry);
    say($sformatf("%s: %0d blocks exact, worst %0d cycles (block %0d)", case_name(entry), case_blocks, case_worst,
                  case_worst_block));
    case_count++;
    case_blocks = 0;
    case_worst = -1;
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
          received.push_back(dm_data[i]);
        end
        words++;
        if (dm_bits < 7'd64) begin
          partial_words++;
        end

        // Take every block whose last bit has arrived
        while (block < expected_blocks && received.size() >= int'(expected[block][47:40])) begin
          logic [111:0] entry;
          int           length;
          logic [39:0]  index;
          int           first_line;
          int           latency;

          entry = expected[block];
          length = int'(entry[47:40]);
          first_line = int'(entry[79:56]);
          index = '0;
          for (int i = 0; i < length; i++) begin
            index[i] = received.pop_front();
          end
          if (index !== entry[39:0]) begin
            fail($sformatf("block %0d of %s: index %h of %0d bits expected, %h received", block, case_name(entry),
                           entry[39:0], length, index));
          end

          // Measure blocks with output bits only, since a block of no bits has no word
          if (length > 0) begin
            latency = int'(core_cycle - line_cycle[first_line]) - int'(entry[55:48]);
            histogram[latency < 0 ? 0 : latency > 127 ? 127 : latency]++;
            if (latency > case_worst) begin
              case_worst = latency;
              case_worst_block = block;
            end
            if (latency > sweep_worst[entry[109:108]]) begin
              sweep_worst[entry[109:108]] = latency;
            end
            if (latency > worst) begin
              worst = latency;
              worst_block = block;
            end
          end
          case_blocks++;
          block++;
          if (block == expected_blocks || expected[block][95:80] != entry[95:80]) begin
            close_case(entry);
          end
        end
        if (dm_bits < 7'd64 && received.size() != 0) begin
          fail($sformatf("partial word %0d of %0d bits ends inside an index", words, dm_bits));
        end
        if (block == expected_blocks && received.size() != 0) begin
          fail($sformatf("%0d output bits after the last block", received.size()));
        end
      end else if (dm_bits !== 7'd0) begin
        fail($sformatf("dm_bits %0d while dm_valid is low", dm_bits));
      end
    end
  end

  // Run
  initial begin
    string cases_dir;
    static string tables_dir = "tests/cases";
    logic [31:0] data;
    longint last_block_cycle;

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      fail("no +cases=DIR given");
    end
    void'($value$plusargs("tables=%s", tables_dir));
    for (int k = 0; k < 128; k++) begin
      histogram[k] = 0;
    end
    say($sformatf("clk_core at %0.3f ns, limit %0d cycles", period_ns, LATENCY_LIMIT));
    read_inputs(cases_dir);

    // Bring up the register port, the PLL and the core
    repeat (20) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (4) @(negedge clk_reg);
    rst_core_n = 1'b1;
    reg_write_word(ADDR_PLL_CTRL, PLL_CTRL_RUN);
    for (int k = 0; k <= 400; k++) begin
      reg_read(ADDR_PLL_STATUS, data);
      if ((data & 32'h1F) == STATUS_RUNNING) begin
        break;
      end
      if (k == 400) begin
        fail($sformatf("PLL_STATUS %h, the core never ran", data));
      end
    end
    repeat (8) @(negedge clk_fec);
    outputs_judged = 1'b1;
    say("PLL locked, core running");

    // Load the count banks and the short classes
    load_file({tables_dir, "/count_banks.hex"});
    load_file({cases_dir, "/classes.hex"});
    reg_read(ADDR_ERROR, data);
    if (data[2:0] != 3'd0) begin
      fail($sformatf("ERROR reads %h after the table load", data));
    end
    repeat (20) @(negedge clk_fec);

    // Play the sweep and wait for every block
    say("playing the sweep");
    @(posedge clk_fec);
    playing = 1'b1;
    wait (next_line == stimulus_lines);
    last_block_cycle = core_cycle;
    while (block < expected_blocks) begin
      @(negedge clk_fec);
      if (core_cycle - last_block_cycle > DRAIN_CYCLES) begin
        fail($sformatf("%0d blocks not out %0d cycles after the input ended", expected_blocks - block, DRAIN_CYCLES));
      end
    end
    repeat (DRAIN_CYCLES) @(negedge clk_fec);

    // Verdict
    say($sformatf("%0d cases, %0d blocks exact in %0d words (%0d partial)", case_count, block, words, partial_words));
    for (int k = 0; k < 128; k++) begin
      if (histogram[k] != 0) begin
        say($sformatf("  %3d cycles: %0d blocks", k, histogram[k]));
      end
    end
    say($sformatf("worst block of the short sweep %0d cycles, of the mixed sweep %0d, of the two-gap sweep %0d",
                  sweep_worst[0], sweep_worst[1], sweep_worst[2]));
    say($sformatf("worst block %0d of %s", worst_block, case_name(expected[worst_block])));
    $display("FIGURE latency_worst_cycles %0d", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("worst block %0d takes %0d cycles, over the limit of %0d", worst_block, worst, LATENCY_LIMIT));
    end
    $display("LATENCY PASS: worst block %0d cycles of at most %0d", worst, LATENCY_LIMIT);
    $finish;
  end

endmodule
