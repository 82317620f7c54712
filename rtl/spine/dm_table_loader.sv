// Table write loader

module dm_table_loader #(
  parameter int PARTITIONS = 8
) (
  input  logic                         clk,
  input  logic                         clk_table,
  input  logic                         reset,
  input  logic                         fifo_not_empty,
  input  logic [45:0]                  fifo_data,
  output logic                         fifo_pop,
  output logic                         table_enable,
  output logic                         table_enable_next,
  output logic [PARTITIONS-1:0]        tbl_valid,
  output logic [PARTITIONS-1:0][13:0]  tbl_addr,
  output logic [PARTITIONS-1:0][31:0]  tbl_data
);

  logic        load_valid;
  logic [13:0] load_addr;
  logic [31:0] load_data;

  // Take one write a cycle from the FIFO
  // The word is held on the core clock, because the first cycle of a FIFO word is not known a cycle ahead and the
  // table gate's enable is registered. The gate clocks the relay to the partitions alone.
  assign fifo_pop          = fifo_not_empty && !reset;
  assign table_enable      = load_valid;
  assign table_enable_next = fifo_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= fifo_not_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      load_addr <= fifo_data[45:32];
      load_data <= fifo_data[31:0];
    end
  end

  // Relay the write to every partition
  always_ff @(posedge clk) begin
    if (reset) begin
      tbl_valid <= '0;
    end else begin
      tbl_valid <= {PARTITIONS{load_valid}};
    end
  end

  always_ff @(posedge clk_table) begin
    tbl_addr <= {PARTITIONS{load_addr}};
    tbl_data <= {PARTITIONS{load_data}};
  end

endmodule
