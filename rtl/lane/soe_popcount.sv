// Population and run-start count of one 256-bit word in two stages. Quarter
// counts are registered, and their sums are valid in the following cycle. A
// run start is a set bit whose lower neighbour is clear, and carry_in stands
// for the neighbour of bit 0.
module soe_popcount (
  input  logic         clk,
  input  logic [255:0] data,
  input  logic         carry_in,
  output logic [8:0]   population,
  output logic [7:0]   run_starts
);

  logic [255:0] starts;
  logic [3:0][6:0] quarter_population;
  logic [3:0][5:0] quarter_starts;
  logic [3:0][6:0] population_q;
  logic [3:0][5:0] starts_q;

  assign starts = data & ~{data[254:0], carry_in};

  // Quarter counts
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_population[quarter] = '0;
      quarter_starts[quarter] = '0;
      for (int position = 0; position < 64; position++) begin
        quarter_population[quarter] = quarter_population[quarter] + 7'(data[quarter * 64 + position]);
      end
      for (int position = 0; position < 64; position++) begin
        quarter_starts[quarter] = quarter_starts[quarter] + 6'(starts[quarter * 64 + position]);
      end
    end
  end

  always_ff @(posedge clk) begin
    population_q <= quarter_population;
    starts_q <= quarter_starts;
  end

  // Word totals
  assign population = 9'(population_q[0]) + 9'(population_q[1]) + 9'(population_q[2]) + 9'(population_q[3]);
  assign run_starts = 8'(starts_q[0]) + 8'(starts_q[1]) + 8'(starts_q[2]) + 8'(starts_q[3]);

endmodule
