// Table write staging

module dm_table_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         tbl_valid,
  input  logic [13:0]  tbl_addr,
  input  logic [31:0]  tbl_data,
  input  logic         map_read_busy,
  input  logic         table_read_busy,
  output logic         busy,
  output logic         bank_write_valid,
  output logic [1:0]   bank_write_bank,
  output logic [7:0]   bank_write_entry,
  output logic [127:0] bank_write_data,
  output logic         map_write,
  output logic [5:0]   map_write_row,
  output logic [255:0] map_write_data,
  output logic         table_write,
  output logic [7:0]   table_write_class,
  output logic [63:0]  table_write_data
);

  logic         write_valid;
  logic [13:0]  write_address;
  logic [31:0]  write_data;

  logic         bank_region;
  logic         map_region;
  logic         class_region;
  logic         map_commit;
  logic         table_commit;

  logic [3:0][31:0] bank_stage;
  logic [6:0][31:0] map_stage;
  logic [31:0]      table_stage;

  logic         map_pending;
  logic [5:0]   map_pending_row;
  logic [31:0]  map_pending_top;
  logic         table_pending;
  logic [7:0]   table_pending_class;
  logic [31:0]  table_pending_top;

  // Register the table write port
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= tbl_valid;
    end
  end

  // The clock runs whenever tbl_valid is high, so the word needs no enable
  always_ff @(posedge clk) begin
    write_address <= tbl_addr;
    write_data    <= tbl_data;
  end

  // Decode the table regions
  assign bank_region  = write_valid && write_address[13:12] == 2'b01;
  assign map_region   = write_valid && write_address[13:9] == 5'b10000;
  assign class_region = write_valid && write_address[13:9] == 5'b10010;
  assign map_commit   = map_region && write_address[2:0] == 3'd7;
  assign table_commit = class_region && write_address[0];

  // Stage the parts of each word, cleared by a core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_stage  <= '0;
      map_stage   <= '0;
      table_stage <= '0;
    end else begin
      if (bank_region) begin
        bank_stage[write_address[1:0]] <= write_data;
      end
      if (map_region && !map_commit) begin
        map_stage[write_address[2:0]] <= write_data;
      end
      if (class_region && !table_commit) begin
        table_stage <= write_data;
      end
    end
  end

  // Commit a count word through the bank port register
  assign bank_write_valid = bank_region && write_address[1:0] == 2'd3;
  assign bank_write_bank  = write_address[11:10];
  assign bank_write_entry = write_address[9:2];
  assign bank_write_data  = bank_stage;

  // Commit class map and class table words in a cycle without a lookup.
  // A deferred word keeps only its highest part, because lookups are at
  // least five cycles apart and the lower parts stay staged until it is written.
  assign map_write         = (map_pending || map_commit) && !map_read_busy;
  assign map_write_row     = map_pending ? map_pending_row : write_address[8:3];
  assign map_write_data    = {map_pending ? map_pending_top : write_data, map_stage};
  assign table_write       = (table_pending || table_commit) && !table_read_busy;
  assign table_write_class = table_pending ? table_pending_class : write_address[8:1];
  assign table_write_data  = {table_pending ? table_pending_top : write_data, table_stage};

  always_ff @(posedge clk) begin
    if (reset) begin
      map_pending   <= 1'b0;
      table_pending <= 1'b0;
    end else begin
      map_pending   <= (map_pending && map_read_busy) || (map_commit && (map_pending || map_read_busy));
      table_pending <= (table_pending && table_read_busy) || (table_commit && (table_pending || table_read_busy));
    end
  end

  always_ff @(posedge clk) begin
    if (map_commit && (map_pending || map_read_busy)) begin
      map_pending_row <= write_address[8:3];
      map_pending_top <= write_data;
    end
    if (table_commit && (table_pending || table_read_busy)) begin
      table_pending_class <= write_address[8:1];
      table_pending_top   <= write_data;
    end
  end

  assign busy = write_valid || map_pending || table_pending;

  // Check that a deferred word is written in the next cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(map_pending && map_read_busy))
        else $error("class map commit deferred twice");
      assert (!(table_pending && table_read_busy))
        else $error("class table commit deferred twice");
    end
  end

endmodule
