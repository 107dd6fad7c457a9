// Bitmap and run unit. In load mode it combines the A and B beats of a bitmap
// pair as they arrive, writes the result words to R and counts them, or counts
// a passed bitmap or run list. In word stream mode it walks the word index
// from 0 to 255. Each side offers its word as a buffer word, or as fields of
// run or array beats that the expansion pipeline turns into a mask, and each
// word is combined, written to R and counted. A step is issued when both
// sides are ready, and the word moves on when both have finished it.
module soe_bitmap_unit
  import soe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // Load mode
  input  logic         load_start,
  input  logic         load_valid,
  input  logic [7:0]   load_index,
  input  logic [255:0] load_a,
  input  logic [255:0] load_b,
  input  logic         load_write,
  input  logic         load_last,
  input  logic [1:0]   load_op,
  input  logic         load_runs,
  input  logic [12:0]  load_count,
  // Word stream mode
  input  logic         stream_start,
  input  logic [1:0]   op,
  input  logic [1:0]   a_type,
  input  logic [1:0]   b_type,
  input  logic [12:0]  a_count,
  input  logic [12:0]  b_count,
  output logic         rd_a_en,
  output logic [7:0]   rd_a_addr,
  input  logic [255:0] rd_a_data,
  output logic         rd_b_en,
  output logic [7:0]   rd_b_addr,
  input  logic [255:0] rd_b_data,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic         done,
  output logic [16:0]  cardinality,
  output logic [15:0]  runs,
  output logic [7:0]   first_word,
  output logic [7:0]   last_word,
  output logic [11:0]  value_cycles,
  output logic [12:0]  run_cycles
);

  localparam logic [1:0] OP_A_ALONE = 2'd3;

  // Job parameters
  logic [1:0]  job_op;
  logic        a_bitmap;
  logic        b_bitmap;
  logic        a_runs;
  logic        b_runs;
  logic        run_pass;
  logic [12:0] pass_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_op <= OP_AND;
      a_bitmap <= 1'b0;
      b_bitmap <= 1'b0;
      a_runs <= 1'b0;
      b_runs <= 1'b0;
      run_pass <= 1'b0;
      pass_count <= '0;
    end else if (load_start) begin
      job_op <= load_op;
      run_pass <= load_runs;
      pass_count <= load_count;
    end else if (stream_start) begin
      job_op <= op;
      a_bitmap <= a_type == TYPE_BITMAP;
      b_bitmap <= b_type == TYPE_BITMAP && op != OP_A_ALONE;
      a_runs <= a_type == TYPE_RUN;
      b_runs <= b_type == TYPE_RUN;
      run_pass <= 1'b0;
    end
  end

  // Step control
  logic [7:0] word_next;
  logic       streaming;
  logic [7:0] word;
  logic       first_step;
  logic       ready_a;
  logic       ready_b;
  logic       done_a;
  logic       done_b;
  logic       issue;
  logic       advance;

  logic       skip;

  assign issue = streaming && ready_a && ready_b;
  assign advance = issue && ((done_a && done_b) || skip);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      word <= '0;
      first_step <= 1'b0;
    end else if (stream_start) begin
      streaming <= 1'b1;
      word <= '0;
      first_step <= 1'b1;
    end else begin
      if (advance && word == 8'd255) begin
        streaming <= 1'b0;
      end
      if (advance) begin
        word <= word_next;
      end
      if (issue) begin
        first_step <= advance;
      end
    end
  end

  // Word sources
  logic [8:0]       a_hint;
  logic [8:0]       b_hint;
  logic [15:0]      a_field_en;
  logic [15:0][7:0] a_field_code;
  logic [15:0]      b_field_en;
  logic [15:0][7:0] b_field_code;

  soe_word_source source_a (
    .clk(clk),
    .rst_n(rst_n),
    .start(stream_start),
    .enable(1'b1),
    .source_type(a_type),
    .count(a_count),
    .active(streaming),
    .word(word),
    .issue(issue),
    .advance(advance),
    .ready(ready_a),
    .done(done_a),
    .hint(a_hint),
    .field_en(a_field_en),
    .field_code(a_field_code),
    .rd_en(rd_a_en),
    .rd_addr(rd_a_addr),
    .rd_data(rd_a_data)
  );

  soe_word_source source_b (
    .clk(clk),
    .rst_n(rst_n),
    .start(stream_start),
    .enable(op != OP_A_ALONE),
    .source_type(b_type),
    .count(b_count),
    .active(streaming),
    .word(word),
    .issue(issue),
    .advance(advance),
    .ready(ready_b),
    .done(done_b),
    .hint(b_hint),
    .field_en(b_field_en),
    .field_code(b_field_code),
    .rd_en(rd_b_en),
    .rd_addr(rd_b_addr),
    .rd_data(rd_b_data)
  );

  // Empty words
  // A word that neither side meets in its one step is still written, as
  // zero, and the stream then goes straight to the lowest word that a side
  // meets next. Past the last one it goes to word 255, whose write ends the
  // stream.
  logic       step_empty;
  logic [8:0] hint_low;

  // Words that an AND or ANDNOT cannot use
  // A needed side with no field in the word's first step and a hint above
  // w + 1 meets nothing below its hint, so the result is zero up to there.
  // The other side's fields of w are dropped with the word, and it pops its
  // beats below the hint in the steps there. A hint of w + 1 can stand for
  // a next beat that has not arrived, so it never jumps.
  logic [8:0] word_after;
  logic       a_clear;
  logic       b_clear;
  logic [8:0] hint_skip;

  always_comb begin
    word_after = {1'b0, word} + 9'd1;
    a_clear = first_step && !a_bitmap && a_field_en == '0 && a_hint > word_after
              && (job_op == OP_AND || job_op == OP_ANDNOT);
    b_clear = first_step && !b_bitmap && b_field_en == '0 && b_hint > word_after && job_op == OP_AND;
    skip = a_clear || b_clear;
    if (a_clear && (!b_clear || a_hint > b_hint)) begin
      hint_skip = a_hint;
    end else begin
      hint_skip = b_hint;
    end
  end

  always_comb begin
    step_empty = first_step && !a_bitmap && !b_bitmap && a_field_en == '0 && b_field_en == '0;
    hint_low = a_hint < b_hint ? a_hint : b_hint;
    if (skip) begin
      word_next = hint_skip[8] ? 8'd255 : hint_skip[7:0];
    end else if (!step_empty) begin
      word_next = word + 8'd1;
    end else if (hint_low[8]) begin
      word_next = 8'd255;
    end else begin
      word_next = hint_low[7:0];
    end
  end

  // Expansion
  logic [255:0] a_mask;
  logic [255:0] b_mask;

  soe_bitmap_expand expand_a (
    .clk(clk),
    .rst_n(rst_n),
    .run_mode(a_runs),
    .step_valid(issue),
    .step_first(first_step),
    .field_en(a_field_en),
    .field_code(a_field_code),
    .mask(a_mask)
  );

  soe_bitmap_expand expand_b (
    .clk(clk),
    .rst_n(rst_n),
    .run_mode(b_runs),
    .step_valid(issue),
    .step_first(first_step),
    .field_en(b_field_en),
    .field_code(b_field_code),
    .mask(b_mask)
  );

  // Finished words, two cycles behind the step that ends them. A bitmap
  // side's buffer word arrives on its read port in the same cycle.
  logic       word_end_1;
  logic       word_end_2;
  logic       final_1;
  logic       final_2;
  logic [7:0] word_1;
  logic [7:0] word_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_end_1 <= 1'b0;
      word_end_2 <= 1'b0;
      final_1 <= 1'b0;
      final_2 <= 1'b0;
    end else begin
      word_end_1 <= advance;
      word_end_2 <= word_end_1;
      final_1 <= advance && word == 8'd255;
      final_2 <= final_1;
    end
  end

  always_ff @(posedge clk) begin
    word_1 <= word;
    word_2 <= word_1;
  end

  // Combine
  logic         combine;
  logic         combine_write;
  logic         combine_final;
  logic [7:0]   combine_index;
  logic [1:0]   combine_op;
  logic [255:0] operand_a;
  logic [255:0] operand_b;
  logic [255:0] result;

  // Load and stream never overlap, so the operands follow the stream's own
  // flag, which is ready early, rather than the load valid
  always_comb begin
    combine = word_end_2 || load_valid;
    combine_write = word_end_2 || load_write;
    combine_final = word_end_2 ? final_2 : load_last;
    combine_index = word_end_2 ? word_2 : load_index;
    combine_op = load_start ? load_op : job_op;
    if (word_end_2) begin
      operand_a = a_bitmap ? rd_a_data : a_mask;
      operand_b = b_bitmap ? rd_b_data : b_mask;
    end else begin
      operand_a = load_a;
      operand_b = load_b;
    end
    case (combine_op)
      OP_AND: result = operand_a & operand_b;
      OP_OR: result = operand_a | operand_b;
      OP_ANDNOT: result = operand_a & ~operand_b;
      default: result = operand_a;
    endcase
  end

  // Write and count
  // The final word is written again in each cycle that its counts take, so
  // that done follows the last write with the counts of that word final. A
  // passed run list has no writes, and its done comes when its sum is final.
  logic       count_valid;
  logic       count_final;
  logic [7:0] count_index;
  logic       previous_top;
  logic       sum_valid;
  logic       sum_final;
  logic       total_valid;
  logic       total_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      count_valid <= 1'b0;
      count_final <= 1'b0;
      sum_valid <= 1'b0;
      sum_final <= 1'b0;
      total_valid <= 1'b0;
      total_final <= 1'b0;
      done <= 1'b0;
    end else begin
      wr_en <= (combine && combine_write) || (wr_en && ((count_valid && count_final) || (sum_valid && sum_final)));
      count_valid <= combine;
      count_final <= combine && combine_final;
      sum_valid <= count_valid;
      sum_final <= count_valid && count_final;
      total_valid <= sum_valid;
      total_final <= sum_valid && sum_final;
      done <= total_valid && total_final;
    end
  end

  always_ff @(posedge clk) begin
    if (combine) begin
      wr_data <= result;
      wr_addr <= combine_index;
      count_index <= combine_index;
    end
    if (count_valid) begin
      previous_top <= wr_data[255];
    end
  end

  logic [7:0][5:0]  population;
  logic [7:0][4:0]  run_starts;
  logic [1:0][16:0] pass_length;
  logic [3:0]       pass_runs;

  soe_popcount count_word (
    .clk(clk),
    .data(wr_data),
    .carry_in(count_index != 8'd0 && previous_top),
    .population(population),
    .run_starts(run_starts)
  );

  soe_bitmap_runlength count_runs (
    .clk(clk),
    .beat(load_a),
    .index(load_index),
    .count(load_start ? load_count : pass_count),
    .held_beat(wr_data),
    .half_length(pass_length),
    .run_count(pass_runs)
  );

  // Word totals
  // The group counts of a word, or the halves and the run count of a passed
  // run list, are summed by carry-save trees into a register, and added to
  // the job totals in the next cycle.
  logic [7:0][17:0] population_terms;
  logic [7:0][7:0]  starts_terms;
  logic [17:0]      population_sum;
  logic [7:0]       starts_sum;
  logic [17:0]      word_population;
  logic [7:0]       word_runs;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      population_terms[group] = run_pass ? '0 : 18'(population[group]);
      starts_terms[group] = run_pass ? '0 : 8'(run_starts[group]);
    end
    if (run_pass) begin
      population_terms[0] = 18'(pass_length[0]);
      population_terms[1] = 18'(pass_length[1]);
      population_terms[2] = 18'(pass_runs);
      starts_terms[0] = 8'(pass_runs);
    end
  end

  soe_sum_tree #(
    .WIDTH(18),
    .TERMS(8)
  ) population_adder (
    .terms(population_terms),
    .carry_in(1'b0),
    .sum(population_sum)
  );

  soe_sum_tree #(
    .WIDTH(8),
    .TERMS(8)
  ) starts_adder (
    .terms(starts_terms),
    .carry_in(1'b0),
    .sum(starts_sum)
  );

  // A run that goes on from the word below touches this word too
  logic       count_carry;
  logic       sum_carry;
  logic [7:0] sum_index;
  logic       word_carry;
  logic [7:0] word_index;

  assign count_carry = count_index != 8'd0 && previous_top && wr_data[0];

  always_ff @(posedge clk) begin
    if (count_valid) begin
      sum_carry <= count_carry;
      sum_index <= count_index;
    end
    if (sum_valid) begin
      word_population <= population_sum;
      word_runs <= starts_sum;
      word_carry <= sum_carry;
      word_index <= sum_index;
    end
  end

  // Job totals
  // Runs that overlap can add up past 65,536 in a passed run list, so the
  // cardinality stops there and the result stays in range.
  logic [17:0] cardinality_sum;
  logic [16:0] cardinality_next;
  logic [15:0] runs_next;

  soe_prefix_adder #(
    .WIDTH(18)
  ) cardinality_adder (
    .a({1'b0, cardinality}),
    .b(word_population),
    .carry_in(1'b0),
    .sum(cardinality_sum)
  );

  assign cardinality_next = cardinality_sum > 18'd65536 ? 17'd65536 : cardinality_sum[16:0];

  soe_prefix_adder #(
    .WIDTH(16)
  ) runs_adder (
    .a(runs),
    .b(16'(word_runs)),
    .carry_in(1'b0),
    .sum(runs_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || load_start || stream_start) begin
      cardinality <= '0;
      runs <= '0;
    end else if (total_valid) begin
      cardinality <= cardinality_next;
      runs <= runs_next;
    end
  end

  // Converter cycle bound
  // The converter takes max(1, ceil(p / 32)) steps for a word of p values,
  // or max(1, ceil(u / 16)) for a word that u runs touch, and a free cycle
  // after each step that fills two of its output beats. We follow its fill
  // to count those, and give the cycles above one of every word and the
  // last word that holds a value. A run word's share waits for the next
  // word, which says whether the word's last run ends in it.
  logic [8:0] word_values;
  logic [8:0] word_touches;
  logic [3:0] value_fill;
  logic [3:0] run_fill;
  logic [8:0] held_touches;
  logic       held_valid;
  logic       first_seen;

  assign word_values = word_population[8:0];
  assign word_touches = {1'b0, word_runs} + {8'd0, word_carry};

  function automatic logic [4:0] value_share(input logic [8:0] values, input logic [3:0] fill);
    logic [2:0] extra;
    logic [5:0] rest;
    extra = values == '0 ? 3'd0 : 3'((values - 9'd1) >> 5);
    rest = 6'(values - {1'b0, extra, 5'd0});
    return {1'b0, extra, 1'b0} + 5'({2'b0, fill} + rest >= 6'd32);
  endfunction

  function automatic logic [4:0] run_share(input logic [8:0] touches, input logic [8:0] ends,
                                           input logic [3:0] fill);
    logic [3:0] steps;
    logic [3:0] full;
    logic [5:0] units;
    steps = touches == '0 ? 4'd1 : 4'((touches + 9'd15) >> 4);
    full = 4'(ends >> 4) < steps ? 4'(ends >> 4) : steps;
    units = {ends[3:0], 1'b0};
    return 5'(steps) - 5'd1 + 5'(full) + 5'(full < steps && {2'b0, fill} + units >= 6'd32);
  endfunction

  logic [3:0] run_fill_after_held;
  logic [8:0] held_ends;

  assign held_ends = held_touches - {8'd0, word_carry};
  assign run_fill_after_held = run_fill + {held_ends[2:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n || load_start || stream_start) begin
      first_word <= '0;
      first_seen <= 1'b0;
      last_word <= '0;
      value_cycles <= '0;
      run_cycles <= '0;
      value_fill <= '0;
      run_fill <= '0;
      held_valid <= 1'b0;
      held_touches <= '0;
    end else if (total_valid && !run_pass) begin
      if (word_values != '0) begin
        last_word <= word_index;
      end
      if (word_values != '0 && !first_seen) begin
        first_word <= word_index;
        first_seen <= 1'b1;
      end
      value_cycles <= value_cycles + 12'(value_share(word_values, value_fill));
      value_fill <= value_fill + word_values[3:0];

      // The held word ends here unless this word carries its last run on
      if (held_valid && total_final) begin
        run_cycles <= run_cycles + 13'(run_share(held_touches, held_ends, run_fill))
                      + 13'(run_share(word_touches, word_touches, run_fill_after_held));
      end else if (held_valid) begin
        run_cycles <= run_cycles + 13'(run_share(held_touches, held_ends, run_fill));
      end else if (total_final) begin
        run_cycles <= run_cycles + 13'(run_share(word_touches, word_touches, run_fill));
      end
      if (held_valid) begin
        run_fill <= run_fill_after_held;
      end
      held_valid <= !total_final;
      held_touches <= word_touches;
    end
  end

endmodule
