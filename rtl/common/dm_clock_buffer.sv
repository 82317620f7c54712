// Forwarded clock buffer

module dm_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = clk_in;

endmodule
