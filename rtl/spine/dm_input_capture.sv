// FEC input capture

module dm_input_capture (
  input  logic             clk,
  input  logic             clk_capture,
  input  logic             reset,
  input  logic [63:0]      fec_amp,
  input  logic             fec_valid,
  input  logic             fec_block_start,
  output logic             capture_enable,
  output logic             capture_enable_next,
  output logic             relay_enable_next,
  output logic             realign,
  output logic [1:0]       block_valid,
  output logic [1:0][39:0] block_amp
);

  logic        input_valid;
  logic        input_start;
  logic [63:0] input_amp;
  logic        aligned;
  logic [2:0]  phase;
  logic [2:0]  phase_current;
  logic        accept;
  logic [31:0] leftover;
  logic [31:0] leftover_next;
  logic [1:0]  complete;
  logic [39:0] first_block;
  logic [39:0] second_block;

  // Register the input port
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= fec_valid;
      input_start <= fec_valid && fec_block_start;
    end
  end

  always_ff @(posedge clk) begin
    input_amp <= fec_amp;
  end

  assign capture_enable      = input_valid;
  assign capture_enable_next = !reset && fec_valid;

  // Align to the frame
  // A block start drops the incomplete block of the previous frame, and unaligned cycles are dropped.
  assign accept        = input_valid && (input_start || aligned);
  assign phase_current = input_start ? 3'd0 : phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
      phase   <= 3'd0;
    end else if (accept) begin
      aligned <= 1'b1;
      phase   <= (phase_current == 3'd4) ? 3'd0 : phase_current + 1'b1;
    end
  end

  // Flag a block start that cuts an incomplete frame
  assign realign = input_start && aligned && phase != 3'd0;

  // Assemble the blocks of this phase
  always_comb begin
    complete      = 2'b00;
    first_block   = '0;
    second_block  = '0;
    leftover_next = '0;
    case (phase_current)
      3'd0: begin
        complete      = 2'b01;
        first_block   = input_amp[39:0];
        leftover_next = {8'd0, input_amp[63:40]};
      end
      3'd1: begin
        complete      = 2'b11;
        first_block   = {input_amp[15:0], leftover[23:0]};
        second_block  = input_amp[55:16];
        leftover_next = {24'd0, input_amp[63:56]};
      end
      3'd2: begin
        complete      = 2'b01;
        first_block   = {input_amp[31:0], leftover[7:0]};
        leftover_next = input_amp[63:32];
      end
      3'd3: begin
        complete      = 2'b11;
        first_block   = {input_amp[7:0], leftover[31:0]};
        second_block  = input_amp[47:8];
        leftover_next = {16'd0, input_amp[63:48]};
      end
      default: begin
        complete      = 2'b11;
        first_block   = {input_amp[23:0], leftover[15:0]};
        second_block  = input_amp[63:24];
      end
    endcase
  end

  // Capture the completed blocks
  // Every aligned phase completes a block, so an accepted cycle relays in the next one.
  assign relay_enable_next = !reset && accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 2'b00;
    end else begin
      block_valid <= accept ? complete : 2'b00;
    end
  end

  always_ff @(posedge clk_capture) begin
    leftover     <= leftover_next;
    block_amp[0] <= first_block;
    block_amp[1] <= second_block;
  end

endmodule
