// Sum of several words and a carry in, modulo 2^WIDTH. A carry-save tree
// takes the terms down to two rows, and a prefix adder adds those.
module soe_sum_tree #(
  parameter int WIDTH = 16,
  parameter int TERMS = 3
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  input  logic                        carry_in,
  output logic [WIDTH-1:0]            sum
);

  // Each level replaces every three rows by their sum and carry rows, and
  // passes the one or two rows left over
  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [TERMS-1:0][WIDTH-1:0] rows_in);
    logic [TERMS+1:0][WIDTH-1:0] rows;
    logic [TERMS+1:0][WIDTH-1:0] next_rows;
    int count;
    int next_count;
    rows = '0;
    rows[TERMS-1:0] = rows_in;
    count = TERMS;
    for (int level = 0; level < TERMS; level++) begin
      if (count > 2) begin
        next_rows = '0;
        next_count = 0;
        for (int row = 0; row + 2 < TERMS; row += 3) begin
          if (row + 2 < count) begin
            next_rows[next_count] = rows[row] ^ rows[row + 1] ^ rows[row + 2];
            next_rows[next_count + 1] = ((rows[row] & rows[row + 1]) | (rows[row] & rows[row + 2])
                                         | (rows[row + 1] & rows[row + 2])) << 1;
            next_count = next_count + 2;
          end
        end
        for (int row = 0; row < TERMS; row++) begin
          if (row >= count - count % 3 && row < count) begin
            next_rows[next_count] = rows[row];
            next_count = next_count + 1;
          end
        end
        rows = next_rows;
        count = next_count;
      end
    end
    return rows[1:0];
  endfunction

  logic [1:0][WIDTH-1:0] two_rows;

  assign two_rows = reduce(terms);

  soe_prefix_adder #(
    .WIDTH(WIDTH)
  ) final_adder (
    .a(two_rows[0]),
    .b(two_rows[1]),
    .carry_in(carry_in),
    .sum(sum)
  );

endmodule
