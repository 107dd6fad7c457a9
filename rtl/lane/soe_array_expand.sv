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
  always_comb begin
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      mask[bit_index] = 1'b0;
      for (int slot = 0; slot < 16; slot++) begin
        mask[bit_index] = mask[bit_index] | (high_hit[slot][bit_index / 16] & low_hit[slot][bit_index % 16]);
      end
    end
  end

endmodule
