// Output packer of the converter. Each step brings up to 16 values (or 8 runs)
// in rank order; we rotate them to the fill point of the beat being built,
// merge them into it and write every beat that fills. A run whose start lies
// in an earlier word takes the start held from that word.
module soe_convert_pack (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            runs_mode,
  input  logic            step_valid,
  input  logic            step_final,
  input  logic [4:0]      step_take,
  input  logic [7:0]      step_word,
  input  logic [7:0][7:0] even_position,
  input  logic [7:0]      even_valid,
  input  logic            even_carried,
  input  logic [7:0][7:0] odd_position,
  input  logic [7:0]      odd_valid,
  output logic            wr_en,
  output logic [7:0]      wr_addr,
  output logic [255:0]    wr_data,
  output logic            done,
  output logic [8:0]      beats
);

  // Units of the step in rank order, even slots at even units
  logic [15:0][8:0] unit;
  logic [4:0] unit_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      unit[2 * i] = {1'b0, even_position[i]};
      unit[2 * i + 1] = {1'b0, odd_position[i]};
    end
    unit[0][8] = runs_mode & even_carried;
  end

  assign unit_count = runs_mode ? {step_take[3:0], 1'b0} : step_take;

  // Fill of the beat being built
  logic [3:0] fill;
  logic [4:0] fill_end;

  assign fill_end = {1'b0, fill} + unit_count;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fill <= 4'd0;
    end else if (step_valid) begin
      fill <= fill_end[3:0];
    end
  end

  // Rotation to the fill point
  logic [15:0][8:0] turn_one;
  logic [15:0][8:0] turn_two;
  logic [15:0][8:0] turn_four;
  logic [15:0][8:0] placed;

  assign turn_one = fill[0] ? {unit[14:0], unit[15]} : unit;
  assign turn_two = fill[1] ? {turn_one[13:0], turn_one[15:14]} : turn_one;
  assign turn_four = fill[2] ? {turn_two[11:0], turn_two[15:12]} : turn_two;
  assign placed = fill[3] ? {turn_four[7:0], turn_four[15:8]} : turn_four;

  // Start of a run that began in an earlier word
  logic [15:0] held_start;
  logic [15:0] carried_length;
  logic trailing;
  logic [7:0] trailing_position;

  always_comb begin
    trailing = 1'b0;
    trailing_position = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (even_valid[i] && !odd_valid[i]) begin
        trailing = 1'b1;
        trailing_position = even_position[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (runs_mode && step_valid && trailing && !(even_carried && !odd_valid[0])) begin
      held_start <= {step_word, trailing_position};
    end
  end

  assign carried_length = {step_word, odd_position[0]} - held_start;

  // Values of the placed units
  logic [15:0][15:0] value;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [7:0] first_position;
      logic [7:0] last_position;
      first_position = placed[2 * k][7:0];
      last_position = placed[2 * k + 1][7:0];
      if (!runs_mode) begin
        value[2 * k] = {step_word, first_position};
        value[2 * k + 1] = {step_word, last_position};
      end else if (placed[2 * k][8]) begin
        value[2 * k] = held_start;
        value[2 * k + 1] = carried_length;
      end else begin
        value[2 * k] = {step_word, first_position};
        value[2 * k + 1] = {8'd0, last_position - first_position};
      end
    end
  end

  // Merge into the beat, which holds zeros past its fill
  logic full;
  logic [15:0][15:0] beat;
  logic [15:0][15:0] beat_next;
  logic [15:0][15:0] write_next;
  logic flush;

  assign full = fill_end[4];

  always_comb begin
    for (int u = 0; u < 16; u++) begin
      logic after_fill;
      logic before_end;
      after_fill = 4'(u) >= fill;
      before_end = 4'(u) < fill_end[3:0];
      if (step_valid && full) begin
        beat_next[u] = before_end ? value[u] : 16'd0;
        write_next[u] = after_fill ? value[u] : beat[u];
      end else if (step_valid && after_fill && before_end) begin
        beat_next[u] = value[u];
        write_next[u] = value[u];
      end else begin
        beat_next[u] = beat[u];
        write_next[u] = beat[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= '0;
    end else begin
      beat <= beat_next;
    end
    wr_data <= write_next;
  end

  // Writes and completion
  logic write_now;
  logic last_write;
  logic empty_finish;
  logic [8:0] beat_count;
  logic wrote_last;

  assign write_now = (step_valid & (full | (step_final & (fill_end != 5'd0)))) | flush;
  assign last_write = flush | (step_final & ~(full & (fill_end[3:0] != 4'd0)));
  assign empty_finish = step_valid & step_final & (fill_end == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      wr_en <= 1'b0;
      wrote_last <= 1'b0;
      flush <= 1'b0;
      done <= 1'b0;
      beat_count <= 9'd0;
    end else begin
      wr_en <= write_now;
      if (wr_en) begin
        beat_count <= beat_count + 9'd1;
      end
      wrote_last <= write_now & last_write;
      flush <= step_valid & step_final & full & (fill_end[3:0] != 4'd0);
      done <= (wr_en & wrote_last) | empty_finish;
    end
  end

  assign wr_addr = beat_count[7:0];
  assign beats = beat_count;

endmodule
