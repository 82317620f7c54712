// Partition result queue

module dm_result_queue #(
  parameter int DEPTH     = 4,
  parameter int TAG_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        tag_push,
  input  logic        tag_mark,
  input  logic        res_early,
  input  logic        res_valid,
  input  logic [39:0] res_index,
  input  logic [5:0]  res_length,
  input  logic        pop,
  output logic        next_valid,
  output logic        next_mark,
  output logic [5:0]  next_length,
  output logic [39:0] head_index
);

  localparam int ADDRESS_BITS     = $clog2(DEPTH);
  localparam int TAG_ADDRESS_BITS = $clog2(TAG_DEPTH);

  logic [TAG_DEPTH-1:0]        tag_marks;
  logic [TAG_ADDRESS_BITS-1:0] tag_write;
  logic [TAG_ADDRESS_BITS-1:0] tag_read;
  logic [TAG_ADDRESS_BITS:0]   tag_count;
  logic [DEPTH-1:0]            entry_mark;
  logic [5:0]                  entry_length [DEPTH];
  logic [39:0]                 entry_index [DEPTH];
  logic [ADDRESS_BITS-1:0]     write_pointer;
  logic [ADDRESS_BITS-1:0]     index_pointer;
  logic [DEPTH-1:0]            read_select;
  logic [ADDRESS_BITS:0]       count;
  logic [ADDRESS_BITS:0]       count_kept;
  logic [ADDRESS_BITS:0]       count_popped;
  logic                        written;
  logic                        head_valid;

  // Keep the marks of blocks in flight
  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_marks[tag_write] <= tag_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write <= '0;
      tag_read  <= '0;
      tag_count <= '0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 1'b1;
      end
      if (res_early) begin
        tag_read <= tag_read + 1'b1;
      end
      tag_count <= tag_count + (TAG_ADDRESS_BITS + 1)'(tag_push) - (TAG_ADDRESS_BITS + 1)'(res_early);
    end
  end

  // Write the length and mark of a coming result
  always_ff @(posedge clk) begin
    if (res_early) begin
      entry_mark[write_pointer]   <= tag_marks[tag_read];
      entry_length[write_pointer] <= res_length;
    end
  end

  // Write the index a cycle later into the same entry
  // The packer takes an entry no earlier than the second cycle after res_early, which is the cycle after
  // res_valid, so the index is in its register by then.
  always_ff @(posedge clk) begin
    if (res_valid) begin
      entry_index[index_pointer] <= res_index;
    end
  end

  // Count a result one cycle after its early valid
  // The packer decides from the heads of the next cycle, so the entry's length and mark must be registered
  // a cycle before the result can be taken. The count waits for that write.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      index_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
      written       <= 1'b0;
    end else begin
      if (res_early) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (res_valid) begin
        index_pointer <= index_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      written <= res_early;
      count   <= pop ? count_popped : count_kept;
    end
  end

  // Prepare both counts, so the pop from the packer's take loop only selects one
  assign count_kept   = written ? count + 1'b1 : count;
  assign count_popped = written ? count : count - 1'b1;

  // Present the oldest result and the head of the next cycle
  // The next head is that of a queue that is not popped in this cycle. A length written in the last cycle already
  // stands at the read pointer when the queue is empty. The read pointer is one-hot, because the packer's selects
  // start from it.
  assign head_valid = count != '0;
  assign next_valid = head_valid || written;

  always_comb begin
    head_index  = '0;
    next_mark   = 1'b0;
    next_length = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_index  = head_index | (read_select[entry] ? entry_index[entry] : 40'd0);
      next_mark   = next_mark | (read_select[entry] && entry_mark[entry]);
      next_length = next_length | (read_select[entry] ? entry_length[entry] : 6'd0);
    end
  end

  // Check the queue limits
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (res_valid == written) else $error("result valid without an early valid in the cycle before");
      assert (!(res_early && (ADDRESS_BITS + 2)'(count) + (ADDRESS_BITS + 2)'(written) - (ADDRESS_BITS + 2)'(pop)
                >= (ADDRESS_BITS + 2)'(DEPTH))) else $error("result queue overflow");
      assert (!(pop && count == '0)) else $error("result queue underflow");
      assert (!(pop && read_select[index_pointer] && written)) else $error("result taken before its index");
      assert (!(tag_push && tag_count == (TAG_ADDRESS_BITS + 1)'(TAG_DEPTH) && !res_early)) else $error("tag queue overflow");
      assert (!(res_early && tag_count == '0)) else $error("result without a dispatch tag");
      assert (!(res_early && res_length > 6'd40)) else $error("result length over 40");
      assert (!(res_valid && (res_index >> entry_length[index_pointer]) != '0)) else $error("result index bits above its length");
    end
  end

endmodule
