// PLL ports for synthesis

module dm_pll (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic       bypass,
  input  logic [6:0] fb_div,
  input  logic [2:0] ref_div,
  output logic       clk_out,
  output logic       lock
);
endmodule
