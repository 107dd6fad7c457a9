// Population and run-start counts of one 256-bit word by 32-bit group,
// registered for the caller to add. A run start is a set bit whose lower
// neighbour is clear, and carry_in stands for the neighbour of bit 0.
module soe_popcount (
  input  logic         clk,
  input  logic [255:0] data,
  input  logic         carry_in,
  output logic [7:0][5:0] population,
  output logic [7:0][4:0] run_starts
);

  logic [255:0] starts;
  logic [7:0][5:0] group_population;
  logic [7:0][4:0] group_starts;

  assign starts = data & ~{data[254:0], carry_in};

  // Group counts
  // The word register also drives the buffer pins across the lane, so its
  // bits reach the counters late, and the groups are kept small.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_population[group] = '0;
      group_starts[group] = '0;
      for (int position = 0; position < 32; position++) begin
        group_population[group] = group_population[group] + 6'(data[group * 32 + position]);
      end
      for (int position = 0; position < 32; position++) begin
        group_starts[group] = group_starts[group] + 5'(starts[group * 32 + position]);
      end
    end
  end

  always_ff @(posedge clk) begin
    population <= group_population;
    run_starts <= group_starts;
  end

endmodule
