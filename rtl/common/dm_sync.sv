// Flip-flop synchronizer

module dm_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  // Add the third stage where a signal changes at its clock's rate
  if (STAGES > 2) begin : gen_third
    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end
  end else begin : gen_two
    assign stage3 = stage2;
  end

  assign q = stage3;

endmodule
