// Position of the set bit of a given rank in a 16-bit segment, from the
// segment and the counts of its lower three nibbles
module soe_convert_rank (
  input  logic [15:0]     bits,
  input  logic [2:0][2:0] nibble_count,
  input  logic [3:0]      rank,
  output logic [3:0]      index
);

  // Rank of each nibble's first set bit
  logic [3:0][3:0] nibble_start;

  assign nibble_start[0] = 4'd0;
  assign nibble_start[1] = 4'(nibble_count[0]);
  assign nibble_start[2] = 4'(nibble_count[0]) + 4'(nibble_count[1]);
  assign nibble_start[3] = 4'(nibble_count[0]) + 4'(nibble_count[1]) + 4'(nibble_count[2]);

  // Bit within each nibble, as if the rank fell in it
  // Every nibble is worked out at once, so that the nibble choice is last.
  logic [3:0][1:0] inner_index;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [1:0] inner_rank;
      logic [2:0] inner_bits;
      logic [1:0] pair_count;
      logic [1:0] pair_rank;
      logic high_pair;
      logic pair_first;
      inner_rank = 2'(rank - nibble_start[n]);
      inner_bits = bits[4 * n +: 3];
      pair_count = 2'(inner_bits[0]) + 2'(inner_bits[1]);
      high_pair = inner_rank >= pair_count;
      pair_rank = inner_rank - (high_pair ? pair_count : 2'd0);
      pair_first = high_pair ? inner_bits[2] : inner_bits[0];
      inner_index[n] = {high_pair, (pair_rank != 2'd0) | ~pair_first};
    end
  end

  // Nibble choice
  logic [1:0] nibble;

  always_comb begin
    if (rank >= nibble_start[3]) begin
      nibble = 2'd3;
    end else if (rank >= nibble_start[2]) begin
      nibble = 2'd2;
    end else if (rank >= nibble_start[1]) begin
      nibble = 2'd1;
    end else begin
      nibble = 2'd0;
    end
  end

  assign index = {nibble, inner_index[nibble]};

endmodule
