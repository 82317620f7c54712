// Four-state reset probes

// Internal control state, in every instance of each unit
//   Every register that the RTL resets is listed, with the PLL control outputs and the partition clock gates.

// Register port and table FIFO write side
bind dm_reg_port dm_reset_probe #(.NAME("core_in_reset_seen")) probe_core_in_reset_seen (dm_reset_xcheck_tb.register_armed, core_in_reset_seen);
bind dm_reg_port dm_reset_probe #(.NAME("pending")) probe_pending (dm_reset_xcheck_tb.register_armed, pending);
bind dm_reg_port dm_reset_probe #(.NAME("ctrl_reset")) probe_ctrl_reset (dm_reset_xcheck_tb.register_armed, ctrl_reset);
bind dm_reg_port dm_reset_probe #(.NAME("ctrl_bypass")) probe_ctrl_bypass (dm_reset_xcheck_tb.register_armed, ctrl_bypass);
bind dm_reg_port dm_reset_probe #(.NAME("ctrl_fb_div")) probe_ctrl_fb_div (dm_reset_xcheck_tb.register_armed, ctrl_fb_div);
bind dm_reg_port dm_reset_probe #(.NAME("ctrl_ref_div")) probe_ctrl_ref_div (dm_reset_xcheck_tb.register_armed, ctrl_ref_div);
bind dm_reg_port dm_reset_probe #(.NAME("ctrl_pending")) probe_ctrl_pending (dm_reset_xcheck_tb.register_armed, ctrl_pending);
bind dm_reg_port dm_reset_probe #(.NAME("request_toggle")) probe_request_toggle (dm_reset_xcheck_tb.register_armed, request_toggle);
bind dm_reg_port dm_reset_probe #(.NAME("error")) probe_error (dm_reset_xcheck_tb.register_armed, error);
bind dm_reg_port dm_reset_probe #(.NAME("recent_count")) probe_recent_count (dm_reset_xcheck_tb.register_armed, recent_count);
bind dm_reg_port dm_reset_probe #(.NAME("partial_word")) probe_partial_word (dm_reset_xcheck_tb.register_armed, partial_word);
bind dm_reg_port dm_reset_probe #(.NAME("realign_ack")) probe_realign_ack (dm_reset_xcheck_tb.register_armed, realign_ack);
bind dm_async_fifo dm_reset_probe #(.NAME("write_binary")) probe_write_binary (dm_reset_xcheck_tb.register_armed, write_binary);
bind dm_async_fifo dm_reset_probe #(.NAME("write_gray")) probe_write_gray (dm_reset_xcheck_tb.register_armed, write_gray);

// PLL control
bind dm_pll_control dm_reset_probe #(.NAME("state")) probe_state (dm_reset_xcheck_tb.control_armed, state);
bind dm_pll_control dm_reset_probe #(.NAME("hold_count")) probe_hold_count (dm_reset_xcheck_tb.control_armed, hold_count);
bind dm_pll_control dm_reset_probe #(.NAME("accept_toggle")) probe_accept_toggle (dm_reset_xcheck_tb.control_armed, accept_toggle);
bind dm_pll_control dm_reset_probe #(.NAME("pll_reset")) probe_pll_reset (dm_reset_xcheck_tb.control_armed, pll_reset);
bind dm_pll_control dm_reset_probe #(.NAME("pll_bypass")) probe_pll_bypass (dm_reset_xcheck_tb.control_armed, pll_bypass);
bind dm_pll_control dm_reset_probe #(.NAME("pll_fb_div")) probe_pll_fb_div (dm_reset_xcheck_tb.control_armed, pll_fb_div);
bind dm_pll_control dm_reset_probe #(.NAME("pll_ref_div")) probe_pll_ref_div (dm_reset_xcheck_tb.control_armed, pll_ref_div);
bind dm_pll_control dm_reset_probe #(.NAME("core_hold")) probe_core_hold (dm_reset_xcheck_tb.control_armed, core_hold);
bind dm_pll_control dm_reset_probe #(.NAME("busy")) probe_busy (dm_reset_xcheck_tb.control_armed, busy);

// Core reset, clock gates and table FIFO read side
bind dm_clock_reset dm_reset_probe #(.NAME("core_reset")) probe_core_reset (dm_reset_xcheck_tb.core_armed, core_reset);
bind dm_clock_reset dm_reset_probe #(.NAME("core_ready")) probe_core_ready (dm_reset_xcheck_tb.core_armed, core_ready);
bind dm_clock_reset dm_reset_probe #(.NAME("release_count")) probe_release_count (dm_reset_xcheck_tb.core_armed, release_count);
bind dm_clock_reset dm_reset_probe #(.NAME("partition_reset_n")) probe_partition_reset_n (dm_reset_xcheck_tb.core_armed, partition_reset_n);
bind dm_clock_reset dm_reset_probe #(.NAME("partition_clock")) probe_partition_clock (dm_reset_xcheck_tb.core_armed, partition_clock);
bind dm_clock_reset dm_reset_probe #(.NAME("clk_capture")) probe_clk_capture (dm_reset_xcheck_tb.core_armed, clk_capture);
bind dm_clock_reset dm_reset_probe #(.NAME("clk_relay")) probe_clk_relay (dm_reset_xcheck_tb.core_armed, clk_relay);
bind dm_clock_reset dm_reset_probe #(.NAME("clk_table")) probe_clk_table (dm_reset_xcheck_tb.core_armed, clk_table);
bind dm_clock_reset dm_reset_probe #(.NAME("clk_merge")) probe_clk_merge (dm_reset_xcheck_tb.core_armed, clk_merge);
bind dm_clock_reset dm_reset_probe #(.NAME("partition_gate_enable")) probe_partition_gate_enable (dm_reset_xcheck_tb.core_armed, partition_gate_enable);
bind dm_clock_reset dm_reset_probe #(.NAME("capture_gate_enable")) probe_capture_gate_enable (dm_reset_xcheck_tb.core_armed, capture_gate_enable);
bind dm_clock_reset dm_reset_probe #(.NAME("relay_gate_enable")) probe_relay_gate_enable (dm_reset_xcheck_tb.core_armed, relay_gate_enable);
bind dm_clock_reset dm_reset_probe #(.NAME("table_gate_enable")) probe_table_gate_enable (dm_reset_xcheck_tb.core_armed, table_gate_enable);
bind dm_clock_reset dm_reset_probe #(.NAME("merge_gate_enable")) probe_merge_gate_enable (dm_reset_xcheck_tb.core_armed, merge_gate_enable);
bind dm_async_fifo dm_reset_probe #(.NAME("read_binary")) probe_read_binary (dm_reset_xcheck_tb.core_armed, read_binary);
bind dm_async_fifo dm_reset_probe #(.NAME("read_gray")) probe_read_gray (dm_reset_xcheck_tb.core_armed, read_gray);
bind dm_table_loader dm_reset_probe #(.NAME("load_valid")) probe_load_valid (dm_reset_xcheck_tb.core_armed, load_valid);
bind dm_table_loader dm_reset_probe #(.NAME("tbl_valid")) probe_tbl_valid (dm_reset_xcheck_tb.core_armed, tbl_valid);

// Input capture, realignment request and dispatch
bind dm_input_capture dm_reset_probe #(.NAME("aligned")) probe_aligned (dm_reset_xcheck_tb.core_armed, aligned);
bind dm_input_capture dm_reset_probe #(.NAME("block_valid")) probe_block_valid (dm_reset_xcheck_tb.core_armed, block_valid);
bind dm_input_capture dm_reset_probe #(.NAME("input_start")) probe_input_start (dm_reset_xcheck_tb.core_armed, input_start);
bind dm_input_capture dm_reset_probe #(.NAME("input_valid")) probe_input_valid (dm_reset_xcheck_tb.core_armed, input_valid);
bind dm_input_capture dm_reset_probe #(.NAME("phase")) probe_phase (dm_reset_xcheck_tb.core_armed, phase);
bind dm_realign_sender dm_reset_probe #(.NAME("request")) probe_request (dm_reset_xcheck_tb.core_armed, request);
bind dm_realign_sender dm_reset_probe #(.NAME("pending")) probe_pending (dm_reset_xcheck_tb.core_armed, pending);
bind dm_dispatch dm_reset_probe #(.NAME("blk_valid")) probe_blk_valid (dm_reset_xcheck_tb.core_armed, blk_valid);
bind dm_dispatch dm_reset_probe #(.NAME("drain")) probe_drain (dm_reset_xcheck_tb.core_armed, drain);
bind dm_dispatch dm_reset_probe #(.NAME("in_flight")) probe_in_flight (dm_reset_xcheck_tb.core_armed, in_flight);
bind dm_dispatch dm_reset_probe #(.NAME("last_block")) probe_last_block (dm_reset_xcheck_tb.core_armed, last_block);
bind dm_dispatch dm_reset_probe #(.NAME("pointer")) probe_pointer (dm_reset_xcheck_tb.core_armed, pointer);

// Result queues and merge packer
bind dm_result_queue dm_reset_probe #(.NAME("count")) probe_count (dm_reset_xcheck_tb.core_armed, count);
bind dm_result_queue dm_reset_probe #(.NAME("read_select")) probe_read_select (dm_reset_xcheck_tb.core_armed, read_select);
bind dm_result_queue dm_reset_probe #(.NAME("written")) probe_written (dm_reset_xcheck_tb.core_armed, written);
bind dm_result_queue dm_reset_probe #(.NAME("write_pointer")) probe_write_pointer (dm_reset_xcheck_tb.core_armed, write_pointer);
bind dm_result_queue dm_reset_probe #(.NAME("index_pointer")) probe_index_pointer (dm_reset_xcheck_tb.core_armed, index_pointer);
bind dm_result_queue dm_reset_probe #(.NAME("tag_count")) probe_tag_count (dm_reset_xcheck_tb.core_armed, tag_count);
bind dm_result_queue dm_reset_probe #(.NAME("tag_read")) probe_tag_read (dm_reset_xcheck_tb.core_armed, tag_read);
bind dm_result_queue dm_reset_probe #(.NAME("tag_write")) probe_tag_write (dm_reset_xcheck_tb.core_armed, tag_write);
bind dm_merge_packer dm_reset_probe #(.NAME("read_pointer")) probe_read_pointer (dm_reset_xcheck_tb.core_armed, read_pointer);
bind dm_merge_packer dm_reset_probe #(.NAME("candidate_valid")) probe_candidate_valid (dm_reset_xcheck_tb.core_armed, candidate_valid);
bind dm_merge_packer dm_reset_probe #(.NAME("candidate_mark")) probe_candidate_mark (dm_reset_xcheck_tb.core_armed, candidate_mark);
bind dm_merge_packer dm_reset_probe #(.NAME("candidate_length")) probe_candidate_length (dm_reset_xcheck_tb.core_armed,
  {candidate_length[3], candidate_length[2], candidate_length[1], candidate_length[0]});
bind dm_merge_packer dm_reset_probe #(.NAME("last_take")) probe_last_take (dm_reset_xcheck_tb.core_armed, last_take);
bind dm_merge_packer dm_reset_probe #(.NAME("held_bits")) probe_held_bits (dm_reset_xcheck_tb.core_armed, held_bits);
bind dm_merge_packer dm_reset_probe #(.NAME("held_age")) probe_held_age (dm_reset_xcheck_tb.core_armed, held_age);
bind dm_merge_packer dm_reset_probe #(.NAME("flush_pending")) probe_flush_pending (dm_reset_xcheck_tb.core_armed, flush_pending);
bind dm_merge_packer dm_reset_probe #(.NAME("pack_active")) probe_pack_active (dm_reset_xcheck_tb.core_armed, pack_active);
bind dm_merge_packer dm_reset_probe #(.NAME("pack_mode")) probe_pack_mode (dm_reset_xcheck_tb.core_armed, pack_mode);
bind dm_merge_packer dm_reset_probe #(.NAME("pack_shift")) probe_pack_shift (dm_reset_xcheck_tb.core_armed, pack_shift);
bind dm_merge_packer dm_reset_probe #(.NAME("pack_bits")) probe_pack_bits (dm_reset_xcheck_tb.core_armed, pack_bits);
bind dm_merge_packer dm_reset_probe #(.NAME("pack_chunk")) probe_pack_chunk (dm_reset_xcheck_tb.core_armed, pack_chunk);
bind dm_merge_packer dm_reset_probe #(.NAME("accumulator")) probe_accumulator (dm_reset_xcheck_tb.core_armed, accumulator);
bind dm_merge_packer dm_reset_probe #(.NAME("dm_data")) probe_dm_data (dm_reset_xcheck_tb.core_armed, dm_data);

// Partitions
bind dm_partition dm_reset_probe #(.NAME("reset_n_q")) probe_reset_n_q (dm_reset_xcheck_tb.core_armed, reset_n_q);
bind dm_partition dm_reset_probe #(.NAME("res_early")) probe_res_early (dm_reset_xcheck_tb.core_armed, res_early);
bind dm_partition dm_reset_probe #(.NAME("res_valid")) probe_res_valid (dm_reset_xcheck_tb.core_armed, res_valid);
bind dm_front_end dm_reset_probe #(.NAME("block_waiting")) probe_block_waiting (dm_reset_xcheck_tb.core_armed, block_waiting);
bind dm_front_end dm_reset_probe #(.NAME("class_ready")) probe_class_ready (dm_reset_xcheck_tb.core_armed, class_ready);
bind dm_front_end dm_reset_probe #(.NAME("count_valid")) probe_count_valid (dm_reset_xcheck_tb.core_armed, count_valid);
bind dm_front_end dm_reset_probe #(.NAME("factor_valid")) probe_factor_valid (dm_reset_xcheck_tb.core_armed, factor_valid);
bind dm_front_end dm_reset_probe #(.NAME("map_read")) probe_map_read (dm_reset_xcheck_tb.core_armed, map_read);
bind dm_front_end dm_reset_probe #(.NAME("part_valid")) probe_part_valid (dm_reset_xcheck_tb.core_armed, part_valid);
bind dm_front_end dm_reset_probe #(.NAME("table_read")) probe_table_read (dm_reset_xcheck_tb.core_armed, table_read);
bind dm_slot_schedule dm_reset_probe #(.NAME("phase")) probe_phase (dm_reset_xcheck_tb.core_armed, phase);
bind dm_rank_engine dm_reset_probe #(.NAME("active")) probe_active (dm_reset_xcheck_tb.core_armed, active);
bind dm_rank_engine dm_reset_probe #(.NAME("address_valid")) probe_address_valid (dm_reset_xcheck_tb.core_armed, address_valid);
bind dm_rank_engine dm_reset_probe #(.NAME("data_valid")) probe_data_valid (dm_reset_xcheck_tb.core_armed, data_valid);
bind dm_rank_engine dm_reset_probe #(.NAME("remaining")) probe_remaining (dm_reset_xcheck_tb.core_armed, remaining);
bind dm_rank_engine dm_reset_probe #(.NAME("result_valid")) probe_result_valid (dm_reset_xcheck_tb.core_armed, result_valid);
bind dm_rank_engine dm_reset_probe #(.NAME("sort_valid")) probe_sort_valid (dm_reset_xcheck_tb.core_armed, sort_valid);
bind dm_rank_engine dm_reset_probe #(.NAME("sum_valid")) probe_sum_valid (dm_reset_xcheck_tb.core_armed, sum_valid);
bind dm_rank_engine dm_reset_probe #(.NAME("term_valid")) probe_term_valid (dm_reset_xcheck_tb.core_armed, term_valid);
bind dm_count_banks dm_reset_probe #(.NAME("owner_q")) probe_owner_q (dm_reset_xcheck_tb.core_armed, owner_q);
bind dm_count_banks dm_reset_probe #(.NAME("owner_data_q")) probe_owner_data_q (dm_reset_xcheck_tb.core_armed, owner_data_q);
bind dm_count_banks dm_reset_probe #(.NAME("select_q")) probe_select_q (dm_reset_xcheck_tb.core_armed, select_q);
bind dm_count_banks dm_reset_probe #(.NAME("write_q")) probe_write_q (dm_reset_xcheck_tb.core_armed, write_q);
bind dm_table_stage dm_reset_probe #(.NAME("bank_stage")) probe_bank_stage (dm_reset_xcheck_tb.core_armed, bank_stage);
bind dm_table_stage dm_reset_probe #(.NAME("map_stage")) probe_map_stage (dm_reset_xcheck_tb.core_armed, map_stage);
bind dm_table_stage dm_reset_probe #(.NAME("table_stage")) probe_table_stage (dm_reset_xcheck_tb.core_armed, table_stage);
bind dm_table_stage dm_reset_probe #(.NAME("map_pending")) probe_map_pending (dm_reset_xcheck_tb.core_armed, map_pending);
bind dm_table_stage dm_reset_probe #(.NAME("table_pending")) probe_table_pending (dm_reset_xcheck_tb.core_armed, table_pending);
bind dm_table_stage dm_reset_probe #(.NAME("write_valid")) probe_write_valid (dm_reset_xcheck_tb.core_armed, write_valid);
