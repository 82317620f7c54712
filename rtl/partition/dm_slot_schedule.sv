// Engine slot schedule

module dm_slot_schedule #(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               block_waiting,
  input  logic [ENGINES-1:0] engine_active,
  input  logic [ENGINES-1:0] engine_last,
  output logic               start_any,
  output logic [ENGINES-1:0] start
);

  logic [4:0]         phase;
  logic               idle_next;
  logic [ENGINES-1:0] slot_open;

  // Find whether any engine still reads in the next cycle
  assign idle_next = &(~engine_active | engine_last);

  // Open slot e in the cycle before phase 5e
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      slot_open[e] = phase == 5'((5 * e + 19) % 20);
    end
  end

  // Start at once on engine 0 when all engines are idle, otherwise in the slot
  assign start_any = block_waiting && (idle_next || (|slot_open));
  assign start     = !block_waiting ? '0
                   : idle_next      ? ENGINES'(1)
                   : slot_open;

  // Count the 20-cycle schedule, realigned by a start on idle engines
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 5'd0;
    end else if (block_waiting && idle_next) begin
      phase <= 5'd0;
    end else if (phase == 5'd19) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // Check that a started engine is free
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((start & engine_active & ~engine_last) == '0)
        else $error("engine started while still reading");
    end
  end

endmodule
