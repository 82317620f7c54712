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
  output logic        head_valid,
  output logic        head_mark,
  output logic [5:0]  head_length,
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
  logic [ADDRESS_BITS-1:0]     read_pointer;
  logic [ADDRESS_BITS:0]       count;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (res_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (ADDRESS_BITS + 1)'(res_valid) - (ADDRESS_BITS + 1)'(pop);
    end
  end

  // Present the oldest result
  assign head_valid  = count != '0;
  assign head_mark   = entry_mark[read_pointer];
  assign head_length = entry_length[read_pointer];
  assign head_index  = entry_index[read_pointer];

  // Check the queue limits
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(res_valid && count == (ADDRESS_BITS + 1)'(DEPTH) && !pop)) else $error("result queue overflow");
      assert (!(pop && count == '0)) else $error("result queue underflow");
      assert (!(tag_push && tag_count == (TAG_ADDRESS_BITS + 1)'(TAG_DEPTH) && !res_valid)) else $error("tag queue overflow");
      assert (!(res_valid && tag_count == '0)) else $error("result without a dispatch tag");
      assert (!(res_valid && res_length > 6'd40)) else $error("result length over 40");
      assert (!(res_valid && (res_index >> res_length) != '0)) else $error("result index bits above its length");
    end
  end

endmodule
