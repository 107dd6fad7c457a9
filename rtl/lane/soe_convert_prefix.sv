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

  // Bound s adds the carry, the counts of the quarters below s and those of
  // the segments below s in its own quarter, in one tree
  for (genvar s = 0; s < 17; s++) begin : g_bound
    logic [5:0][8:0] term;

    always_comb begin
      term = '0;
      for (int q = 0; q < s / 4; q++) begin
        term[q] = 9'(quarter_counts[q]);
      end
      for (int k = 0; k < s % 4; k++) begin
        term[3 + k] = 9'(counts[4 * (s / 4) + k]);
      end
    end

    soe_sum_tree #(
      .WIDTH(9),
      .TERMS(6)
    ) bound_adder (
      .terms(term),
      .carry_in(carry),
      .sum(bound[s])
    );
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
