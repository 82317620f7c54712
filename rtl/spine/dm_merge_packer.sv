// Merge packer and output register

module dm_merge_packer #(
  parameter int PARTITIONS      = 8,
  parameter int TIMEOUT_CYCLES  = 3
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [PARTITIONS-1:0]       next_valid,
  input  logic [PARTITIONS-1:0]       next_mark,
  input  logic [PARTITIONS-1:0][5:0]  next_length,
  input  logic [PARTITIONS-1:0][39:0] head_index,
  output logic [PARTITIONS-1:0]       pop,
  output logic                        merge_busy,
  output logic                        merge_continue,
  output logic [63:0]                 dm_data,
  output logic                        dm_valid,
  output logic [6:0]                  dm_bits
);

  localparam int POINTER_BITS = $clog2(PARTITIONS);
  localparam int CANDIDATES   = 4;

  typedef enum logic [1:0] {
    KEEP,
    FULL,
    PARTIAL
  } mode_t;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_second;
  logic [1:0]              last_take;
  logic [1:0]              take_count;
  logic [CANDIDATES-1:0]   candidate_valid;
  logic [CANDIDATES-1:0]   candidate_mark;
  logic [5:0]              candidate_length [CANDIDATES];
  logic [6:0]              candidate_pair [CANDIDATES-1];
  logic [CANDIDATES-1:0]   upcoming_valid;
  logic [CANDIDATES-1:0]   upcoming_mark;
  logic [5:0]              upcoming_length [CANDIDATES];
  logic [6:0]              pair_length;
  logic [5:0]              held_bits;
  logic [5:0]              held_bits_next;
  logic [1:0]              held_age;
  logic                    flush_pending;
  logic                    flush_pending_next;
  logic                    first_valid;
  logic                    first_mark;
  logic [5:0]              first_length;
  logic [39:0]             first_index;
  logic                    second_valid;
  logic                    second_mark;
  logic [39:0]             second_index;
  logic [6:0]              first_total;
  logic [7:0]              second_total;
  logic                    take_first;
  logic                    take_second;
  logic [6:0]              total_bits;
  logic                    marked;
  mode_t                   mode;
  logic [79:0]             chunk;
  logic                    pack_active;
  mode_t                   pack_mode;
  logic [5:0]              pack_shift;
  logic [6:0]              pack_bits;
  logic [79:0]             pack_chunk;
  logic [62:0]             accumulator;
  logic [126:0]            combined;

  // Prepare the heads of the next cycle
  // The queues that the packer looks at next are never the ones it pops now, because it takes in dispatch order.
  // Their heads are therefore known a cycle ahead for each take count, and the take decision only selects them.
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : gen_candidate
    logic [POINTER_BITS-1:0] queue;

    assign queue                      = read_pointer + POINTER_BITS'(candidate);
    assign upcoming_valid[candidate]  = next_valid[queue];
    assign upcoming_mark[candidate]   = next_mark[queue];
    assign upcoming_length[candidate] = next_length[queue];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_take       <= '0;
      candidate_valid <= '0;
      candidate_mark  <= '0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        candidate_length[candidate] <= '0;
      end
      for (int candidate = 0; candidate < CANDIDATES - 1; candidate++) begin
        candidate_pair[candidate] <= '0;
      end
    end else begin
      last_take       <= take_count;
      candidate_valid <= upcoming_valid;
      candidate_mark  <= upcoming_mark;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        candidate_length[candidate] <= upcoming_length[candidate];
      end
      for (int candidate = 0; candidate < CANDIDATES - 1; candidate++) begin
        candidate_pair[candidate] <= 7'(upcoming_length[candidate]) + 7'(upcoming_length[candidate + 1]);
      end
    end
  end

  // Select the next two results by the last take count
  assign read_pointer_second = read_pointer + 1'b1;
  assign first_valid         = candidate_valid[last_take];
  assign first_mark          = candidate_mark[last_take];
  assign first_length        = candidate_length[last_take];
  assign first_index         = head_index[read_pointer];
  assign second_valid        = candidate_valid[last_take + 1'b1];
  assign second_mark         = candidate_mark[last_take + 1'b1];
  assign pair_length         = candidate_pair[last_take];
  assign second_index        = head_index[read_pointer_second];

  // Take up to two indices that fit the accumulator
  // A marked index ends the pair, so its partial word follows it at once.
  assign first_total  = 7'(held_bits) + 7'(first_length);
  assign second_total = 8'(held_bits) + 8'(pair_length);
  assign take_first   = !flush_pending && first_valid;
  assign take_second  = take_first && !first_mark && second_valid && !second_total[7];
  assign take_count   = {take_second, take_first && !take_second};

  always_comb begin
    if (take_second) begin
      total_bits = second_total[6:0];
      marked     = second_mark;
    end else if (take_first) begin
      total_bits = first_total;
      marked     = first_mark;
    end else begin
      total_bits = 7'(held_bits);
      marked     = 1'b0;
    end
  end

  assign chunk = (take_first ? {40'd0, first_index} : 80'd0) | (take_second ? {40'd0, second_index} << first_length : 80'd0);

  // Decide the word of this step
  always_comb begin
    mode               = KEEP;
    held_bits_next     = total_bits[5:0];
    flush_pending_next = 1'b0;
    if (flush_pending) begin
      mode           = PARTIAL;
      held_bits_next = '0;
    end else if (marked) begin
      held_bits_next = '0;
      if (total_bits > 7'd64) begin
        mode               = FULL;
        held_bits_next     = 6'(total_bits - 7'd64);
        flush_pending_next = 1'b1;
      end else if (total_bits == 7'd64) begin
        mode = FULL;
      end else if (total_bits != '0) begin
        mode = PARTIAL;
      end
    end else if (total_bits >= 7'd64) begin
      mode           = FULL;
      held_bits_next = 6'(total_bits - 7'd64);
    end else if (held_age == 2'(TIMEOUT_CYCLES) && total_bits != '0) begin
      mode           = PARTIAL;
      held_bits_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      held_bits     <= '0;
      held_age      <= '0;
      flush_pending <= 1'b0;
    end else begin
      read_pointer  <= read_pointer + POINTER_BITS'(take_count);
      held_bits     <= held_bits_next;
      flush_pending <= flush_pending_next;
      if (mode != KEEP || held_bits_next == '0) begin
        held_age <= '0;
      end else if (held_age != 2'(TIMEOUT_CYCLES)) begin
        held_age <= held_age + 1'b1;
      end
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_pop
    assign pop[partition] = (take_first && read_pointer == POINTER_BITS'(partition))
                         || (take_second && read_pointer_second == POINTER_BITS'(partition));
  end

  // Register the step for the packer
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_active <= 1'b0;
      pack_mode   <= KEEP;
      pack_shift  <= '0;
      pack_bits   <= '0;
      pack_chunk  <= '0;
    end else begin
      pack_active <= take_first || flush_pending;
      pack_mode   <= mode;
      pack_shift  <= held_bits;
      pack_bits   <= (mode == FULL) ? 7'd64 : total_bits;
      pack_chunk  <= chunk;
    end
  end

  // Pack the indices behind the held bits
  assign combined = {64'd0, accumulator} | ({47'd0, pack_chunk} << pack_shift);

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
      dm_valid    <= 1'b0;
      dm_bits     <= '0;
      dm_data     <= '0;
    end else begin
      case (pack_mode)
        FULL: begin
          accumulator <= combined[126:64];
        end
        PARTIAL: begin
          accumulator <= '0;
        end
        default: begin
          accumulator <= combined[62:0];
        end
      endcase
      dm_valid <= pack_mode != KEEP;
      dm_bits  <= (pack_mode != KEEP) ? pack_bits : '0;
      dm_data  <= (pack_mode != KEEP) ? combined[63:0] : '0;
    end
  end

  // Report activity for the merge clock gate
  // merge_continue holds exactly the terms that keep the gate open in the next cycle. The gate also stays open
  // while a word is registered or on the port (pack_active, dm_valid), but those follow from the terms a cycle
  // earlier, so merge_busy serves only the check of the registered enable.
  assign merge_busy     = (|next_valid) || held_bits != '0 || flush_pending || pack_active || pack_mode != KEEP || dm_valid;
  assign merge_continue = (|next_valid) || held_bits != '0 || flush_pending || pack_mode != KEEP;

  // Check the accumulator limits
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(mode == KEEP && total_bits > 7'd63)) else $error("accumulator overflow");
      assert (!(pack_mode == KEEP && combined[126:63] != '0)) else $error("accumulator bits beyond its width");
    end
  end

endmodule
