// Count banks and rotation

module dm_count_banks #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [ENGINES-1:0]        read_valid,
  input  logic [ENGINES-1:0][1:0]   read_bank,
  input  logic [ENGINES-1:0][7:0]   read_entry,
  input  logic                      write_valid,
  input  logic [1:0]                write_bank,
  input  logic [7:0]                write_entry,
  input  logic [127:0]              write_data,
  output logic [ENGINES-1:0][127:0] engine_word
);

  logic [3:0][ENGINES-1:0] request;
  logic [3:0]              write_request;

  logic [3:0]              select_q;
  logic [3:0]              write_q;
  logic [7:0]              write_entry_q;
  logic [3:0][7:0]         address;
  logic [3:0][ENGINES-1:0] owner_q;
  logic [3:0][ENGINES-1:0] owner_data_q;
  logic [3:0][127:0]       read_data;

  // Route each engine request to its bank
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_request[k] = write_valid && write_bank == 2'(k);
      for (int e = 0; e < ENGINES; e++) begin
        request[k][e] = read_valid[e] && read_bank[e] == 2'(k);
      end
    end
  end

  // Register the bank ports, where a table write wins over an engine read
  always_ff @(posedge clk) begin
    if (reset) begin
      select_q     <= '0;
      write_q      <= '0;
      owner_q      <= '0;
      owner_data_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        select_q[k] <= write_request[k] || (|request[k]);
        write_q[k]  <= write_request[k];
        owner_q[k]  <= write_request[k] ? '0 : request[k];
      end
      owner_data_q <= owner_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_entry_q <= write_entry;
    end
  end

  // Select each bank address from the entry registers of its owner.
  // The engines register their entries in the cycle of the request, so the
  // path into the SRAM is this select alone and no adder stands before it.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      address[k] = write_q[k] ? write_entry_q : 8'd0;
      for (int e = 0; e < ENGINES; e++) begin
        if (owner_q[k][e]) begin
          address[k] = address[k] | read_entry[e];
        end
      end
    end
  end

  // Banks by remaining length modulo four
  dm_sram_256x128 u_bank0 (
    .clk        (clk),
    .select     (select_q[0]),
    .write      (write_q[0]),
    .address    (address[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  dm_sram_256x128 u_bank1 (
    .clk        (clk),
    .select     (select_q[1]),
    .write      (write_q[1]),
    .address    (address[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  dm_sram_256x128 u_bank2 (
    .clk        (clk),
    .select     (select_q[2]),
    .write      (write_q[2]),
    .address    (address[2]),
    .write_data (write_data),
    .read_data  (read_data[2])
  );

  dm_sram_256x128 u_bank3 (
    .clk        (clk),
    .select     (select_q[3]),
    .write      (write_q[3]),
    .address    (address[3]),
    .write_data (write_data),
    .read_data  (read_data[3])
  );

  // Rotate the bank words to the engines that read them
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_word[e] = 128'd0;
      for (int k = 0; k < 4; k++) begin
        if (owner_data_q[k][e]) begin
          engine_word[e] = engine_word[e] | read_data[k];
        end
      end
    end
  end

  // Check that staggered engines never meet in a bank
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int k = 0; k < 4; k++) begin
        assert ((request[k] & (request[k] - 1'b1)) == '0)
          else $error("two engines read count bank %0d in one cycle", k);
      end
    end
  end

endmodule
