// Ranking engine

module dm_rank_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         start,
  input  logic [39:0]  block_amp,
  input  logic [19:0]  block_count,
  input  logic [127:0] bank_word,
  input  logic [39:0]  class_offset,
  output logic         active,
  output logic         last_position,
  output logic         lookup_request,
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_entry,
  output logic         result_next,
  output logic         result_valid,
  output logic [39:0]  result_propagate,
  output logic [38:0]  result_generate
);

  logic            gated_clk;
  logic            clock_enable;

  logic [39:0]     amplitudes;
  logic [3:0][4:0] count;
  logic [4:0]      remaining;
  logic [1:0]      current;
  logic            free;

  logic [3:0][3:0]      ahead;
  logic [3:0][3:0][4:0] spread;
  logic [3:0][1:0]      order;
  logic [3:0]      smaller;
  logic [2:0]      lowest;
  logic [2:0]      gap_low;
  logic [3:0]      gap_mid;
  logic [4:0]      remainder;

  logic            sort_valid;
  logic            sort_first;
  logic            sort_last;
  logic [1:0]      sort_bank;
  logic [3:0]      sort_mask;

  logic            term_valid;
  logic            term_first;
  logic            term_last;
  logic [1:0]      term_bank;
  logic [3:0]      term_mask;

  logic            address_valid;
  logic            address_first;
  logic            address_last;
  logic [3:0]      address_mask;

  logic            data_valid;
  logic            data_first;
  logic            data_last;
  logic [3:0]      data_mask;

  logic [3:0][33:0] selected;
  logic [33:0]     partial_sum;
  logic [33:0]     partial_carry;
  logic [33:0]     reduced_sum;
  logic [33:0]     reduced_carry;

  logic            sum_valid;
  logic            sum_first;
  logic            sum_last;
  logic [33:0]     sum_sum;
  logic [33:0]     sum_carry;

  logic [39:0]     rank_sum;
  logic [39:0]     rank_carry;
  logic [39:0]     previous_sum;
  logic [39:0]     previous_carry;
  logic [39:0]     partial_low;
  logic [39:0]     partial_high;
  logic [39:0]     offset_term;
  logic [39:0]     merge_sum;
  logic [39:0]     merge_carry;
  logic [39:0]     fold_sum;
  logic [39:0]     fold_carry;
  logic [39:0]     next_sum;
  logic [39:0]     next_carry;

  // Gate the engine clock while it holds no block
  assign clock_enable = start | active | sort_valid | term_valid | address_valid
                      | data_valid | sum_valid | result_valid;

  dm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Step through the block, one amplitude per cycle
  assign current        = amplitudes[1:0];
  assign last_position  = active && remaining == 5'd1;
  assign lookup_request = active && remaining == 5'd2;

  // Load a block whenever the engine is free, so that start drives no load select.
  // An engine that is free and not started loads a block that it never uses.
  assign free = !active || last_position;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= start || (active && !last_position);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      remaining <= 5'd0;
    end else if (free) begin
      remaining <= 5'd20;
    end else begin
      remaining <= remaining - 5'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (free) begin
      amplitudes <= block_amp;
      count      <= block_count;
    end else begin
      amplitudes <= {2'b00, amplitudes[39:2]};
      for (int b = 0; b < 4; b++) begin
        if (current == 2'(b)) begin
          count[b] <= count[b] - 5'd1;
        end
      end
    end
  end

  // Order the remaining parts, ties to the lower amplitude, and take the
  // distance between each pair so that no subtraction follows the sort
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 4; c++) begin
        ahead[b][c]  = (b < c) ? count[b] >= count[c] : count[b] > count[c];
        spread[b][c] = ahead[b][c] ? count[b] - count[c] : count[c] - count[b];
      end
    end
    for (int b = 0; b < 4; b++) begin
      order[b] = 2'd0;
      for (int c = 0; c < 4; c++) begin
        if (c != b && ahead[c][b]) begin
          order[b] = order[b] + 2'd1;
        end
      end
    end
  end

  // Select the smallest part, the gaps between sorted parts and the counts to add
  always_comb begin
    lowest    = 3'd0;
    remainder = 5'd0;
    gap_low   = 3'd0;
    gap_mid   = 4'd0;
    for (int b = 0; b < 4; b++) begin
      if (order[b] == 2'd3) begin
        lowest    = lowest | count[b][2:0];
        remainder = remainder | (remaining - {count[b][2:0], 2'b00});
      end
      for (int c = b + 1; c < 4; c++) begin
        if ((order[b] ^ order[c]) == 2'b01 && order[b][1] == 1'b1) begin
          gap_low = gap_low | spread[b][c][2:0];
        end
        if ((order[b] ^ order[c]) == 2'b11 && order[b][1] != order[b][0]) begin
          gap_mid = gap_mid | spread[b][c][3:0];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      smaller[j] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (order[b] == 2'(j) && 2'(b) < current) begin
          smaller[j] = 1'b1;
        end
      end
    end
  end

  // Compute the bank entry over three register stages. The entry is registered
  // together with the bank port, so it reaches the banks one cycle after its request.
  dm_bank_address u_bank_address (
    .clk       (gated_clk),
    .remaining (remaining),
    .lowest    (lowest),
    .remainder (remainder),
    .gap_low   (gap_low),
    .gap_mid   (gap_mid),
    .entry     (read_entry)
  );

  // Carry the position flags, the bank and the mask along the read.
  // Only the valid bits need a reset, the rest is qualified by them.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sort_valid    <= 1'b0;
      term_valid    <= 1'b0;
      address_valid <= 1'b0;
      data_valid    <= 1'b0;
    end else begin
      sort_valid    <= active;
      term_valid    <= sort_valid;
      address_valid <= term_valid;
      data_valid    <= address_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sort_first    <= remaining == 5'd20;
    sort_last     <= remaining == 5'd1;
    sort_bank     <= remaining[1:0];
    sort_mask     <= smaller;
    term_first    <= sort_first;
    term_last     <= sort_last;
    term_bank     <= sort_bank;
    term_mask     <= sort_mask;
    address_first <= term_first;
    address_last  <= term_last;
    address_mask  <= term_mask;
    data_first    <= address_first;
    data_last     <= address_last;
    data_mask     <= address_mask;
  end

  assign read_valid = term_valid;
  assign read_bank  = term_bank;

  // Select the counts of the smaller amplitudes and reduce them to two words
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      selected[j] = data_mask[j] ? {2'b00, bank_word[32 * j +: 32]} : 34'd0;
    end
  end

  assign partial_sum   = selected[0] ^ selected[1] ^ selected[2];
  assign partial_carry = ((selected[0] & selected[1]) | (selected[0] & selected[2])
                       | (selected[1] & selected[2])) << 1;
  assign reduced_sum   = partial_sum ^ partial_carry ^ selected[3];
  assign reduced_carry = ((partial_sum & partial_carry) | (partial_sum & selected[3])
                       | (partial_carry & selected[3])) << 1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= data_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_first <= data_first;
    sum_last  <= data_last;
    sum_sum   <= reduced_sum;
    sum_carry <= reduced_carry;
  end

  // Accumulate the rank in carry-save form, so that the loop holds no carry chain,
  // and add the class offset with the last partial count
  assign previous_sum   = sum_first ? 40'd0 : rank_sum;
  assign previous_carry = sum_first ? 40'd0 : rank_carry;
  assign partial_low    = {6'd0, sum_sum};
  assign partial_high   = {6'd0, sum_carry};
  assign offset_term    = sum_last ? class_offset : 40'd0;

  assign merge_sum      = previous_sum ^ previous_carry ^ partial_low;
  assign merge_carry    = ((previous_sum & previous_carry) | (previous_sum & partial_low)
                        | (previous_carry & partial_low)) << 1;
  assign fold_sum       = merge_sum ^ merge_carry ^ partial_high;
  assign fold_carry     = ((merge_sum & merge_carry) | (merge_sum & partial_high)
                        | (merge_carry & partial_high)) << 1;
  assign next_sum       = fold_sum ^ fold_carry ^ offset_term;
  assign next_carry     = ((fold_sum & fold_carry) | (fold_sum & offset_term)
                        | (fold_carry & offset_term)) << 1;

  always_ff @(posedge gated_clk) begin
    rank_sum   <= next_sum;
    rank_carry <= next_carry;
  end

  // Flag the result a cycle ahead, while the last partial count is added
  assign result_next = sum_valid && sum_last;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_next;
    end
  end

  // Give the rank as the bitwise propagate and generate terms of the index add,
  // so that they form while the partition's select register drives its load
  assign result_propagate = rank_sum ^ rank_carry;
  assign result_generate  = rank_sum[38:0] & rank_carry[38:0];

endmodule
