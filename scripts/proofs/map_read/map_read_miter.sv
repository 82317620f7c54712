// Partition against its map_read mutant

`define SAME(path) (original.path == mutant.path)

module map_read_miter #(
  parameter int ENGINES      = 4,
  parameter int RESET_CYCLES = 16
) (
  input logic              clk_core,
  input logic              reset_request,
  input logic              blk_valid,
  input logic [39:0]       blk_amp,
  input logic              tbl_valid,
  input logic [13:0]       tbl_addr,
  input logic [31:0]       tbl_data,
  input logic              test_mode,
  input logic              scan_en,
  input logic [3:0]        scan_in,
  input logic [255:0]      map_word,
  input logic [63:0]       table_word,
  input logic [3:0][127:0] bank_word
);

  logic              rst_core_n;

  logic              original_res_valid;
  logic [39:0]       original_res_index;
  logic [5:0]        original_res_length;
  logic              original_res_early;
  logic [3:0]        original_scan_out;
  logic              mutant_res_valid;
  logic [39:0]       mutant_res_index;
  logic [5:0]        mutant_res_length;
  logic              mutant_res_early;
  logic [3:0]        mutant_scan_out;

  logic              started;
  logic [4:0]        low_edges;

  logic [ENGINES-1:0] engine_active;
  logic [ENGINES-1:0] engine_same;
  logic               front_same;
  logic               stage_same;
  logic               banks_same;
  logic               rest_same;
  logic               state_same;
  logic               quiet;

  dm_partition #(
    .ENGINES (ENGINES)
  ) original (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .blk_valid  (blk_valid),
    .blk_amp    (blk_amp),
    .tbl_valid  (tbl_valid),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .res_valid  (original_res_valid),
    .res_index  (original_res_index),
    .res_length (original_res_length),
    .res_early  (original_res_early),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (original_scan_out)
  );

  dm_partition_mutant #(
    .ENGINES (ENGINES)
  ) mutant (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .blk_valid  (blk_valid),
    .blk_amp    (blk_amp),
    .tbl_valid  (tbl_valid),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .res_valid  (mutant_res_valid),
    .res_index  (mutant_res_index),
    .res_length (mutant_res_length),
    .res_early  (mutant_res_early),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out)
  );

  // Count the edges that sample the reset low, as the partition's input register does
  always_ff @(posedge clk_core) begin
    started <= 1'b1;
    if (rst_core_n) begin
      low_edges <= 5'd0;
    end else if (low_edges != 5'd31) begin
      low_edges <= low_edges + 5'd1;
    end
  end

  // Drive the reset as the spine does: low from power-up, on request, and for RESET_CYCLES edges after every fall
  assign rst_core_n = started && !reset_request && (low_edges == 5'd0 || low_edges >= 5'(RESET_CYCLES));

  // Give both designs the same SRAM words
  //   Both designs write the same words at the same time and never read two addresses of one SRAM
  //   in the same cycle (both checked below), so their SRAMs hold equal contents and any word that
  //   both read is the same. A word that only one design reads is free either way.
  assign original.u_front_end.u_class_map.u_ram.read_word   = map_word;
  assign mutant.u_front_end.u_class_map.u_ram.read_word     = map_word;
  assign original.u_front_end.u_class_table.u_ram.read_word = table_word;
  assign mutant.u_front_end.u_class_table.u_ram.read_word   = table_word;
  assign original.u_banks.u_bank0.u_ram.read_word           = bank_word[0];
  assign mutant.u_banks.u_bank0.u_ram.read_word             = bank_word[0];
  assign original.u_banks.u_bank1.u_ram.read_word           = bank_word[1];
  assign mutant.u_banks.u_bank1.u_ram.read_word             = bank_word[1];
  assign original.u_banks.u_bank2.u_ram.read_word           = bank_word[2];
  assign mutant.u_banks.u_bank2.u_ram.read_word             = bank_word[2];
  assign original.u_banks.u_bank3.u_ram.read_word           = bank_word[3];
  assign mutant.u_banks.u_bank3.u_ram.read_word             = bank_word[3];

  // Compare the ports
  always_comb begin
    assert (original_res_valid == mutant_res_valid);
    assert (original_res_index == mutant_res_index);
    assert (original_res_length == mutant_res_length);
    assert (original_res_early == mutant_res_early);
    assert (original_scan_out == mutant_scan_out);
  end

  // Check that both designs write the same words at the same time, and read one address
  always_comb begin
    if (original.u_front_end.u_class_map.u_ram.ce_in && mutant.u_front_end.u_class_map.u_ram.ce_in) begin
      assert (`SAME(u_front_end.u_class_map.u_ram.addr_in));
    end
    if (original.u_front_end.u_class_table.u_ram.ce_in && mutant.u_front_end.u_class_table.u_ram.ce_in) begin
      assert (`SAME(u_front_end.u_class_table.u_ram.addr_in));
    end
    assert ((original.u_front_end.u_class_map.u_ram.ce_in && original.u_front_end.u_class_map.u_ram.we_in)
      == (mutant.u_front_end.u_class_map.u_ram.ce_in && mutant.u_front_end.u_class_map.u_ram.we_in));
    if (original.u_front_end.u_class_map.u_ram.ce_in && original.u_front_end.u_class_map.u_ram.we_in) begin
      assert (`SAME(u_front_end.u_class_map.u_ram.addr_in) && `SAME(u_front_end.u_class_map.u_ram.wd_in));
    end
    assert ((original.u_front_end.u_class_table.u_ram.ce_in && original.u_front_end.u_class_table.u_ram.we_in)
      == (mutant.u_front_end.u_class_table.u_ram.ce_in && mutant.u_front_end.u_class_table.u_ram.we_in));
    if (original.u_front_end.u_class_table.u_ram.ce_in && original.u_front_end.u_class_table.u_ram.we_in) begin
      assert (`SAME(u_front_end.u_class_table.u_ram.addr_in) && `SAME(u_front_end.u_class_table.u_ram.wd_in));
    end
    assert (`SAME(u_banks.u_bank0.u_ram.ce_in) && `SAME(u_banks.u_bank0.u_ram.we_in)
      && `SAME(u_banks.u_bank0.u_ram.addr_in) && `SAME(u_banks.u_bank0.u_ram.wd_in));
    assert (`SAME(u_banks.u_bank1.u_ram.ce_in) && `SAME(u_banks.u_bank1.u_ram.we_in)
      && `SAME(u_banks.u_bank1.u_ram.addr_in) && `SAME(u_banks.u_bank1.u_ram.wd_in));
    assert (`SAME(u_banks.u_bank2.u_ram.ce_in) && `SAME(u_banks.u_bank2.u_ram.we_in)
      && `SAME(u_banks.u_bank2.u_ram.addr_in) && `SAME(u_banks.u_bank2.u_ram.wd_in));
    assert (`SAME(u_banks.u_bank3.u_ram.ce_in) && `SAME(u_banks.u_bank3.u_ram.we_in)
      && `SAME(u_banks.u_bank3.u_ram.addr_in) && `SAME(u_banks.u_bank3.u_ram.wd_in));
  end

  // Compare every register but those that the mutant may change
  for (genvar e = 0; e < ENGINES; e++) begin : engine
    assign engine_active[e] = original.engine[e].u_engine.active;
    assign engine_same[e] = `SAME(engine[e].u_engine.active) && `SAME(engine[e].u_engine.remaining)
      && `SAME(engine[e].u_engine.amplitudes) && `SAME(engine[e].u_engine.count)
      && `SAME(engine[e].u_engine.sort_valid) && `SAME(engine[e].u_engine.term_valid)
      && `SAME(engine[e].u_engine.address_valid) && `SAME(engine[e].u_engine.data_valid)
      && `SAME(engine[e].u_engine.sort_first) && `SAME(engine[e].u_engine.sort_last)
      && `SAME(engine[e].u_engine.sort_bank) && `SAME(engine[e].u_engine.sort_mask)
      && `SAME(engine[e].u_engine.term_first) && `SAME(engine[e].u_engine.term_last)
      && `SAME(engine[e].u_engine.term_bank) && `SAME(engine[e].u_engine.term_mask)
      && `SAME(engine[e].u_engine.address_first) && `SAME(engine[e].u_engine.address_last)
      && `SAME(engine[e].u_engine.address_mask) && `SAME(engine[e].u_engine.data_first)
      && `SAME(engine[e].u_engine.data_last) && `SAME(engine[e].u_engine.data_mask)
      && `SAME(engine[e].u_engine.sum_valid) && `SAME(engine[e].u_engine.sum_first)
      && `SAME(engine[e].u_engine.sum_last) && `SAME(engine[e].u_engine.sum_sum)
      && `SAME(engine[e].u_engine.sum_carry) && `SAME(engine[e].u_engine.rank_sum)
      && `SAME(engine[e].u_engine.rank_carry) && `SAME(engine[e].u_engine.result_valid)
      && `SAME(engine[e].u_engine.u_bank_address.length_part)
      && `SAME(engine[e].u_engine.u_bank_address.length_first)
      && `SAME(engine[e].u_engine.u_bank_address.lowest_q)
      && `SAME(engine[e].u_engine.u_bank_address.remainder_q)
      && `SAME(engine[e].u_engine.u_bank_address.gap_low_q)
      && `SAME(engine[e].u_engine.u_bank_address.gap_mid_q)
      && `SAME(engine[e].u_engine.u_bank_address.lead_low_q)
      && `SAME(engine[e].u_engine.u_bank_address.lead_high_q)
      && `SAME(engine[e].u_engine.u_bank_address.tail_low_q)
      && `SAME(engine[e].u_engine.u_bank_address.tail_high_q)
      && `SAME(engine[e].u_engine.u_bank_address.gap_mid_d)
      && `SAME(engine[e].u_engine.u_bank_address.entry);
  end

  assign front_same = `SAME(u_front_end.block_amp) && `SAME(u_front_end.group_count)
    && `SAME(u_front_end.block_waiting)
    && `SAME(u_front_end.count_valid) && `SAME(u_front_end.factor_valid) && `SAME(u_front_end.part_valid)
    && `SAME(u_front_end.count_engine) && `SAME(u_front_end.count_zero)
    && `SAME(u_front_end.count_one) && `SAME(u_front_end.count_two)
    && `SAME(u_front_end.factor_engine) && `SAME(u_front_end.factor_head)
    && `SAME(u_front_end.factor_ones) && `SAME(u_front_end.factor_weight)
    && `SAME(u_front_end.factor_triangle)
    && `SAME(u_front_end.part_engine) && `SAME(u_front_end.part_base)
    && `SAME(u_front_end.part_product)
    && `SAME(u_front_end.engine_type) && `SAME(u_front_end.table_read)
    && `SAME(u_front_end.class_ready) && `SAME(u_front_end.map_row)
    && `SAME(u_front_end.map_byte) && `SAME(u_front_end.class_offset)
    && `SAME(u_front_end.class_length) && `SAME(u_front_end.u_class_table.u_ram.rd_out);

  assign stage_same = `SAME(u_front_end.u_table_stage.write_valid)
    && `SAME(u_front_end.u_table_stage.write_address)
    && `SAME(u_front_end.u_table_stage.write_data)
    && `SAME(u_front_end.u_table_stage.bank_stage)
    && `SAME(u_front_end.u_table_stage.map_stage)
    && `SAME(u_front_end.u_table_stage.table_stage)
    && `SAME(u_front_end.u_table_stage.map_pending)
    && `SAME(u_front_end.u_table_stage.map_pending_row)
    && `SAME(u_front_end.u_table_stage.map_pending_top)
    && `SAME(u_front_end.u_table_stage.table_pending)
    && `SAME(u_front_end.u_table_stage.table_pending_class)
    && `SAME(u_front_end.u_table_stage.table_pending_top);

  assign banks_same = `SAME(u_banks.select_q) && `SAME(u_banks.write_q) && `SAME(u_banks.write_entry_q)
    && `SAME(u_banks.owner_q) && `SAME(u_banks.owner_data_q)
    && `SAME(u_banks.u_bank0.u_ram.rd_out) && `SAME(u_banks.u_bank1.u_ram.rd_out)
    && `SAME(u_banks.u_bank2.u_ram.rd_out) && `SAME(u_banks.u_bank3.u_ram.rd_out);

  assign rest_same = `SAME(reset_n_q) && `SAME(finish_select) && `SAME(length_mask) && `SAME(res_early)
    && `SAME(res_valid) && `SAME(res_index) && `SAME(res_length) && `SAME(u_slot_schedule.phase);

  assign state_same = (&engine_same) && front_same && stage_same && banks_same && rest_same;

  // Reach a reset edge that meets a class lookup, so that the two designs differ inside, and a result
  always_comb begin
    cover (!`SAME(u_front_end.map_read));
    cover (original_res_valid);
  end

  // A partition that a reset edge has just cleared
  assign quiet = !original.reset_n_q && engine_active == '0
    && !original.u_front_end.u_table_stage.write_valid
    && !original.u_front_end.u_table_stage.map_pending
    && !original.u_front_end.u_table_stage.table_pending;

  // Invariants that make the comparison inductive
  //   The mutant's map_read differs only after a reset edge that met a class lookup, and the next
  //   edge resets the lookup pipeline again. Its table_byte and class map word differ only until
  //   the next lookup loads both designs alike.
  always_comb begin
    assert (state_same);
    if (started) begin
      assert ((low_edges != 5'd0) == !original.reset_n_q);
    end
    if (low_edges >= 5'd2) begin
      assert (quiet);
    end
    if (!`SAME(u_front_end.map_read)) begin
      assert (quiet && !original.u_front_end.map_read);
    end
    if (original.u_front_end.table_read) begin
      assert (`SAME(u_front_end.table_byte) && `SAME(u_front_end.u_class_map.u_ram.rd_out));
    end
  end

endmodule
