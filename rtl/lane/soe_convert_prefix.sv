// Segment bounds: the rank of the first mark of each segment within the word
module soe_convert_prefix (
  input  logic             runs_mode,
  input  logic [15:0][4:0] counts,
  input  logic [3:0][6:0]  quarter_counts,
  input  logic             carry,
  input  logic [255:0]     word,
  input  logic             next_bit,
  output logic [16:0][8:0] bound,
  output logic [16:0]      opens
);

  // Sums inside each quarter of four segments
  logic [3:0][3:0][5:0] local_sum;
  logic [3:0][7:0] quarter_base;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      local_sum[q][0] = 6'd0;
      local_sum[q][1] = 6'(counts[4 * q]);
      local_sum[q][2] = 6'(counts[4 * q]) + 6'(counts[4 * q + 1]);
      local_sum[q][3] = 6'(counts[4 * q]) + 6'(counts[4 * q + 1]) + 6'(counts[4 * q + 2]);
    end
  end

  // Quarter bases
  assign quarter_base[0] = 8'(carry);
  assign quarter_base[1] = 8'(carry) + 8'(quarter_counts[0]);
  assign quarter_base[2] = 8'(carry) + 8'(quarter_counts[0]) + 8'(quarter_counts[1]);
  assign quarter_base[3] = 8'(carry) + 8'(quarter_counts[0]) + 8'(quarter_counts[1]) + 8'(quarter_counts[2]);

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      bound[s] = 9'(quarter_base[s / 4]) + 9'(local_sum[s / 4][s % 4]);
    end
    bound[16] = 9'(quarter_base[3]) + 9'(quarter_counts[3]);
  end

  // A run open across a segment boundary puts the bound of the ends one lower
  always_comb begin
    opens[0] = carry;
    for (int s = 1; s < 16; s++) begin
      opens[s] = runs_mode & word[16 * s - 1] & word[16 * s];
    end
    opens[16] = runs_mode & word[255] & next_bit;
  end

endmodule
