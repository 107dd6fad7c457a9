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
  // below it. The bits below 2^l have no such group and keep their values,
  // so the shifted propagate row is filled with ones there. Whole rows are
  // merged at once because a loop over the bits is the same logic but is
  // slow to simulate.
  function automatic logic [WIDTH-1:0] carries(input logic [WIDTH-1:0] generate_bits,
                                               input logic [WIDTH-1:0] propagate_bits,
                                               input logic carry);
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    logic [WIDTH-1:0] below_generate;
    logic [WIDTH-1:0] below_propagate;
    group_generate = generate_bits;
    group_generate[0] = generate_bits[0] | (propagate_bits[0] & carry);
    group_propagate = propagate_bits;
    for (int level = 0; level < LEVELS; level++) begin
      below_generate = group_generate << (1 << level);
      below_propagate = (group_propagate << (1 << level)) | ({WIDTH{1'b1}} >> (WIDTH - (1 << level)));
      group_generate = group_generate | (group_propagate & below_generate);
      group_propagate = group_propagate & below_propagate;
    end
    return {group_generate[WIDTH-2:0], carry};
  endfunction

  assign sum = a ^ b ^ carries(a & b, a ^ b, carry_in);

endmodule
