// Table loads in bypass, core reset of the table FIFO, and a count word committed after another region's write

`timescale 1ns/1ps

module dm_table_load_tb;

  localparam real         REF_PERIOD_NS      = 6.4;
  localparam real         REG_PERIOD_NS      = 5.0;
  localparam logic [15:0] ADDR_PLL_CTRL      = 16'h0000;
  localparam logic [15:0] ADDR_PLL_STATUS    = 16'h0001;
  localparam logic [31:0] PLL_CTRL_BYPASS    = 32'h0005_2003;
  localparam int          REG_TIMEOUT_CYCLES = 400;
  localparam int          LOAD_WRITES        = 5120;
  localparam int          STIMULUS_CYCLES    = 41;
  localparam int          EXPECTED_BLOCKS    = 43;
  localparam int          DRAIN_CYCLES       = 200;
  localparam logic [15:0] ADDR_PAIR_ENTRY    = 16'h1804;
  localparam logic [15:0] ADDR_CLASS_MAP     = 16'h2000;
  localparam logic [15:0] ADDR_CLASS_TABLE   = 16'h2400;
  localparam logic [15:0] ADDR_BANK_2        = 16'h1800;

  logic        clk_ref = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n = 1'b0;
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

  logic [47:0] load_lines [LOAD_WRITES];
  logic [67:0] stimulus [STIMULUS_CYCLES];
  logic [55:0] expected [EXPECTED_BLOCKS];

  bit          expected_bits [$];
  bit          received_bits [$];
  bit          collecting = 1'b0;
  int          earliest_acks = 0;
  int          words = 0;

  vitoria_dm dut (
    .clk_ref         (clk_ref),
    .clk_reg         (clk_reg),
    .scan_clk        (1'b0),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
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

  function automatic void say(input string message);
    $display("[%9.3f us] table load: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void fail(input string message);
    $display("[%9.3f us] table load: %s", $realtime / 1000.0, message);
    $fatal(1, "TABLE LOAD FAIL: %s", message);
  endfunction

  // Stop a run that hangs
  initial begin
    #400us;
    fail("watchdog");
  end

  // Issue one transfer and return in the cycle after its acknowledge, so that the next request
  // comes at the earliest cycle that the register port allows
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge clk_reg);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(negedge clk_reg);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    cycles    = 0;
    while (reg_ack !== 1'b1) begin
      cycles++;
      if (cycles > REG_TIMEOUT_CYCLES) begin
        fail($sformatf("no acknowledge for 0x%04h", address));
      end
      @(negedge clk_reg);
    end
    read_data = reg_rdata;
    if (cycles == 0) begin
      earliest_acks++;
    end
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // Poll PLL_STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int k = 0; k < 200; k++) begin
      reg_access(1'b0, ADDR_PLL_STATUS, 32'd0, status);
      if ((status & mask) === value) begin
        say($sformatf("%s: PLL_STATUS %h after %0d reads", what, status, k + 1));
        return;
      end
    end
    fail($sformatf("%s: PLL_STATUS %h", what, status));
  endtask

  // Collect the output bit stream
  always @(negedge clk_dm) begin
    if (collecting && dm_valid === 1'b1) begin
      if ($isunknown(dm_bits) || dm_bits == 7'd0 || dm_bits > 7'd64) begin
        fail($sformatf("dm_bits %0d in a valid word", dm_bits));
      end
      for (int b = 0; b < dm_bits; b++) begin
        received_bits.push_back(dm_data[b]);
      end
      words++;
    end
  end

  initial begin
    logic [31:0] class_map_part0;
    logic [31:0] pair_entry [4];
    logic [31:0] bank_2_word [256][4];
    int          bank_2_parts [256];
    logic [15:0] between_address;
    logic [31:0] between_word [2];
    int          between_found;
    int          other_entry;
    int          found;

    $readmemh("tests/cases/load_realistic.hex", load_lines);
    $readmemh("tests/cases/vectors_stimulus.hex", stimulus);
    $readmemh("tests/cases/vectors_expected.hex", expected);

    // Take the loaded values of the words that the core reset step rewrites
    found = 0;
    for (int n = 0; n < LOAD_WRITES; n++) begin
      if (load_lines[n][47:32] == ADDR_CLASS_MAP) begin
        class_map_part0 = load_lines[n][31:0];
        found++;
      end
      for (int part = 0; part < 4; part++) begin
        if (load_lines[n][47:32] == ADDR_PAIR_ENTRY + 16'(part)) begin
          pair_entry[part] = load_lines[n][31:0];
          found++;
        end
      end
    end
    if (found != 5) begin
      fail($sformatf("%0d of the 5 rewritten words found in the load", found));
    end

    // Take bank 2's count words, and the class table word whose address bits 9:2 are those of the pair
    // entry, for the last step
    between_address = ADDR_CLASS_TABLE + {6'd0, ADDR_PAIR_ENTRY[9:2], 2'b00};
    between_found   = 0;
    for (int e = 0; e < 256; e++) begin
      bank_2_parts[e] = 0;
    end
    for (int n = 0; n < LOAD_WRITES; n++) begin
      if (load_lines[n][47:42] == ADDR_BANK_2[15:10]) begin
        bank_2_word[load_lines[n][41:34]][load_lines[n][33:32]] = load_lines[n][31:0];
        bank_2_parts[load_lines[n][41:34]]++;
      end
      for (int part = 0; part < 2; part++) begin
        if (load_lines[n][47:32] == between_address + 16'(part)) begin
          between_word[part] = load_lines[n][31:0];
          between_found++;
        end
      end
    end
    if (between_address[9:2] != ADDR_PAIR_ENTRY[9:2] || between_found != 2) begin
      fail($sformatf("%0d of the 2 parts of the class table word at 0x%04h found in the load", between_found,
                     between_address));
    end
    // The other word differs from the pair entry's in each count that the pair entry holds, since a block
    // adds only some of those counts
    other_entry = -1;
    for (int e = 0; e < 256 && other_entry < 0; e++) begin
      bit differs = e != int'(ADDR_PAIR_ENTRY[9:2]) && bank_2_parts[e] == 4;
      for (int part = 0; part < 4; part++) begin
        if (pair_entry[part] != 32'd0 && bank_2_word[e][part] == pair_entry[part]) begin
          differs = 1'b0;
        end
      end
      if (differs) begin
        other_entry = e;
      end
    end
    if (other_entry < 0) begin
      fail("no other count word of bank 2 in the load");
    end
    for (int n = 0; n < EXPECTED_BLOCKS; n++) begin
      for (int b = 0; b < int'(expected[n][47:40]); b++) begin
        expected_bits.push_back(expected[n][b]);
      end
    end

    // Release the register reset, then hold the PLL in reset with bypass on and release the core
    repeat (8) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (8) @(negedge clk_reg);
    reg_write_word(ADDR_PLL_CTRL, PLL_CTRL_BYPASS);
    rst_core_n = 1'b1;
    wait_status(32'h0000_001E, 32'h0000_000E, "core ready in bypass, PLL in reset");

    // Load every table with each request in the cycle after the last acknowledge
    earliest_acks = 0;
    for (int n = 0; n < LOAD_WRITES; n++) begin
      reg_write_word(load_lines[n][47:32], load_lines[n][31:0]);
    end
    say($sformatf("%0d writes loaded, %0d acknowledged in the cycle after their request", LOAD_WRITES,
                  earliest_acks));
    repeat (20) @(negedge clk_reg);

    play_vectors("after the load in bypass");

    // Leave the table FIFO's write pointer at 2 modulo 8, with the last write committing the count word of
    // the sorted multiset 1,1,0,0 that most blocks read, and apply a core reset alone. The flush must
    // skip the old entries, so that the one write after the reset is the only one the partitions see. A
    // replay of the committing part alone would write that word with its other parts cleared.
    for (int n = 0; n < 6; n++) begin
      reg_write_word(ADDR_CLASS_MAP, class_map_part0);
    end
    for (int part = 0; part < 4; part++) begin
      reg_write_word(ADDR_PAIR_ENTRY + 16'(part), pair_entry[part]);
    end
    @(negedge clk_reg);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_reg);
    rst_core_n = 1'b1;
    wait_status(32'h0000_001E, 32'h0000_000E, "core ready after a core reset");
    reg_write_word(ADDR_CLASS_MAP, class_map_part0);
    say($sformatf("%0d table writes before the core reset, 1 after it", LOAD_WRITES + 10));
    repeat (20) @(negedge clk_reg);
    play_vectors("after the core reset");

    // Rewrite another count word of bank 2 with its own value, with the class table word whose address bits
    // 9:2 are the pair entry's between its lower parts and its committing part. The interface allows writes
    // to other regions there, and the commit goes to the address of the highest part, so the stream stays
    // as expected. A commit that took its entry from an earlier write would put this word at the pair
    // entry, which most blocks read. The vectors start from a core reset, which keeps the tables.
    @(negedge clk_reg);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_reg);
    rst_core_n = 1'b1;
    wait_status(32'h0000_001E, 32'h0000_000E, "core ready after a second core reset");
    for (int part = 0; part < 3; part++) begin
      reg_write_word(ADDR_BANK_2 + 16'(4 * other_entry + part), bank_2_word[other_entry][part]);
    end
    reg_write_word(between_address, between_word[0]);
    reg_write_word(between_address + 16'd1, between_word[1]);
    reg_write_word(ADDR_BANK_2 + 16'(4 * other_entry + 3), bank_2_word[other_entry][3]);
    say($sformatf("entry %0d of bank 2 committed after the class table word at 0x%04h", other_entry,
                  between_address));
    repeat (20) @(negedge clk_reg);
    play_vectors("after a count word committed after another region's write");

    $display("TABLE LOAD PASS");
    $finish;
  end

  // Play the vectors on the forwarded core clock and compare the output stream with the expected indices
  task automatic play_vectors(input string step);
    int mismatches;
    int first_mismatch;
    received_bits.delete();
    words      = 0;
    collecting = 1'b1;
    for (int n = 0; n < STIMULUS_CYCLES; n++) begin
      @(negedge clk_fec);
      fec_amp         = stimulus[n][63:0];
      fec_valid       = stimulus[n][64];
      fec_block_start = stimulus[n][65];
    end
    @(negedge clk_fec);
    fec_valid       = 1'b0;
    fec_block_start = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk_fec);
    collecting = 1'b0;

    mismatches     = 0;
    first_mismatch = -1;
    for (int b = 0; b < expected_bits.size() && b < received_bits.size(); b++) begin
      if (expected_bits[b] != received_bits[b]) begin
        mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = b;
        end
      end
    end
    say($sformatf("%s: %0d words, %0d of %0d stream bits received, %0d differ (first at bit %0d)", step, words,
                  received_bits.size(), expected_bits.size(), mismatches, first_mismatch));
    if (received_bits.size() != expected_bits.size() || mismatches != 0) begin
      fail($sformatf("%s: output stream differs from the expected indices", step));
    end
  endtask

endmodule
