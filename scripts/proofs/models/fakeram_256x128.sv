// SRAM proof model, 256 x 128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in,
  input  logic [127:0] read_word
);

  // The wrapper leaves read_word open, so the solver picks the word read in every step.
  // The proof gives both designs one word where both read one address of equal contents.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
    end
  end

endmodule
