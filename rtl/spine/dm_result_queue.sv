// Partition result queue

module dm_result_queue #(
  parameter int DEPTH     = 4,
  parameter int TAG_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        tag_push,
  input  logic        tag_mark,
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
      if (res_valid) begin
        tag_read <= tag_read + 1'b1;
      end
      tag_count <= tag_count + (TAG_ADDRESS_BITS + 1)'(tag_push) - (TAG_ADDRESS_BITS + 1)'(res_valid);
    end
  end

  // Write each result with its mark
  always_ff @(posedge clk) begin
    if (res_valid) begin
      entry_mark[write_pointer]   <= tag_marks[tag_read];
      entry_length[write_pointer] <= res_length;
      entry_index[write_pointer]  <= res_index;
    end
  end

  // Count a result one cycle after its write
  // The packer decides from the heads of the next cycle, so a result must be written a cycle before it can be
  // taken. This adds one cycle to every result.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
      written       <= 1'b0;
    end else begin
      if (res_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      written <= res_valid;
      count   <= pop ? count_popped : count_kept;
    end
  end

  // Prepare both counts, so the pop from the packer's take loop only selects one
  assign count_kept   = written ? count + 1'b1 : count;
  assign count_popped = written ? count : count - 1'b1;

  // Present the oldest result and the head of the next cycle
  // The next head is that of a queue that is not popped in this cycle. A result written in the last cycle already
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
      assert (!(res_valid && (ADDRESS_BITS + 2)'(count) + (ADDRESS_BITS + 2)'(written) - (ADDRESS_BITS + 2)'(pop)
                >= (ADDRESS_BITS + 2)'(DEPTH))) else $error("result queue overflow");
      assert (!(pop && count == '0)) else $error("result queue underflow");
      assert (!(tag_push && tag_count == (TAG_ADDRESS_BITS + 1)'(TAG_DEPTH) && !res_valid)) else $error("tag queue overflow");
      assert (!(res_valid && tag_count == '0)) else $error("result without a dispatch tag");
      assert (!(res_valid && res_length > 6'd40)) else $error("result length over 40");
      assert (!(res_valid && (res_index >> res_length) != '0)) else $error("result index bits above its length");
    end
  end

endmodule
