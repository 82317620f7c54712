// Partition front end

module dm_front_end #(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               blk_valid,
  input  logic [39:0]        blk_amp,
  input  logic               tbl_valid,
  input  logic [13:0]        tbl_addr,
  input  logic [31:0]        tbl_data,
  input  logic               start_any,
  input  logic [ENGINES-1:0] start,
  input  logic [ENGINES-1:0] lookup_request,
  output logic               block_waiting,
  output logic [39:0]        block_amp,
  output logic [19:0]        block_count,
  output logic               bank_write_valid,
  output logic [1:0]         bank_write_bank,
  output logic [7:0]         bank_write_entry,
  output logic [127:0]       bank_write_data,
  output logic [39:0]        class_offset,
  output logic [5:0]         class_length
);

  logic                     buffer_clk;
  logic                     front_clk;
  logic                     front_enable;

  logic [6:0][3:0][1:0]     arrival_count;
  logic [6:0][3:0][1:0]     group_count;
  logic [3:0][4:0]          type_count;

  logic                     count_valid;
  logic [ENGINES-1:0]       count_engine;
  logic [4:0]               count_zero;
  logic [4:0]               count_one;
  logic [4:0]               count_two;

  logic [10:0]              head;
  logic [4:0]               ones_weight;
  logic [7:0]               triangle;
  logic                     factor_valid;
  logic [ENGINES-1:0]       factor_engine;
  logic [10:0]              factor_head;
  logic [4:0]               factor_ones;
  logic [4:0]               factor_weight;
  logic [7:0]               factor_triangle;
  logic [10:0]              base;
  logic [9:0]               product;
  logic                     part_valid;
  logic [ENGINES-1:0]       part_engine;
  logic [10:0]              part_base;
  logic [9:0]               part_product;
  logic [10:0]              type_index;
  logic [ENGINES-1:0][10:0] engine_type;

  logic [10:0]              lookup_type;
  logic                     map_read;
  logic [5:0]               map_row;
  logic [4:0]               map_byte;
  logic                     table_read;
  logic                     class_ready;
  logic [4:0]               table_byte;
  logic [7:0]               class_number;
  logic [255:0]             map_word;
  logic [63:0]              table_word;
  logic [5:0]               raw_length;

  logic                     stage_busy;
  logic                     map_write;
  logic [5:0]               map_write_row;
  logic [255:0]             map_write_data;
  logic                     table_write;
  logic [7:0]               table_write_class;
  logic [63:0]              table_write_data;

  // Sums of C(22 - k, 2) over k below the count of amplitude 0
  function automatic logic [10:0] zero_offset(input logic [4:0] zeros);
    case (zeros)
      5'd1:    zero_offset = 11'd231;
      5'd2:    zero_offset = 11'd441;
      5'd3:    zero_offset = 11'd631;
      5'd4:    zero_offset = 11'd802;
      5'd5:    zero_offset = 11'd955;
      5'd6:    zero_offset = 11'd1091;
      5'd7:    zero_offset = 11'd1211;
      5'd8:    zero_offset = 11'd1316;
      5'd9:    zero_offset = 11'd1407;
      5'd10:   zero_offset = 11'd1485;
      5'd11:   zero_offset = 11'd1551;
      5'd12:   zero_offset = 11'd1606;
      5'd13:   zero_offset = 11'd1651;
      5'd14:   zero_offset = 11'd1687;
      5'd15:   zero_offset = 11'd1715;
      5'd16:   zero_offset = 11'd1736;
      5'd17:   zero_offset = 11'd1751;
      5'd18:   zero_offset = 11'd1761;
      5'd19:   zero_offset = 11'd1767;
      5'd20:   zero_offset = 11'd1770;
      default: zero_offset = 11'd0;
    endcase
  endfunction

  // Block buffer
  dm_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (blk_valid),
    .test_enable (test_enable),
    .gated_clk   (buffer_clk)
  );

  // Count each amplitude value in groups of three as the block arrives, so that
  // the type count of the waiting block reaches the engines within one cycle
  always_comb begin
    for (int g = 0; g < 7; g++) begin
      for (int b = 0; b < 4; b++) begin
        arrival_count[g][b] = 2'd0;
        for (int i = 3 * g; i < 3 * g + 3 && i < 20; i++) begin
          arrival_count[g][b] = arrival_count[g][b] + {1'b0, blk_amp[2 * i +: 2] == 2'(b)};
        end
      end
    end
  end

  // The buffer clock runs only for a new block, or in test and reset
  always_ff @(posedge buffer_clk) begin
    block_amp   <= blk_amp;
    group_count <= arrival_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_waiting <= 1'b0;
    end else begin
      block_waiting <= blk_valid || (block_waiting && !start_any);
    end
  end

  // Add the group counts of the waiting block
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      type_count[b] = 5'd0;
      for (int g = 0; g < 7; g++) begin
        type_count[b] = type_count[b] + {3'd0, group_count[g][b]};
      end
    end
  end

  assign block_count = type_count;

  // Front-end clock, on for table writes and for the work of each started block
  assign front_enable = tbl_valid | stage_busy | start_any | count_valid | factor_valid
                      | part_valid | (|lookup_request) | map_read | table_read | class_ready;

  dm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (test_enable),
    .gated_clk   (front_clk)
  );

  // Register the composition of a started block
  always_ff @(posedge front_clk) begin
    if (reset) begin
      count_valid  <= 1'b0;
      factor_valid <= 1'b0;
      part_valid   <= 1'b0;
    end else begin
      count_valid  <= start_any;
      factor_valid <= count_valid;
      part_valid   <= factor_valid;
    end
  end

  always_ff @(posedge front_clk) begin
    if (start_any) begin
      count_engine <= start;
      count_zero   <= type_count[0];
      count_one    <= type_count[1];
      count_two    <= type_count[2];
    end
  end

  // Type index in three stages, n1 (21 - n0) - n1 (n1 - 1) / 2 for the ones.
  // The engine reads the index 19 cycles after its start, so the stages add no latency.
  assign head        = zero_offset(count_zero) + {6'd0, count_two};
  assign ones_weight = 5'd21 - count_zero;
  assign triangle    = 8'(({5'd0, count_one} * {5'd0, count_one - 5'd1}) >> 1);

  always_ff @(posedge front_clk) begin
    if (count_valid) begin
      factor_engine   <= count_engine;
      factor_head     <= head;
      factor_ones     <= count_one;
      factor_weight   <= ones_weight;
      factor_triangle <= triangle;
    end
  end

  // Multiply the ones beside the head less the triangle, modulo 2^11
  assign base    = factor_head - {3'd0, factor_triangle};
  assign product = {5'd0, factor_ones} * {5'd0, factor_weight};

  always_ff @(posedge front_clk) begin
    if (factor_valid) begin
      part_engine  <= factor_engine;
      part_base    <= base;
      part_product <= product;
    end
  end

  assign type_index = part_base + {1'b0, part_product};

  always_ff @(posedge front_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (part_valid && part_engine[e]) begin
        engine_type[e] <= type_index;
      end
    end
  end

  // Look up the class when the engine reaches position 18
  always_comb begin
    lookup_type = 11'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (lookup_request[e]) begin
        lookup_type = lookup_type | engine_type[e];
      end
    end
  end

  always_ff @(posedge front_clk) begin
    if (reset) begin
      map_read    <= 1'b0;
      table_read  <= 1'b0;
      class_ready <= 1'b0;
    end else begin
      map_read    <= |lookup_request;
      table_read  <= map_read;
      class_ready <= table_read;
    end
  end

  always_ff @(posedge front_clk) begin
    if (|lookup_request) begin
      map_row  <= lookup_type[10:5];
      map_byte <= lookup_type[4:0];
    end
    if (map_read) begin
      table_byte <= map_byte;
    end
  end

  dm_sram_64x256 u_class_map (
    .clk        (clk),
    .select     (map_read || map_write),
    .write      (map_write),
    .address    (map_read ? map_row : map_write_row),
    .write_data (map_write_data),
    .read_data  (map_word)
  );

  assign class_number = map_word[8 * table_byte +: 8];

  dm_sram_256x64 u_class_table (
    .clk        (clk),
    .select     (table_read || table_write),
    .write      (table_write),
    .address    (table_read ? class_number : table_write_class),
    .write_data (table_write_data),
    .read_data  (table_word)
  );

  // Clamp the index length to 40 bits
  assign raw_length = table_word[45:40];

  always_ff @(posedge front_clk) begin
    if (class_ready) begin
      class_offset <= table_word[39:0];
      class_length <= raw_length > 6'd40 ? 6'd40 : raw_length;
    end
  end

  // Table write staging
  dm_table_stage u_table_stage (
    .clk               (front_clk),
    .reset             (reset),
    .tbl_valid         (tbl_valid),
    .tbl_addr          (tbl_addr),
    .tbl_data          (tbl_data),
    .map_read_busy     (map_read),
    .table_read_busy   (table_read),
    .busy              (stage_busy),
    .bank_write_valid  (bank_write_valid),
    .bank_write_bank   (bank_write_bank),
    .bank_write_entry  (bank_write_entry),
    .bank_write_data   (bank_write_data),
    .map_write         (map_write),
    .map_write_row     (map_write_row),
    .map_write_data    (map_write_data),
    .table_write       (table_write),
    .table_write_class (table_write_class),
    .table_write_data  (table_write_data)
  );

  // Check that a block never arrives while one is still waiting
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(blk_valid && block_waiting && !start_any))
        else $error("block arrived while the block buffer was full");
      assert ((lookup_request & (lookup_request - 1'b1)) == '0)
        else $error("two class lookups in one cycle");
    end
  end

endmodule
