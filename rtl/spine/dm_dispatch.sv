// Block dispatch

module dm_dispatch #(
  parameter int PARTITIONS   = 8,
  parameter int IN_FLIGHT    = 16,
  parameter int DRAIN_CYCLES = 15
) (
  input  logic                        clk,
  input  logic                        clk_relay,
  input  logic                        reset,
  input  logic [1:0]                  block_valid,
  input  logic [1:0][39:0]            block_amp,
  input  logic [PARTITIONS-1:0]       res_valid,
  input  logic [PARTITIONS-1:0]       tbl_valid,
  input  logic                        table_write_next,
  output logic                        relay_enable,
  output logic [PARTITIONS-1:0]       blk_valid,
  output logic [PARTITIONS-1:0][39:0] blk_amp,
  output logic [PARTITIONS-1:0]       tag_push,
  output logic [PARTITIONS-1:0]       tag_mark,
  output logic                        any_in_flight,
  output logic [PARTITIONS-1:0]       partition_enable,
  output logic [PARTITIONS-1:0]       partition_enable_next
);

  localparam int POINTER_BITS = $clog2(PARTITIONS);
  localparam int FLIGHT_BITS  = $clog2(IN_FLIGHT + 1);
  localparam int DRAIN_BITS   = $clog2(DRAIN_CYCLES + 1);

  logic [POINTER_BITS-1:0]                 pointer;
  logic [POINTER_BITS-1:0]                 pointer_second;
  logic [PARTITIONS-1:0]                   select_first;
  logic [PARTITIONS-1:0]                   select_second;
  logic [PARTITIONS-1:0]                   last_block;
  logic [PARTITIONS-1:0][FLIGHT_BITS-1:0]  in_flight;
  logic [PARTITIONS-1:0][DRAIN_BITS-1:0]   drain;
  logic [PARTITIONS-1:0]                   flight_nonzero;

  // Point at the next partition in turn
  assign pointer_second = pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + POINTER_BITS'(block_valid[0]) + POINTER_BITS'(block_valid[1]);
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_select
    assign select_first[partition]  = block_valid[0] && pointer == POINTER_BITS'(partition);
    assign select_second[partition] = block_valid[1] && pointer_second == POINTER_BITS'(partition);
  end

  // Relay each block beside its partition
  assign relay_enable = |block_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      blk_valid  <= '0;
      last_block <= '0;
    end else begin
      blk_valid  <= select_first | select_second;
      last_block <= block_valid[1] ? select_second : select_first;
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_relay
    always_ff @(posedge clk_relay) begin
      if (select_first[partition]) begin
        blk_amp[partition] <= block_amp[0];
      end else if (select_second[partition]) begin
        blk_amp[partition] <= block_amp[1];
      end
    end
  end

  // Mark the last block before a cycle with no dispatch
  // The tag is written one cycle after the relay, when the following capture cycle is known.
  assign tag_push = blk_valid;
  assign tag_mark = last_block & {PARTITIONS{block_valid == 2'b00}};

  // Count the work in flight for the root clock gates
  // The drain count keeps the clock running for a while after the last event, so the partition clears its result
  // valid and finishes a table commit. It starts full after a core reset, so the relayed reset release reaches every
  // partition before its clock stops.
  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : gen_flight
    always_ff @(posedge clk) begin
      if (reset) begin
        in_flight[partition] <= '0;
        drain[partition]     <= DRAIN_BITS'(DRAIN_CYCLES);
      end else begin
        in_flight[partition] <= in_flight[partition] + FLIGHT_BITS'(blk_valid[partition]) - FLIGHT_BITS'(res_valid[partition]);
        if (blk_valid[partition] || tbl_valid[partition] || res_valid[partition]) begin
          drain[partition] <= DRAIN_BITS'(DRAIN_CYCLES);
        end else if (drain[partition] != '0) begin
          drain[partition] <= drain[partition] - 1'b1;
        end
      end
    end

    assign flight_nonzero[partition]   = in_flight[partition] != '0;
    assign partition_enable[partition] = flight_nonzero[partition] || drain[partition] != '0 || blk_valid[partition] || tbl_valid[partition];

    // Enable the gate of the next cycle
    // A result needs a block in flight, so it adds no term. The drain count restarts on every event and the reset
    // fills it.
    assign partition_enable_next[partition] = reset || select_first[partition] || select_second[partition] || table_write_next
                                           || blk_valid[partition] || tbl_valid[partition] || flight_nonzero[partition]
                                           || drain[partition] > DRAIN_BITS'(1);

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(in_flight[partition] == FLIGHT_BITS'(IN_FLIGHT) && blk_valid[partition] && !res_valid[partition]))
          else $error("partition %0d in-flight count overflow", partition);
        assert (!(in_flight[partition] == '0 && res_valid[partition] && !blk_valid[partition]))
          else $error("partition %0d result without a block", partition);
      end
    end
  end

  assign any_in_flight = |flight_nonzero;

endmodule
