// Output packer of the converter. Each step brings up to 32 values (or 16
// runs) in rank order; we rotate them to the fill point of the beat being
// built, merge them into it and write every beat that fills, one a cycle. A
// step that fills two beats writes the second in the next cycle, which the
// step stage leaves free. A run whose start lies in an earlier word takes the
// start held from that word.
module soe_convert_pack (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             runs_mode,
  input  logic             step_valid,
  input  logic             step_final,
  input  logic [5:0]       step_take,
  input  logic [7:0]       step_word,
  input  logic [15:0][7:0] even_position,
  input  logic [15:0]      even_valid,
  input  logic             even_carried,
  input  logic [15:0][7:0] odd_position,
  input  logic [15:0]      odd_valid,
  output logic             wr_en,
  output logic [7:0]       wr_addr,
  output logic [255:0]     wr_data,
  output logic             done,
  output logic [8:0]       beats
);

  // Start of a run that began in an earlier word
  logic [15:0] held_start;
  logic [15:0] carried_length;
  logic trailing;
  logic [7:0] trailing_position;

  always_comb begin
    trailing = 1'b0;
    trailing_position = 8'd0;
    for (int r = 0; r < 16; r++) begin
      if (even_valid[r] && !odd_valid[r]) begin
        trailing = 1'b1;
        trailing_position = even_position[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (runs_mode && step_valid && trailing && !(even_carried && !odd_valid[0])) begin
      held_start <= {step_word, trailing_position};
    end
  end

  assign carried_length = {step_word, odd_position[0]} - held_start;

  // Values of the step in rank order
  // Run r is the pair of units 2r and 2r + 1 in run mode, and value 2i + 1
  // of a group is its odd slot i in value mode.
  logic [31:0][15:0] value;
  logic [5:0] unit_count;

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (!runs_mode) begin
        value[2 * r] = {step_word, even_position[r]};
        value[2 * r + 1] = {step_word, odd_position[r]};
      end else if (r == 0 && even_carried) begin
        value[0] = held_start;
        value[1] = carried_length;
      end else begin
        value[2 * r] = {step_word, even_position[r]};
        value[2 * r + 1] = {8'd0, odd_position[r] - even_position[r]};
      end
    end
  end

  assign unit_count = runs_mode ? {step_take[4:0], 1'b0} : step_take;

  // Fill of the beat being built
  logic [3:0] fill;
  logic [5:0] fill_end;

  assign fill_end = {2'b0, fill} + unit_count;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill <= 4'd0;
    end else if (step_valid) begin
      fill <= fill_end[3:0];
    end
  end

  // Rotation of the values to the fill point, over three beats
  logic [47:0][15:0] line;

  always_comb begin
    line = '0;
    for (int j = 0; j < 48; j++) begin
      for (int f = 0; f < 16; f++) begin
        if (fill == 4'(f) && j >= f && j < f + 32) begin
          line[j] = value[j - f];
        end
      end
    end
  end

  // Merge into the beat, which holds zeros past its fill
  logic [15:0][15:0] beat;
  logic [15:0][15:0] first_beat;
  logic [15:0][15:0] second_beat;
  logic [15:0][15:0] beat_next;
  logic [15:0][15:0] second;
  logic one_full;
  logic two_full;

  assign one_full = fill_end >= 6'd16;
  assign two_full = fill_end >= 6'd32;

  always_comb begin
    for (int u = 0; u < 16; u++) begin
      first_beat[u] = 4'(u) < fill ? beat[u] : (6'(u) < fill_end ? line[u] : 16'd0);
      second_beat[u] = 6'(u + 16) < fill_end ? line[u + 16] : 16'd0;
      if (!step_valid) begin
        beat_next[u] = beat[u];
      end else if (two_full) begin
        beat_next[u] = 6'(u + 32) < fill_end ? line[u + 32] : 16'd0;
      end else if (one_full) begin
        beat_next[u] = second_beat[u];
      end else begin
        beat_next[u] = first_beat[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= '0;
    end else begin
      beat <= beat_next;
    end
  end

  // Writes and completion
  // After the final step the beats still to write are the second of a
  // two-beat step and the part-filled beat, in that order.
  logic second_pending;
  logic flush_pending;
  logic write_now;
  logic [15:0][15:0] write_data;
  logic [8:0] beat_count;
  logic finishing;
  logic empty_finish;
  logic last_now;
  logic wrote_last;

  assign write_now = (step_valid && (one_full || (step_final && fill_end != 6'd0)))
                     || second_pending || flush_pending;
  assign empty_finish = step_valid && step_final && fill_end == 6'd0;

  always_comb begin
    if (step_valid) begin
      write_data = first_beat;
    end else if (second_pending) begin
      write_data = second;
    end else begin
      write_data = beat;
    end
    if (step_valid) begin
      last_now = step_final && !two_full && !(one_full && fill_end[3:0] != 4'd0);
    end else if (second_pending) begin
      last_now = finishing && fill == 4'd0;
    end else begin
      last_now = flush_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && two_full) begin
      second <= second_beat;
    end
    wr_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      wr_en <= 1'b0;
      wrote_last <= 1'b0;
      second_pending <= 1'b0;
      flush_pending <= 1'b0;
      finishing <= 1'b0;
      done <= 1'b0;
      beat_count <= 9'd0;
    end else begin
      wr_en <= write_now;
      if (wr_en) begin
        beat_count <= beat_count + 9'd1;
      end
      second_pending <= step_valid && two_full;
      if (step_valid) begin
        finishing <= step_final;
        flush_pending <= step_final && !two_full && one_full && fill_end[3:0] != 4'd0;
      end else if (second_pending) begin
        flush_pending <= finishing && fill[3:0] != 4'd0;
      end else begin
        flush_pending <= 1'b0;
      end
      wrote_last <= write_now && last_now;
      done <= (wr_en && wrote_last) || empty_finish;
    end
  end

  // The step stage leaves the cycle after a two-beat step free
  second_beat_alone: assert property (@(posedge clk) disable iff (!rst_n)
    second_pending |-> !step_valid);

  assign wr_addr = beat_count[7:0];
  assign beats = beat_count;

endmodule
