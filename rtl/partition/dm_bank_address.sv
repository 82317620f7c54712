// Count bank entry

module dm_bank_address (
  input  logic       clk,
  input  logic [4:0] remaining,
  input  logic [2:0] lowest,
  input  logic [4:0] remainder,
  input  logic [2:0] gap_low,
  input  logic [3:0] gap_mid,
  output logic [7:0] entry
);

  // Partitions into at most three parts
  function automatic logic [5:0] partitions3(input logic [4:0] total);
    case (total)
      5'd0:    partitions3 = 6'd1;
      5'd1:    partitions3 = 6'd1;
      5'd2:    partitions3 = 6'd2;
      5'd3:    partitions3 = 6'd3;
      5'd4:    partitions3 = 6'd4;
      5'd5:    partitions3 = 6'd5;
      5'd6:    partitions3 = 6'd7;
      5'd7:    partitions3 = 6'd8;
      5'd8:    partitions3 = 6'd10;
      5'd9:    partitions3 = 6'd12;
      5'd10:   partitions3 = 6'd14;
      5'd11:   partitions3 = 6'd16;
      5'd12:   partitions3 = 6'd19;
      5'd13:   partitions3 = 6'd21;
      5'd14:   partitions3 = 6'd24;
      5'd15:   partitions3 = 6'd27;
      5'd16:   partitions3 = 6'd30;
      5'd17:   partitions3 = 6'd33;
      5'd18:   partitions3 = 6'd37;
      5'd19:   partitions3 = 6'd40;
      5'd20:   partitions3 = 6'd44;
      default: partitions3 = 6'd0;
    endcase
  endfunction

  // First entry of each remaining length in its bank
  function automatic logic [6:0] first_entry(input logic [4:0] total);
    case (total)
      5'd4:    first_entry = 7'd1;
      5'd5:    first_entry = 7'd1;
      5'd6:    first_entry = 7'd2;
      5'd7:    first_entry = 7'd3;
      5'd8:    first_entry = 7'd6;
      5'd9:    first_entry = 7'd7;
      5'd10:   first_entry = 7'd11;
      5'd11:   first_entry = 7'd14;
      5'd12:   first_entry = 7'd21;
      5'd13:   first_entry = 7'd25;
      5'd14:   first_entry = 7'd34;
      5'd15:   first_entry = 7'd41;
      5'd16:   first_entry = 7'd55;
      5'd17:   first_entry = 7'd64;
      5'd18:   first_entry = 7'd81;
      5'd19:   first_entry = 7'd95;
      5'd20:   first_entry = 7'd119;
      default: first_entry = 7'd0;
    endcase
  endfunction

  logic [4:0][5:0] length_part;
  logic [6:0]      length_first;
  logic [2:0]      lowest_q;
  logic [4:0]      remainder_q;
  logic [2:0]      gap_low_q;
  logic [3:0]      gap_mid_q;

  logic [4:0][7:0] lowest_term;
  logic [5:0][7:0] gap_term;
  logic [7:0]      lead_low;
  logic [7:0]      lead_high;
  logic [7:0]      tail_low;
  logic [7:0]      tail_high;
  logic [7:0]      lead_low_q;
  logic [7:0]      lead_high_q;
  logic [7:0]      tail_low_q;
  logic [7:0]      tail_high_q;
  logic [3:0]      gap_mid_d;

  // Look up the terms of the remaining length m beside the sort
  always_ff @(posedge clk) begin
    for (int j = 0; j < 5; j++) begin
      length_part[j] <= partitions3(remaining - 5'(4 * j));
    end
    length_first <= first_entry(remaining);
    lowest_q     <= lowest;
    remainder_q  <= remainder;
    gap_low_q    <= gap_low;
    gap_mid_q    <= gap_mid;
  end

  // Select the terms of A(m, s3) and B(m - 4 s3, s2 - s3)
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      lowest_term[j] = 8'd0;
      if (3'(j) < lowest_q) begin
        lowest_term[j] = {2'b00, length_part[j]};
      end
    end
    for (int j = 0; j < 6; j++) begin
      gap_term[j] = 8'd0;
      if (3'(j) < gap_low_q) begin
        gap_term[j] = {4'b0000, 4'((remainder_q + 5'd2 - 5'(3 * j)) >> 1)};
      end
    end
  end

  // Add the terms in halves
  assign lead_low  = {1'b0, length_first} + lowest_term[0] + lowest_term[1];
  assign lead_high = lowest_term[2] + lowest_term[3] + lowest_term[4];
  assign tail_low  = gap_term[0] + gap_term[1] + gap_term[2];
  assign tail_high = gap_term[3] + gap_term[4] + gap_term[5];

  always_ff @(posedge clk) begin
    lead_low_q  <= lead_low;
    lead_high_q <= lead_high;
    tail_low_q  <= tail_low;
    tail_high_q <= tail_high;
    gap_mid_d   <= gap_mid_q;
  end

  // Sum the halves and the middle gap, registered a cycle ahead of the bank read
  always_ff @(posedge clk) begin
    entry <= lead_low_q + lead_high_q + tail_low_q + tail_high_q + {4'b0000, gap_mid_d};
  end

endmodule
