// Two-operand adder with a Kogge-Stone carry tree, for sums on critical paths
module soe_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Carry into each bit. Level l merges each group with the one 2^l bits
  // below it.
  function automatic logic [WIDTH-1:0] carries(input logic [WIDTH-1:0] generate_bits,
                                               input logic [WIDTH-1:0] propagate_bits,
                                               input logic carry);
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] merged_generate;
    logic [WIDTH-1:0] merged_propagate;
    group_generate = generate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry);
    group_propagate = propagate_bits;
    for (int level = 0; level < LEVELS; level++) begin
      merged_generate = group_generate;
      merged_propagate = group_propagate;
      for (int position = 1 << level; position < WIDTH; position++) begin
        merged_generate[position] = group_generate[position]
                                    | (group_propagate[position] & group_generate[position - (1 << level)]);
        merged_propagate[position] = group_propagate[position] & group_propagate[position - (1 << level)];
      end
      group_generate = merged_generate;
      group_propagate = merged_propagate;
    end
    return {group_generate[WIDTH-2:0], carry};
  endfunction

  assign sum = a ^ b ^ carries(a & b, a ^ b, carry_in);

endmodule
