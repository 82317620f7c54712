// Table write FIFO

module dm_async_fifo #(
  parameter int WIDTH        = 46,
  parameter int ADDRESS_BITS = 2
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_not_empty,
  input  logic             read_clk,
  input  logic             read_flush,
  input  logic             read_enable,
  output logic             read_not_empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_sync;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_sync;
  logic [ADDRESS_BITS:0] write_sync_binary;

  // Write an entry
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // Clear the write pointer only while the read side flushes
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  dm_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_sync_read_pointer (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign write_full      = write_gray == {~read_gray_sync[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_sync[ADDRESS_BITS-2:0]};
  assign write_not_empty = write_gray != read_gray_sync;

  // Read an entry
  // The write pointer takes three stages, because it can move at the write clock's rate.
  dm_sync #(
    .WIDTH  (ADDRESS_BITS + 1),
    .STAGES (3)
  ) u_sync_write_pointer (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  always_comb begin
    write_sync_binary[ADDRESS_BITS] = write_gray_sync[ADDRESS_BITS];
    for (int bit_index = ADDRESS_BITS - 1; bit_index >= 0; bit_index--) begin
      write_sync_binary[bit_index] = write_sync_binary[bit_index + 1] ^ write_gray_sync[bit_index];
    end
  end

  assign read_binary_next = read_binary + 1'b1;
  assign read_not_empty   = read_gray != write_gray_sync;
  assign read_data        = storage[read_binary[ADDRESS_BITS-1:0]];

  // Flush every entry during core reset
  // The read side skips to the synchronized write pointer instead of clearing its own, so it never replays entries
  // that are left in the storage.
  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_binary <= write_sync_binary;
      read_gray   <= write_gray_sync;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Check the pointers
  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      assert (!write_full) else $error("table write FIFO overflow");
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_enable && !read_flush) begin
      assert (read_not_empty) else $error("table write FIFO underflow");
    end
  end

endmodule
