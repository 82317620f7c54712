// Clock gate cell, proof model

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;
  logic enabled;

  assign enable = ENA | SE;

  // Hold the enable through the high phase
  always_latch begin
    if (!CLK) begin
      enabled = enable;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
