// Segment population counts of the word at the head of the read queue
module soe_convert_count (
  input  logic [3:0]       runs_mode,
  input  logic             previous,
  input  logic [255:0]     word,
  output logic [15:0][4:0] counts,
  output logic [3:0][6:0]  quarter_counts
);

  // Set bits, or run starts in run mode, with a copy of the mode for each
  // quarter
  logic [255:0] marks;
  logic [255:0] lower;

  assign lower = {word[254:0], previous};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      marks[64 * q +: 64] = word[64 * q +: 64] & ~(lower[64 * q +: 64] & {64{runs_mode[q]}});
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      counts[s] = 5'd0;
      for (int b = 0; b < 16; b++) begin
        counts[s] = counts[s] + 5'(marks[16 * s + b]);
      end
    end
  end

  // Quarters of four segments, so that the bound stage starts from their sums
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [3:0][6:0] term;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        term[s] = 7'(counts[4 * q + s]);
      end
    end

    soe_sum_tree #(
      .WIDTH(7),
      .TERMS(4)
    ) quarter_adder (
      .terms(term),
      .carry_in(1'b0),
      .sum(quarter_counts[q])
    );
  end

endmodule
