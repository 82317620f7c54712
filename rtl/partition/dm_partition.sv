// Dematcher partition

module dm_partition #(
  parameter int ENGINES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        blk_valid,
  input  logic [39:0] blk_amp,
  input  logic        tbl_valid,
  input  logic [13:0] tbl_addr,
  input  logic [31:0] tbl_data,
  output logic        res_valid,
  output logic [39:0] res_index,
  output logic [5:0]  res_length,
  output logic        res_early,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                      reset_n_q;
  logic                      reset;
  logic                      test_enable;

  logic                      block_waiting;
  logic [39:0]               block_amp;
  logic [19:0]               block_count;
  logic                      start_any;
  logic [ENGINES-1:0]        start;

  logic [ENGINES-1:0]        engine_active;
  logic [ENGINES-1:0]        engine_last;
  logic [ENGINES-1:0]        lookup_request;
  logic [ENGINES-1:0]        read_valid;
  logic [ENGINES-1:0][1:0]   read_bank;
  logic [ENGINES-1:0][7:0]   read_entry;
  logic [ENGINES-1:0][127:0] engine_word;
  logic [ENGINES-1:0]        result_next;
  logic [ENGINES-1:0]        result_valid;
  logic [ENGINES-1:0][39:0]  result_propagate;
  logic [ENGINES-1:0][38:0]  result_generate;

  logic                      bank_write_valid;
  logic [1:0]                bank_write_bank;
  logic [7:0]                bank_write_entry;
  logic [127:0]              bank_write_data;
  logic [39:0]               class_offset;
  logic [5:0]                class_length;

  logic [ENGINES-1:0]        finish_select;
  logic                      result_clk;
  logic [39:0]               generate_bits;
  logic [39:0]               propagate_bits;
  logic [39:0]               carry_generate;
  logic [39:0]               carry_propagate;
  logic [39:0]               index;
  logic [39:0]               length_mask;

  // Register the core reset once before it fans out
  always_ff @(posedge clk_core) begin
    reset_n_q <= rst_core_n;
  end

  assign reset       = !reset_n_q;
  assign test_enable = test_mode | scan_en | reset;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  dm_front_end #(
    .ENGINES (ENGINES)
  ) u_front_end (
    .clk              (clk_core),
    .reset            (reset),
    .test_enable      (test_enable),
    .blk_valid        (blk_valid),
    .blk_amp          (blk_amp),
    .tbl_valid        (tbl_valid),
    .tbl_addr         (tbl_addr),
    .tbl_data         (tbl_data),
    .start_any        (start_any),
    .start            (start),
    .lookup_request   (lookup_request),
    .block_waiting    (block_waiting),
    .block_amp        (block_amp),
    .block_count      (block_count),
    .bank_write_valid (bank_write_valid),
    .bank_write_bank  (bank_write_bank),
    .bank_write_entry (bank_write_entry),
    .bank_write_data  (bank_write_data),
    .class_offset     (class_offset),
    .class_length     (class_length)
  );

  dm_slot_schedule #(
    .ENGINES (ENGINES)
  ) u_slot_schedule (
    .clk           (clk_core),
    .reset         (reset),
    .block_waiting (block_waiting),
    .engine_active (engine_active),
    .engine_last   (engine_last),
    .start_any     (start_any),
    .start         (start)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    dm_rank_engine u_engine (
      .clk              (clk_core),
      .reset            (reset),
      .test_enable      (test_enable),
      .start            (start[e]),
      .block_amp        (block_amp),
      .block_count      (block_count),
      .bank_word        (engine_word[e]),
      .class_offset     (class_offset),
      .active           (engine_active[e]),
      .last_position    (engine_last[e]),
      .lookup_request   (lookup_request[e]),
      .read_valid       (read_valid[e]),
      .read_bank        (read_bank[e]),
      .read_entry       (read_entry[e]),
      .result_next      (result_next[e]),
      .result_valid     (result_valid[e]),
      .result_propagate (result_propagate[e]),
      .result_generate  (result_generate[e])
    );
  end

  dm_count_banks #(
    .ENGINES (ENGINES)
  ) u_banks (
    .clk         (clk_core),
    .reset       (reset),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_entry  (read_entry),
    .write_valid (bank_write_valid),
    .write_bank  (bank_write_bank),
    .write_entry (bank_write_entry),
    .write_data  (bank_write_data),
    .engine_word (engine_word)
  );

  // Register the finishing engine, the length and its mask a cycle ahead of
  // the index add, while the engine adds its last partial count
  always_ff @(posedge clk_core) begin
    if (reset) begin
      res_early <= 1'b0;
    end else begin
      res_early <= |result_next;
    end
  end

  always_ff @(posedge clk_core) begin
    finish_select <= result_next;
  end

  always_ff @(posedge clk_core) begin
    if (|result_next) begin
      res_length <= class_length;
      for (int b = 0; b < 40; b++) begin
        length_mask[b] <= 6'(b) < class_length;
      end
    end
  end

  // Pick the finishing engine's propagate and generate terms
  always_comb begin
    propagate_bits = 40'd0;
    generate_bits  = 40'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (finish_select[e]) begin
        propagate_bits = propagate_bits | result_propagate[e];
        generate_bits  = generate_bits | {1'b0, result_generate[e]};
      end
    end
  end

  // Resolve the index, modulo 2^40, with a prefix adder. Its carries take six
  // gate levels, where the adder that synthesis chose missed the clock after
  // placement.
  always_comb begin
    carry_generate  = generate_bits;
    carry_propagate = propagate_bits;
    for (int span = 1; span < 40; span = span * 2) begin
      for (int b = 39; b >= span; b--) begin
        carry_generate[b]  = carry_generate[b] | (carry_propagate[b] & carry_generate[b - span]);
        carry_propagate[b] = carry_propagate[b] & carry_propagate[b - span];
      end
    end
    index = propagate_bits ^ {carry_generate[38:0], 1'b0};
  end

  // Result registers at the partition boundary
  always_ff @(posedge clk_core) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= res_early;
    end
  end

  // Load the index through a clock gate opened by res_early, so that no load
  // select stands after the add and the register sits next to its port
  dm_clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (res_early),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_index <= index & length_mask;
  end

  // Check that engines finish one at a time
  always_ff @(posedge clk_core) begin
    if (!reset) begin
      assert ((result_valid & (result_valid - 1'b1)) == '0)
        else $error("two engines finished in one cycle");
    end
  end

endmodule
