// Run boundaries to a 256-bit mask. A boundary bit marks the first value of
// a run or the first value after one, so each mask bit is the parity of the
// boundaries at or below it. The prefix is taken inside 16-bit segments and
// then across segments, both as Sklansky trees.
module soe_run_expand (
  input  logic [255:0] boundary,
  output logic [255:0] mask
);

  logic [15:0][15:0] segment;
  logic [15:0]       segment_total;
  logic [15:0]       below;

  // Parity inside each segment
  always_comb begin
    segment = boundary;
    for (int level = 0; level < 4; level++) begin
      for (int group = 0; group < 16; group++) begin
        for (int position = 0; position < 16; position++) begin
          if (((position >> level) & 1) == 1) begin
            segment[group][position] = segment[group][position] ^ segment[group][((position >> level) << level) - 1];
          end
        end
      end
    end
  end

  // Parity of the segments below
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      segment_total[group] = segment[group][15];
    end
    for (int level = 0; level < 4; level++) begin
      for (int group = 0; group < 16; group++) begin
        if (((group >> level) & 1) == 1) begin
          segment_total[group] = segment_total[group] ^ segment_total[((group >> level) << level) - 1];
        end
      end
    end
    below = {segment_total[14:0], 1'b0};
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      mask[group * 16 +: 16] = segment[group] ^ {16{below[group]}};
    end
  end

endmodule
