// Realignment request

module dm_realign_sender (
  input  logic clk,
  input  logic reset,
  input  logic realign,
  input  logic acknowledge,
  output logic request
);

  logic acknowledge_sync;
  logic pending;
  logic start;

  // Synchronize the register port's acknowledge
  dm_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_sync_acknowledge (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // Raise the request once the last handshake has ended
  // A realignment during a handshake is held as pending, since the register port may already have set the flag
  // for the request in flight, and a clearing write may come before that handshake ends.
  assign start = (realign || pending) && !request && !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (realign) begin
      pending <= 1'b1;
    end
  end

endmodule
