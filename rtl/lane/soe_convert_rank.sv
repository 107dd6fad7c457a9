// Position of the set bit of a given rank in a 16-bit segment
module soe_convert_rank (
  input  logic [15:0] bits,
  input  logic [3:0]  rank,
  output logic [3:0]  index
);

  // Nibble counts and their running sums
  logic [2:0][2:0] nibble_count;
  logic [3:0] first_end;
  logic [3:0] second_end;
  logic [3:0] third_end;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      nibble_count[n] = 3'(bits[4 * n]) + 3'(bits[4 * n + 1]) + 3'(bits[4 * n + 2]) + 3'(bits[4 * n + 3]);
    end
  end

  assign first_end = 4'(nibble_count[0]);
  assign second_end = 4'(nibble_count[0]) + 4'(nibble_count[1]);
  assign third_end = 4'(nibble_count[0]) + 4'(nibble_count[1]) + 4'(nibble_count[2]);

  // Nibble choice
  logic past_first;
  logic past_second;
  logic past_third;
  logic [1:0] nibble;
  logic [3:0] nibble_start;
  logic [1:0] inner_rank;
  logic [2:0] inner_bits;

  assign past_first = rank >= first_end;
  assign past_second = rank >= second_end;
  assign past_third = rank >= third_end;

  always_comb begin
    if (past_third) begin
      nibble = 2'd3;
      nibble_start = third_end;
    end else if (past_second) begin
      nibble = 2'd2;
      nibble_start = second_end;
    end else if (past_first) begin
      nibble = 2'd1;
      nibble_start = first_end;
    end else begin
      nibble = 2'd0;
      nibble_start = 4'd0;
    end
  end

  assign inner_rank = 2'(rank - nibble_start);
  assign inner_bits = bits[4 * nibble +: 3];

  // Within the nibble
  logic [1:0] pair_count;
  logic [1:0] pair_rank;
  logic high_pair;
  logic pair_first;

  assign pair_count = 2'(inner_bits[0]) + 2'(inner_bits[1]);
  assign high_pair = inner_rank >= pair_count;
  assign pair_rank = inner_rank - (high_pair ? pair_count : 2'd0);
  assign pair_first = high_pair ? inner_bits[2] : inner_bits[0];

  assign index = {nibble, high_pair, (pair_rank != 2'd0) | ~pair_first};

endmodule
