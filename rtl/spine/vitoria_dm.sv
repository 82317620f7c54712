// Dematcher top level

module vitoria_dm (
  input  logic        clk_ref,
  input  logic        clk_reg,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic [63:0] fec_amp,
  input  logic        fec_valid,
  input  logic        fec_block_start,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [63:0] dm_data,
  output logic        dm_valid,
  output logic [6:0]  dm_bits,
  output logic        clk_fec,
  output logic        clk_dm
);

  localparam int PARTITIONS = 8;

  logic                        clk_pll;
  logic                        pll_lock;
  logic                        pll_reset;
  logic                        pll_bypass;
  logic [6:0]                  pll_fb_div;
  logic [2:0]                  pll_ref_div;
  logic                        pll_core_hold;
  logic                        pll_busy;
  logic                        request_toggle;
  logic [11:0]                 request_value;
  logic                        accept_toggle;
  logic                        clk_core;
  logic                        clk_register;
  logic                        clk_capture;
  logic                        clk_relay;
  logic                        clk_table;
  logic                        clk_merge;
  logic [PARTITIONS-1:0]       partition_clock;
  logic [PARTITIONS-1:0]       partition_reset_n;
  logic [PARTITIONS-1:0]       partition_enable;
  logic [PARTITIONS-1:0]       partition_enable_next;
  logic                        capture_enable_next;
  logic                        relay_enable_next;
  logic                        table_enable_next;
  logic                        merge_enable_next;
  logic                        core_reset;
  logic                        core_ready;
  logic                        register_reset;
  logic                        capture_enable;
  logic                        realign;
  logic                        realign_request;
  logic                        realign_ack;
  logic                        relay_enable;
  logic                        table_enable;
  logic                        merge_enable;
  logic                        merge_busy;
  logic                        merge_continue;
  logic                        any_in_flight;
  logic                        fifo_clear;
  logic                        fifo_push;
  logic [45:0]                 fifo_write_data;
  logic                        fifo_full;
  logic                        fifo_write_not_empty;
  logic                        fifo_read_not_empty;
  logic                        fifo_pop;
  logic [45:0]                 fifo_read_data;
  logic [1:0]                  block_valid;
  logic [1:0][39:0]            block_amp;
  logic [PARTITIONS-1:0]       blk_valid;
  logic [PARTITIONS-1:0][39:0] blk_amp;
  logic [PARTITIONS-1:0]       tbl_valid;
  logic [PARTITIONS-1:0][13:0] tbl_addr;
  logic [PARTITIONS-1:0][31:0] tbl_data;
  logic [PARTITIONS-1:0]       tag_push;
  logic [PARTITIONS-1:0]       tag_mark;
  logic [PARTITIONS-1:0]       res_valid;
  logic [PARTITIONS-1:0][39:0] res_index;
  logic [PARTITIONS-1:0][5:0]  res_length;
  logic [PARTITIONS-1:0]       res_early;
  logic [PARTITIONS-1:0][3:0]  partition_scan_out;
  logic [PARTITIONS-1:0]       next_valid;
  logic [PARTITIONS-1:0]       next_mark;
  logic [PARTITIONS-1:0][5:0]  next_length;
  logic [PARTITIONS-1:0][39:0] head_index;
  logic [PARTITIONS-1:0]       pop;

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // PLL and its control
  dm_pll u_pll (
    .ref_clk (clk_ref),
    .reset   (pll_reset),
    .bypass  (pll_bypass),
    .fb_div  (pll_fb_div),
    .ref_div (pll_ref_div),
    .clk_out (clk_pll),
    .lock    (pll_lock)
  );

  dm_pll_control u_pll_control (
    .clk_ref        (clk_ref),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .pll_lock       (pll_lock),
    .request_toggle (request_toggle),
    .request_value  (request_value),
    .accept_toggle  (accept_toggle),
    .core_hold      (pll_core_hold),
    .busy           (pll_busy),
    .pll_reset      (pll_reset),
    .pll_bypass     (pll_bypass),
    .pll_fb_div     (pll_fb_div),
    .pll_ref_div    (pll_ref_div)
  );

  // Clocks, gates and resets
  // A result needs a block in flight, and a word on the port follows a step of the packer, so the merge gate's
  // next enable takes neither.
  assign merge_enable      = merge_busy || any_in_flight || (|tag_push);
  assign merge_enable_next = !core_reset && (merge_continue || any_in_flight || (|tag_push) || (|block_valid));

  dm_clock_reset u_clock_reset (
    .clk_pll               (clk_pll),
    .clk_reg               (clk_reg),
    .scan_clk              (scan_clk),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .rst_core_n            (rst_core_n),
    .rst_reg_n             (rst_reg_n),
    .pll_core_hold         (pll_core_hold),
    .pll_lock              (pll_lock),
    .pll_bypass            (pll_bypass),
    .partition_enable      (partition_enable),
    .capture_enable        (capture_enable),
    .relay_enable          (relay_enable),
    .table_enable          (table_enable),
    .merge_enable          (merge_enable),
    .partition_enable_next (partition_enable_next),
    .capture_enable_next   (capture_enable_next),
    .relay_enable_next     (relay_enable_next),
    .table_enable_next     (table_enable_next),
    .merge_enable_next     (merge_enable_next),
    .clk_core              (clk_core),
    .clk_register          (clk_register),
    .partition_clock       (partition_clock),
    .clk_capture           (clk_capture),
    .clk_relay             (clk_relay),
    .clk_table             (clk_table),
    .clk_merge             (clk_merge),
    .core_reset            (core_reset),
    .core_ready            (core_ready),
    .partition_reset_n     (partition_reset_n),
    .register_reset        (register_reset)
  );

  // Forward the core clock to the neighbours
  dm_clock_buffer u_fec_clock_buffer (
    .clk_in  (clk_core),
    .clk_out (clk_fec)
  );

  dm_clock_buffer u_dm_clock_buffer (
    .clk_in  (clk_core),
    .clk_out (clk_dm)
  );

  // Register port and table loading
  dm_reg_port u_reg_port (
    .clk                (clk_register),
    .reset              (register_reset),
    .test_mode          (test_mode),
    .rst_core_n         (rst_core_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_toggle     (request_toggle),
    .request_value      (request_value),
    .accept_toggle      (accept_toggle),
    .pll_core_hold      (pll_core_hold),
    .pll_lock           (pll_lock),
    .pll_reset_applied  (pll_reset),
    .pll_bypass_applied (pll_bypass),
    .pll_busy           (pll_busy),
    .core_ready         (core_ready),
    .realign_request    (realign_request),
    .realign_ack        (realign_ack),
    .fifo_clear         (fifo_clear),
    .fifo_push          (fifo_push),
    .fifo_data          (fifo_write_data),
    .fifo_full          (fifo_full),
    .fifo_not_empty     (fifo_write_not_empty)
  );

  dm_async_fifo u_table_fifo (
    .write_clk       (clk_register),
    .write_clear     (fifo_clear),
    .write_enable    (fifo_push),
    .write_data      (fifo_write_data),
    .write_full      (fifo_full),
    .write_not_empty (fifo_write_not_empty),
    .read_clk        (clk_core),
    .read_flush      (core_reset),
    .read_enable     (fifo_pop),
    .read_not_empty  (fifo_read_not_empty),
    .read_data       (fifo_read_data)
  );

  dm_table_loader u_table_loader (
    .clk               (clk_core),
    .clk_table         (clk_table),
    .reset             (core_reset),
    .fifo_not_empty    (fifo_read_not_empty),
    .fifo_data         (fifo_read_data),
    .fifo_pop          (fifo_pop),
    .table_enable      (table_enable),
    .table_enable_next (table_enable_next),
    .tbl_valid         (tbl_valid),
    .tbl_addr          (tbl_addr),
    .tbl_data          (tbl_data)
  );

  // Input capture and dispatch
  dm_input_capture u_input_capture (
    .clk                 (clk_core),
    .clk_capture         (clk_capture),
    .reset               (core_reset),
    .fec_amp             (fec_amp),
    .fec_valid           (fec_valid),
    .fec_block_start     (fec_block_start),
    .capture_enable      (capture_enable),
    .capture_enable_next (capture_enable_next),
    .relay_enable_next   (relay_enable_next),
    .realign             (realign),
    .block_valid         (block_valid),
    .block_amp           (block_amp)
  );

  dm_realign_sender u_realign_sender (
    .clk         (clk_core),
    .reset       (core_reset),
    .realign     (realign),
    .acknowledge (realign_ack),
    .request     (realign_request)
  );

  dm_dispatch u_dispatch (
    .clk                   (clk_core),
    .clk_relay             (clk_relay),
    .reset                 (core_reset),
    .block_valid           (block_valid),
    .block_amp             (block_amp),
    .res_valid             (res_valid),
    .tbl_valid             (tbl_valid),
    .table_write_next      (table_enable),
    .relay_enable          (relay_enable),
    .blk_valid             (blk_valid),
    .blk_amp               (blk_amp),
    .tag_push              (tag_push),
    .tag_mark              (tag_mark),
    .any_in_flight         (any_in_flight),
    .partition_enable      (partition_enable),
    .partition_enable_next (partition_enable_next)
  );

  // Partitions
  dm_partition u_partition0 (
    .clk_core   (partition_clock[0]),
    .rst_core_n (partition_reset_n[0]),
    .blk_valid  (blk_valid[0]),
    .blk_amp    (blk_amp[0]),
    .tbl_valid  (tbl_valid[0]),
    .tbl_addr   (tbl_addr[0]),
    .tbl_data   (tbl_data[0]),
    .res_valid  (res_valid[0]),
    .res_index  (res_index[0]),
    .res_length (res_length[0]),
    .res_early  (res_early[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (partition_scan_out[0])
  );

  dm_partition u_partition1 (
    .clk_core   (partition_clock[1]),
    .rst_core_n (partition_reset_n[1]),
    .blk_valid  (blk_valid[1]),
    .blk_amp    (blk_amp[1]),
    .tbl_valid  (tbl_valid[1]),
    .tbl_addr   (tbl_addr[1]),
    .tbl_data   (tbl_data[1]),
    .res_valid  (res_valid[1]),
    .res_index  (res_index[1]),
    .res_length (res_length[1]),
    .res_early  (res_early[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (partition_scan_out[1])
  );

  dm_partition u_partition2 (
    .clk_core   (partition_clock[2]),
    .rst_core_n (partition_reset_n[2]),
    .blk_valid  (blk_valid[2]),
    .blk_amp    (blk_amp[2]),
    .tbl_valid  (tbl_valid[2]),
    .tbl_addr   (tbl_addr[2]),
    .tbl_data   (tbl_data[2]),
    .res_valid  (res_valid[2]),
    .res_index  (res_index[2]),
    .res_length (res_length[2]),
    .res_early  (res_early[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (partition_scan_out[2])
  );

  dm_partition u_partition3 (
    .clk_core   (partition_clock[3]),
    .rst_core_n (partition_reset_n[3]),
    .blk_valid  (blk_valid[3]),
    .blk_amp    (blk_amp[3]),
    .tbl_valid  (tbl_valid[3]),
    .tbl_addr   (tbl_addr[3]),
    .tbl_data   (tbl_data[3]),
    .res_valid  (res_valid[3]),
    .res_index  (res_index[3]),
    .res_length (res_length[3]),
    .res_early  (res_early[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (partition_scan_out[3])
  );

  dm_partition u_partition4 (
    .clk_core   (partition_clock[4]),
    .rst_core_n (partition_reset_n[4]),
    .blk_valid  (blk_valid[4]),
    .blk_amp    (blk_amp[4]),
    .tbl_valid  (tbl_valid[4]),
    .tbl_addr   (tbl_addr[4]),
    .tbl_data   (tbl_data[4]),
    .res_valid  (res_valid[4]),
    .res_index  (res_index[4]),
    .res_length (res_length[4]),
    .res_early  (res_early[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (partition_scan_out[4])
  );

  dm_partition u_partition5 (
    .clk_core   (partition_clock[5]),
    .rst_core_n (partition_reset_n[5]),
    .blk_valid  (blk_valid[5]),
    .blk_amp    (blk_amp[5]),
    .tbl_valid  (tbl_valid[5]),
    .tbl_addr   (tbl_addr[5]),
    .tbl_data   (tbl_data[5]),
    .res_valid  (res_valid[5]),
    .res_index  (res_index[5]),
    .res_length (res_length[5]),
    .res_early  (res_early[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (partition_scan_out[5])
  );

  dm_partition u_partition6 (
    .clk_core   (partition_clock[6]),
    .rst_core_n (partition_reset_n[6]),
    .blk_valid  (blk_valid[6]),
    .blk_amp    (blk_amp[6]),
    .tbl_valid  (tbl_valid[6]),
    .tbl_addr   (tbl_addr[6]),
    .tbl_data   (tbl_data[6]),
    .res_valid  (res_valid[6]),
    .res_index  (res_index[6]),
    .res_length (res_length[6]),
    .res_early  (res_early[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (partition_scan_out[6])
  );

  dm_partition u_partition7 (
    .clk_core   (partition_clock[7]),
    .rst_core_n (partition_reset_n[7]),
    .blk_valid  (blk_valid[7]),
    .blk_amp    (blk_amp[7]),
    .tbl_valid  (tbl_valid[7]),
    .tbl_addr   (tbl_addr[7]),
    .tbl_data   (tbl_data[7]),
    .res_valid  (res_valid[7]),
    .res_index  (res_index[7]),
    .res_length (res_length[7]),
    .res_early  (res_early[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'd0),
    .scan_out   (partition_scan_out[7])
  );

  // Result queues
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_queue
    dm_result_queue u_result_queue (
      .clk         (clk_merge),
      .reset       (core_reset),
      .tag_push    (tag_push[partition]),
      .tag_mark    (tag_mark[partition]),
      .res_early   (res_early[partition]),
      .res_valid   (res_valid[partition]),
      .res_index   (res_index[partition]),
      .res_length  (res_length[partition]),
      .pop         (pop[partition]),
      .next_valid  (next_valid[partition]),
      .next_mark   (next_mark[partition]),
      .next_length (next_length[partition]),
      .head_index  (head_index[partition])
    );
  end

  // Merge packer and output register
  dm_merge_packer u_merge_packer (
    .clk            (clk_merge),
    .reset          (core_reset),
    .next_valid     (next_valid),
    .next_mark      (next_mark),
    .next_length    (next_length),
    .head_index     (head_index),
    .pop            (pop),
    .merge_busy     (merge_busy),
    .merge_continue (merge_continue),
    .dm_data        (dm_data),
    .dm_valid       (dm_valid),
    .dm_bits        (dm_bits)
  );

endmodule
