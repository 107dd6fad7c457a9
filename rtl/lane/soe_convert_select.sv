// Eight select slots of the converter. Each slot finds the segment that holds
// its rank from the window thermometer and pulls that segment, then finds the
// bit within it one cycle later. The even group takes ranks 16k + 2i (run
// starts in run mode), the odd group ranks 16k + 2i + 1 (run ends). A high
// group takes the same ranks 16 higher (8 runs higher in run mode).
module soe_convert_select #(
  parameter bit ODD = 1'b0,
  parameter bit HIGH = 1'b0
) (
  input  logic              clk,
  input  logic              runs_mode,
  input  logic [16:0][32:0] reached,
  input  logic [16:0]       opens,
  input  logic [255:0]      marks,
  input  logic [15:0][3:0]  offset,
  output logic [7:0][7:0]   position,
  output logic [7:0]        valid,
  output logic              carried
);

  // Ends sit one rank lower past a boundary that a run crosses
  logic [15:0][3:0] slot_offset;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_offset[s] = offset[s] + {3'd0, ODD & runs_mode & opens[s]};
    end
  end

  // Thermometer column of each slot
  logic [7:0][16:0] column;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 17; s++) begin
        if (!runs_mode) begin
          column[i][s] = reached[s][2 * i + int'(ODD) + (HIGH ? 16 : 0)];
        end else if (ODD && opens[s]) begin
          column[i][s] = reached[s][i + 1 + (HIGH ? 8 : 0)];
        end else begin
          column[i][s] = reached[s][i + (HIGH ? 8 : 0)];
        end
      end
    end
  end

  // Nibble counts of every segment
  // They are pulled with the segment, so that its rank select in the next
  // stage starts from them.
  logic [15:0][2:0][2:0] segment_nibbles;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int n = 0; n < 3; n++) begin
        segment_nibbles[s][n] = 3'(marks[16 * s + 4 * n]) + 3'(marks[16 * s + 4 * n + 1])
                                + 3'(marks[16 * s + 4 * n + 2]) + 3'(marks[16 * s + 4 * n + 3]);
      end
    end
  end

  // Segment pull
  logic [7:0][15:0] pull_bits;
  logic [7:0][2:0][2:0] pull_nibbles;
  logic [7:0][3:0] pull_rank;
  logic [7:0][3:0] pull_segment;
  logic [7:0] pull_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] base;
      pull_bits[i] = 16'd0;
      pull_nibbles[i] = '0;
      base = 4'd0;
      pull_segment[i] = 4'd0;
      for (int s = 0; s < 16; s++) begin
        if (column[i][s] && !column[i][s + 1]) begin
          pull_bits[i] = pull_bits[i] | marks[16 * s +: 16];
          pull_nibbles[i] = pull_nibbles[i] | segment_nibbles[s];
          base = base | slot_offset[s];
          pull_segment[i] = pull_segment[i] | 4'(s);
        end
      end
      pull_rank[i] = base + (runs_mode ? 4'(i + (HIGH ? 8 : 0)) : 4'(2 * i + int'(ODD)));
      pull_valid[i] = !column[i][16];
    end
  end

  logic first_carried;

  assign first_carried = runs_mode & !ODD & !HIGH & !column[0][0];

  // First stage registers
  logic [7:0][15:0] held_bits;
  logic [7:0][2:0][2:0] held_nibbles;
  logic [7:0][3:0] held_rank;
  logic [7:0][3:0] held_segment;
  logic [7:0] held_valid;
  logic held_carried;

  always_ff @(posedge clk) begin
    held_bits <= pull_bits;
    held_nibbles <= pull_nibbles;
    held_rank <= pull_rank;
    held_segment <= pull_segment;
    held_valid <= pull_valid;
    held_carried <= first_carried;
  end

  // Bit within the segment
  logic [7:0][3:0] bit_index;

  for (genvar i = 0; i < 8; i++) begin : g_slot
    soe_convert_rank rank_select (
      .bits(held_bits[i]),
      .nibble_count(held_nibbles[i]),
      .rank(held_rank[i]),
      .index(bit_index[i])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      position[i] <= {held_segment[i], bit_index[i]};
    end
    valid <= held_valid;
    carried <= held_carried;
  end

endmodule
