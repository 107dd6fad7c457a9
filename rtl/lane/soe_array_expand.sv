// Sixteen byte values to a 256-bit mask, one bit set for each enabled value
module soe_array_expand (
  input  logic [15:0]      value_en,
  input  logic [15:0][7:0] value,
  output logic [255:0]     mask
);

  // Nibble decode
  logic [15:0][15:0] high_hit;
  logic [15:0][15:0] low_hit;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      for (int nibble = 0; nibble < 16; nibble++) begin
        high_hit[slot][nibble] = value_en[slot] && value[slot][7:4] == 4'(nibble);
        low_hit[slot][nibble] = value[slot][3:0] == 4'(nibble);
      end
    end
  end

  // Segment and bit select
  // Taken a 16-bit segment at a time. A loop over the 256 bits gives the same
  // logic, but took more than half of the instructions of the bench's runs.
  always_comb begin
    mask = '0;
    for (int slot = 0; slot < 16; slot++) begin
      for (int segment = 0; segment < 16; segment++) begin
        mask[16 * segment +: 16] = mask[16 * segment +: 16] | ({16{high_hit[slot][segment]}} & low_hit[slot]);
      end
    end
  end

endmodule
