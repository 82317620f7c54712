// Partition index add, result hold and deferred class map commit test

module dm_partition_index_tb;

  localparam real HALF_PERIOD_NS = 0.4;
  localparam int  TABLE_WRITES   = 4096;
  localparam int  RESULT_WAIT    = 80;
  localparam int  BANK_SIZES [4] = '{227, 136, 165, 189};

  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        blk_valid;
  logic [39:0] blk_amp;
  logic        tbl_valid;
  logic [13:0] tbl_addr;
  logic [31:0] tbl_data;
  logic        res_valid;
  logic [39:0] res_index;
  logic [5:0]  res_length;
  logic        res_early;
  logic [3:0]  scan_out;

  logic [47:0] count_writes [TABLE_WRITES];

  logic [39:0] expected_index [$];
  logic [5:0]  expected_length [$];
  longint      sent_cycle [$];
  bit          sent_idle [$];

  logic [39:0] class_offset;
  logic [5:0]  class_length;
  logic        result_seen;
  logic        early_seen;
  logic        last_early;
  logic [39:0] last_index;
  logic [5:0]  last_length;

  logic [39:0] other_offset;
  logic [5:0]  other_length;
  bit          rewrite_done;
  int          rewrite_start;
  int          row_zero_blocks;

  int errors;
  int results;
  int hold_cycles;
  int blocks;
  int carry_blocks;
  longint cycle;
  int idle_latency;
  int idle_starts;

  always #(HALF_PERIOD_NS) clk_core = ~clk_core;

  dm_partition dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .blk_valid  (blk_valid),
    .blk_amp    (blk_amp),
    .tbl_valid  (tbl_valid),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .res_valid  (res_valid),
    .res_index  (res_index),
    .res_length (res_length),
    .res_early  (res_early),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  // Multinomial count of a composition
  function automatic longint unsigned multinomial(input int count [4]);
    longint unsigned value;
    int total;
    value = 1;
    total = 0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 1; k <= count[b]; k++) begin
        total++;
        value = value * longint'(total) / longint'(k);
      end
    end
    return value;
  endfunction

  // Rank a block among the sequences of its composition, amplitude 0 first
  function automatic longint unsigned block_rank(input logic [39:0] amplitudes);
    int count [4];
    longint unsigned rank;
    int amplitude;
    count = '{0, 0, 0, 0};
    for (int i = 0; i < 20; i++) begin
      count[amplitudes[2 * i +: 2]]++;
    end
    rank = 0;
    for (int i = 0; i < 20; i++) begin
      amplitude = amplitudes[2 * i +: 2];
      for (int b = 0; b < amplitude; b++) begin
        if (count[b] > 0) begin
          count[b]--;
          rank += multinomial(count);
          count[b]++;
        end
      end
      count[amplitude]--;
    end
    return rank;
  endfunction

  // Issue one table write, with an idle cycle behind it
  task automatic table_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk_core);
    tbl_valid = 1'b1;
    tbl_addr  = address[13:0];
    tbl_data  = data;
    @(negedge clk_core);
    tbl_valid = 1'b0;
  endtask

  // Write class 0, which every type maps to
  task automatic write_class(input logic [39:0] offset, input logic [5:0] length);
    table_write(16'h2400, offset[31:0]);
    table_write(16'h2401, {18'd0, length, offset[39:32]});
    class_offset = offset;
    class_length = length > 6'd40 ? 6'd40 : length;
    repeat (4) @(negedge clk_core);
  endtask

  // Type index of a block's composition, as the class map is addressed
  function automatic int block_type(input logic [39:0] amplitudes);
    int count [4];
    int value;
    count = '{0, 0, 0, 0};
    for (int i = 0; i < 20; i++) begin
      count[amplitudes[2 * i +: 2]]++;
    end
    value = 0;
    for (int k = 0; k < count[0]; k++) begin
      value += (22 - k) * (21 - k) / 2;
    end
    for (int l = 0; l < count[1]; l++) begin
      value += 21 - count[0] - l;
    end
    return value + count[2];
  endfunction

  // Send a block and queue its index, noting whether every earlier result is out so that it must start at once
  task automatic send_block(input logic [39:0] amplitudes);
    send_block_of_class(amplitudes, class_offset, class_length);
  endtask

  task automatic send_block_of_class(input logic [39:0] amplitudes, input logic [39:0] offset,
                                     input logic [5:0] length);
    logic [40:0] sum;
    logic [39:0] mask;
    sum  = 41'(block_rank(amplitudes)) + {1'b0, offset};
    mask = length == 6'd40 ? {40{1'b1}} : (40'd1 << length) - 40'd1;
    expected_index.push_back(sum[39:0] & mask);
    expected_length.push_back(length);
    @(negedge clk_core);
    sent_idle.push_back(expected_index.size() == 1);
    sent_cycle.push_back(cycle);
    blk_valid = 1'b1;
    blk_amp   = amplitudes;
    @(negedge clk_core);
    blk_valid = 1'b0;
    blk_amp   = 40'd0;
    repeat (3) @(negedge clk_core);
    blocks++;
  endtask

  // Wait until every queued result is out
  task automatic drain(input string step);
    repeat (RESULT_WAIT) @(negedge clk_core);
    if (expected_index.size() != 0) begin
      $error("%s: %0d results missing", step, expected_index.size());
      errors++;
      expected_index.delete();
      expected_length.delete();
      sent_cycle.delete();
      sent_idle.delete();
    end
  endtask

  // A block of mostly zeros, so that its rank stays far below 2^15
  function automatic logic [39:0] sparse_block();
    logic [39:0] amplitudes;
    amplitudes = 40'd0;
    for (int n = 0; n < 3; n++) begin
      amplitudes[2 * $urandom_range(19, 0) +: 2] = 2'($urandom_range(3, 1));
    end
    return amplitudes;
  endfunction

  // Check each result, that a block reaching an idle partition always takes the same number of cycles,
  // that res_early announces every result, and that the result ports hold between results
  always @(posedge clk_core) begin
    cycle++;
    #(HALF_PERIOD_NS / 2);
    if (rst_core_n && res_valid !== last_early) begin
      $error("res_valid %b in the cycle after res_early %b", res_valid, last_early);
      errors++;
    end
    if (rst_core_n && res_early) begin
      if (expected_length.size() == 0) begin
        $error("res_early with length %0d and no result expected", res_length);
        errors++;
      end else if (res_length !== expected_length[0]) begin
        $error("result %0d: length %0d at res_early, expected %0d", results, res_length, expected_length[0]);
        errors++;
      end
      early_seen  = 1'b1;
      last_length = res_length;
    end else if (rst_core_n && early_seen && res_length !== last_length) begin
      $error("res_length changed without res_early: %0d after %0d", res_length, last_length);
      errors++;
      last_length = res_length;
    end
    if (rst_core_n && res_valid) begin
      if (expected_index.size() == 0) begin
        $error("result %h of length %0d with none expected", res_index, res_length);
        errors++;
      end else begin
        if (res_index !== expected_index[0] || res_length !== expected_length[0]) begin
          $error("result %0d: index %h of length %0d, expected %h of length %0d", results, res_index,
                 res_length, expected_index[0], expected_length[0]);
          errors++;
        end
        if (sent_idle[0]) begin
          idle_starts++;
          if (idle_latency < 0) begin
            idle_latency = int'(cycle - sent_cycle[0]);
          end else if (int'(cycle - sent_cycle[0]) != idle_latency) begin
            $error("result %0d: %0d cycles from an idle partition's block input, %0d before", results,
                   cycle - sent_cycle[0], idle_latency);
            errors++;
          end
        end
        void'(expected_index.pop_front());
        void'(expected_length.pop_front());
        void'(sent_cycle.pop_front());
        void'(sent_idle.pop_front());
      end
      results++;
      result_seen = 1'b1;
      last_index  = res_index;
    end else if (rst_core_n && result_seen) begin
      hold_cycles++;
      if (res_index !== last_index) begin
        $error("res_index changed without res_valid: %h after %h", res_index, last_index);
        errors++;
        last_index = res_index;
      end
    end
    last_early = rst_core_n ? res_early : 1'b0;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $fatal(1, "PARTITION INDEX FAIL: watchdog");
  end

  initial begin
    rst_core_n   = 1'b0;
    blk_valid    = 1'b0;
    blk_amp      = 40'd0;
    tbl_valid    = 1'b0;
    tbl_addr     = 14'd0;
    tbl_data     = 32'd0;
    class_offset = 40'd0;
    class_length = 6'd0;
    result_seen  = 1'b0;
    early_seen   = 1'b0;
    last_early   = 1'b0;
    errors       = 0;
    results      = 0;
    hold_cycles  = 0;
    blocks       = 0;
    carry_blocks = 0;
    cycle        = 0;
    idle_latency = -1;
    idle_starts  = 0;

    // Reset as the spine does
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);

    // Load the multinomial counts and map every type to class 0
    $readmemh("tests/cases/count_banks.hex", count_writes);
    for (int i = 0; i < TABLE_WRITES; i++) begin
      table_write(count_writes[i][47:32], count_writes[i][31:0]);
    end
    for (int i = 0; i < 512; i++) begin
      table_write(16'h2000 + 16'(i), 32'd0);
    end
    $display("partition index: tables loaded at %0t", $time);

    // Carry runs of every length from bit 0, with ranks that stay below 2^15
    for (int k = 1; k <= 40; k++) begin
      write_class((41'd1 << k) - 41'd1, 6'd40);
      for (int n = 0; n < 6; n++) begin
        send_block(sparse_block());
        carry_blocks++;
      end
      drain($sformatf("carry run of %0d bits", k));
    end
    $display("partition index: carry runs of 1 to 40 bits, %0d blocks, %0d errors", carry_blocks, errors);

    // Rewrite the last entry of each bank with its own value, with a class map part written between its
    // third and its committing part, so that only the committing write's own address names the entry
    for (int bank = 0; bank < 4; bank++) begin
      int line;
      line = bank * 1024 + (BANK_SIZES[bank] - 1) * 4;
      for (int part = 0; part < 3; part++) begin
        table_write(count_writes[line + part][47:32], count_writes[line + part][31:0]);
      end
      table_write(16'h2000, 32'd0);
      table_write(count_writes[line + 3][47:32], count_writes[line + 3][31:0]);
    end
    $display("partition index: last entry of each bank rewritten around a class map write");

    // Full blocks with random offsets and lengths
    for (int c = 0; c < 20; c++) begin
      write_class({$urandom(), $urandom()}, 6'($urandom_range(40, 1)));
      for (int n = 0; n < 10; n++) begin
        send_block({$urandom(), $urandom()});
      end
      drain($sformatf("random class %0d", c));
    end
    rewrite_start   = blocks;
    row_zero_blocks = 0;

    // Map the types of class map row 0 to class 1 and keep every other row at class 0. Then rewrite rows 1 to 63
    // with their own words under continuous blocks, with a class table part between each row's part 6 and its
    // committing part 7. A commit in the cycle of a class map read is deferred and must still reach its own row.
    class_offset = {$urandom(), $urandom()};
    class_length = 6'd40;
    other_offset = {$urandom(), $urandom()};
    other_length = 6'($urandom_range(39, 20));
    table_write(16'h2400, class_offset[31:0]);
    table_write(16'h2401, {18'd0, class_length, class_offset[39:32]});
    table_write(16'h2402, other_offset[31:0]);
    table_write(16'h2403, {18'd0, other_length, other_offset[39:32]});
    for (int part = 0; part < 8; part++) begin
      table_write(16'h2000 + 16'(part), 32'h01010101);
    end
    repeat (4) @(negedge clk_core);
    rewrite_done = 1'b0;
    fork
      begin
        for (int row = 1; row < 64; row++) begin
          for (int part = 0; part < 7; part++) begin
            table_write(16'h2000 + 16'(row * 8 + part), 32'd0);
          end
          table_write(16'h2404, 32'd0);
          table_write(16'h2000 + 16'(row * 8 + 7), 32'd0);
        end
        rewrite_done = 1'b1;
      end
      begin
        while (!rewrite_done) begin
          logic [39:0] amplitudes;
          amplitudes = {$urandom(), $urandom()};
          if ($urandom_range(1, 0)) begin
            amplitudes = amplitudes | 40'hAAAAAAAAAA;
          end
          if (block_type(amplitudes) < 32) begin
            send_block_of_class(amplitudes, other_offset, other_length);
            row_zero_blocks++;
          end else begin
            send_block(amplitudes);
          end
        end
      end
    join
    drain("class map rows rewritten under traffic");
    $display("partition index: class map rows 1 to 63 rewritten under %0d blocks, %0d of them in row 0, %0d errors",
             blocks - rewrite_start, row_zero_blocks, errors);

    $display("partition index: %0d blocks, %0d results, %0d idle cycles held", blocks, results, hold_cycles);
    $display("partition index: %0d blocks reached an idle partition, each result after %0d cycles", idle_starts,
             idle_latency);

    if (errors == 0 && results == blocks && hold_cycles > 0 && idle_starts > 0) begin
      $display("PARTITION INDEX PASS");
    end else begin
      $fatal(1, "PARTITION INDEX FAIL: %0d errors, %0d of %0d results", errors, results, blocks);
    end
    $finish;
  end

endmodule
