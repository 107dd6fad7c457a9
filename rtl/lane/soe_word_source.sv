// One side of the word stream. A bitmap side reads buffer word w once the
// step control has finished the word, in time for the combine stage. An array
// or run side streams its beats in order into an arrival register, which
// feeds a head and a next register, and offers in each step the fields of the
// head that meet word w. When the head ends in w and the next beat's leading
// fields for w sit in slots that the head leaves free, those are taken in the
// same step, so that a word spread over two beats still takes one cycle.
module soe_word_source
  import soe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             enable,
  input  logic [1:0]       source_type,
  input  logic [12:0]      count,
  input  logic             active,
  input  logic [7:0]       word,
  input  logic             issue,
  input  logic             advance,
  output logic             ready,
  output logic             done,
  output logic [8:0]       hint,
  output logic [15:0]      field_en,
  output logic [15:0][7:0] field_code,
  output logic             rd_en,
  output logic [7:0]       rd_addr,
  input  logic [255:0]     rd_data
);

  // Job parameters
  logic        bitmap_mode;
  logic        beat_mode;
  logic        run_mode;
  logic [8:0]  beat_count;
  logic [15:0] final_valid;
  logic [3:0]  final_field;

  logic [13:0] start_round;
  logic [8:0]  start_beats;
  logic [15:0] start_valid;
  logic [3:0]  start_field;

  always_comb begin
    if (source_type == TYPE_RUN) begin
      start_round = (14'(count) + 14'd7) >> 3;
      start_valid = count[2:0] == 3'd0 ? 16'hFFFF : (16'h1 << {count[2:0], 1'b0}) - 16'h1;
      start_field = {count[2:0] - 3'd1, 1'b1};
    end else begin
      start_round = (14'(count) + 14'd15) >> 4;
      start_valid = count[3:0] == 4'd0 ? 16'hFFFF : (16'h1 << count[3:0]) - 16'h1;
      start_field = count[3:0] - 4'd1;
    end
    start_beats = start_round > 14'd256 ? 9'd256 : start_round[8:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_mode <= 1'b0;
      beat_mode <= 1'b0;
      run_mode <= 1'b0;
      beat_count <= '0;
      final_valid <= '0;
      final_field <= '0;
    end else if (start) begin
      bitmap_mode <= enable && source_type == TYPE_BITMAP;
      beat_mode <= enable && source_type != TYPE_BITMAP;
      run_mode <= source_type == TYPE_RUN;
      beat_count <= enable && source_type != TYPE_BITMAP ? start_beats : 9'd0;
      final_valid <= start_valid;
      final_field <= start_field;
    end
  end

  // Beat registers
  // The arrival register holds a beat as read. The head and next registers
  // hold it with each run's length replaced by its end value, cut at 65,535,
  // and with the summary that the step decision needs.
  logic                  arrival_valid;
  logic                  arrival_last;
  logic [15:0][15:0]     arrival;
  logic                  head_valid;
  logic                  head_last;
  logic [15:0][15:0]     head;
  logic [7:0]            head_last_word;
  logic [15:0]           head_tail;
  logic                  next_valid;
  logic                  next_last;
  logic [15:0][15:0]     next;
  logic [7:0]            next_last_word;
  logic [15:0]           next_lead;
  logic [15:0]           next_tail;

  // Arrival ends and summary
  logic [15:0][15:0] arrival_ends;
  logic [15:0]       arrival_fields;
  logic [7:0]        arrival_last_word;
  logic [7:0]        arrival_first_word;
  logic [15:0]       arrival_lead;
  logic [15:0]       arrival_tail;
  logic [7:0][16:0]  run_end;
  logic [7:0][15:0]  run_cut;

  // The run ends feed the step decision in the same cycle, so they take
  // prefix adders
  for (genvar run = 0; run < 8; run++) begin : g_run_end
    soe_prefix_adder #(
      .WIDTH(17)
    ) end_adder (
      .a(17'(arrival[2 * run])),
      .b(17'(arrival[2 * run + 1])),
      .carry_in(1'b0),
      .sum(run_end[run])
    );
  end

  always_comb begin
    arrival_ends = arrival;
    for (int run = 0; run < 8; run++) begin
      run_cut[run] = run_end[run][16] ? 16'hFFFF : run_end[run][15:0];
      if (run_mode) begin
        arrival_ends[2 * run + 1] = run_cut[run];
      end
    end
    arrival_fields = arrival_last ? final_valid : 16'hFFFF;
    if (run_mode) begin
      arrival_last_word = run_cut[arrival_last ? final_field[3:1] : 3'd7][15:8];
    end else begin
      arrival_last_word = arrival[arrival_last ? final_field : 4'd15][15:8];
    end
    arrival_first_word = arrival[0][15:8];
  end

  // Lead and tail
  // The tail of a container's last beat is never used, because a last
  // head takes no next beat, so the tail compares against field 15. Both
  // compares are made for either mode, and the mode, which drives many
  // cells, selects after them.
  logic [15:0] field_first;
  logic [15:0] field_final;
  logic [7:0]  end_final;

  always_comb begin
    for (int field = 0; field < 16; field++) begin
      field_first[field] = arrival[field][15:8] == arrival_first_word;
      field_final[field] = arrival[field][15:8] == arrival[15][15:8];
    end
    for (int run = 0; run < 8; run++) begin
      end_final[run] = run_cut[run][15:8] == run_cut[7][15:8];
    end
    for (int field = 0; field < 16; field++) begin
      arrival_tail[field] = run_mode ? end_final[field / 2] : field_final[field];
      arrival_lead[field] = arrival_fields[field] && (run_mode ? field_first[field & 14] : field_first[field]);
    end
  end

  // Step decision
  logic        waiting;
  logic        exhausted;
  logic        next_here;
  logic [7:0]  next_first_word;
  logic [15:0] next_lead_now;
  logic        pop;
  logic        fits;
  logic        join_next;
  logic        finished;
  logic        take_next;
  logic        consume;
  logic [8:0]  captured;

  always_comb begin
    exhausted = !head_valid && !next_valid && !arrival_valid && captured == beat_count;
    next_here = next_valid || arrival_valid;
    next_first_word = next_valid ? next[0][15:8] : arrival_first_word;
    next_lead_now = next_valid ? next_lead : arrival_lead;
    pop = head_valid && head_last_word <= word;
    // The head's tail is never empty, so a next beat that fits and is not
    // the container's last also runs past word w, and the word ends here.
    fits = (head_tail & next_lead_now) == '0;
    join_next = next_first_word == word && fits;
    finished = !beat_mode || exhausted
               || (head_valid && (!pop || head_last || (next_here && (next_first_word > word || join_next))));
    take_next = head_valid && pop && !head_last && next_here && join_next;
    ready = !beat_mode || head_valid || exhausted;
    done = waiting || finished;
    consume = issue && pop && !waiting;
  end

  // A side that has finished the word waits, with no pops and no fields,
  // until the other side has finished it too
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      waiting <= 1'b0;
    end else if (advance) begin
      waiting <= 1'b0;
    end else if (issue && finished) begin
      waiting <= 1'b1;
    end
  end

  // Head fields
  logic [15:0]      head_fields;
  logic [15:0]      head_match;
  logic [15:0]      head_order;
  logic [7:0]       head_meets;
  logic [15:0]      head_en;
  logic [15:0][7:0] head_code;

  always_comb begin
    head_fields = head_last ? final_valid : 16'hFFFF;
    for (int field = 0; field < 16; field++) begin
      head_match[field] = head[field][15:8] == word;
      head_order[field] = field % 2 == 0 ? head[field][15:8] <= word : head[field][15:8] >= word;
    end
    for (int run = 0; run < 8; run++) begin
      head_meets[run] = head_valid && head_fields[2 * run] && head_order[2 * run] && head_order[2 * run + 1];
    end
    for (int field = 0; field < 16; field++) begin
      if (!run_mode) begin
        head_en[field] = head_valid && head_fields[field] && head_match[field];
        head_code[field] = head[field][7:0];
      end else if (field % 2 == 0) begin
        head_en[field] = head_meets[field / 2];
        head_code[field] = head_match[field] ? head[field][7:0] : 8'd0;
      end else begin
        head_en[field] = head_meets[field / 2] && head_match[field] && head[field][7:0] != 8'hFF;
        head_code[field] = head[field][7:0] + 8'd1;
      end
    end
  end

  // Next word met
  // Read by the stream only when neither side has a field in word w, so
  // the first field above w is the next word that this side meets. A side
  // whose head is spent looks at the next beat, and one whose next beat has
  // not arrived yet gives w + 1, which skips nothing.
  logic [15:0] field_above;
  logic [7:0]  head_above_word;
  logic        head_above;

  always_comb begin
    for (int run = 0; run < 8; run++) begin
      if (run_mode) begin
        field_above[2 * run] = head_fields[2 * run] && head[2 * run + 1][15:8] > word;
        field_above[2 * run + 1] = 1'b0;
      end else begin
        field_above[2 * run] = head_fields[2 * run] && head[2 * run][15:8] > word;
        field_above[2 * run + 1] = head_fields[2 * run + 1] && head[2 * run + 1][15:8] > word;
      end
    end
    head_above = head_valid && field_above != '0;
    head_above_word = '0;
    for (int field = 15; field >= 0; field--) begin
      if (field_above[field]) begin
        head_above_word = head[field][15:8];
      end
    end
    if (bitmap_mode) begin
      hint = {1'b0, word} + 9'd1;
    end else if (!beat_mode || exhausted) begin
      hint = 9'd256;
    end else if (head_above) begin
      hint = {1'b0, head_above_word};
    end else if (next_here && !head_last) begin
      hint = {1'b0, next_first_word};
    end else if (head_valid && head_last) begin
      hint = 9'd256;
    end else begin
      hint = {1'b0, word} + 9'd1;
    end
  end

  // Run ends of the arrival register
  // A next beat is used straight from the arrival register in the cycle
  // after its read, so there the enable and code of each run end skip the
  // end adder. The code (end + 1) has a short adder of its own, and the end
  // word is matched to the first word by a carry-free compare. The compare
  // takes the carry of the code's low byte, which differs from the end's
  // only where the end byte is 255, and such an end has no code anyway.
  logic [7:0]      arrival_end_en;
  logic [7:0][7:0] arrival_end_code;

  for (genvar run = 0; run < 8; run++) begin : g_arrival_end
    logic [15:0] run_start;
    logic [15:0] run_length;
    logic [8:0]  low_sum;
    logic [7:0]  need;
    logic [7:0]  give;

    assign run_start = arrival[2 * run];
    assign run_length = arrival[2 * run + 1];

    soe_prefix_adder #(
      .WIDTH(9)
    ) code_adder (
      .a({1'b0, run_start[7:0]}),
      .b({1'b0, run_length[7:0]}),
      .carry_in(1'b1),
      .sum(low_sum)
    );

    // The carry that each end bit needs to match the first word, and the
    // carry that it then passes on
    always_comb begin
      need = run_start[15:8] ^ run_length[15:8] ^ arrival_first_word;
      give = (run_start[15:8] & run_length[15:8]) | ((run_start[15:8] | run_length[15:8]) & ~arrival_first_word);
      arrival_end_en[run] = need == {give[6:0], low_sum[8]} && !give[7]
                            && (run_start[7:0] ^ run_length[7:0]) != 8'hFF;
      arrival_end_code[run] = low_sum[7:0];
    end
  end

  // Next fields, taken only in the slots of its lead
  logic [15:0]      next_en;
  logic [15:0][7:0] next_code;

  always_comb begin
    for (int field = 0; field < 16; field++) begin
      if (!run_mode || field % 2 == 0) begin
        next_en[field] = 1'b1;
        next_code[field] = next_valid ? next[field][7:0] : arrival[field][7:0];
      end else if (next_valid) begin
        next_en[field] = next[field][15:8] == next[0][15:8] && next[field][7:0] != 8'hFF;
        next_code[field] = next[field][7:0] + 8'd1;
      end else begin
        next_en[field] = arrival_end_en[field / 2];
        next_code[field] = arrival_end_code[field / 2];
      end
    end
  end

  always_comb begin
    for (int field = 0; field < 16; field++) begin
      if (take_next && next_lead_now[field]) begin
        field_en[field] = !waiting && next_en[field];
        field_code[field] = next_code[field];
      end else begin
        field_en[field] = !waiting && head_en[field];
        field_code[field] = head_code[field];
      end
    end
  end

  // Register moves
  // Whether the head shifts is decided late in the step, so the valid
  // flags, the capture and the read ahead are worked out for both cases
  // first, and the shift only selects.
  logic       shift;
  logic       head_from_next;
  logic       head_from_arrival;
  logic       next_from_arrival;
  logic       capture;

  logic       pending_valid;
  logic [7:0] pending_tag;
  logic       pending_due;
  logic       read_q;
  logic [8:0] read_address;
  logic [8:0] captured_plus;
  logic [1:0] follow_at;
  logic       follow_in_range;
  logic       captured_in_range;
  logic       captured_plus_in_range;

  logic [1:0]      plan_capture;
  logic [1:0]      plan_arrival_valid;
  logic [1:0]      plan_next_valid;
  logic [1:0][8:0] plan_captured;
  logic [1:0][8:0] plan_read_address;
  logic [1:0]      plan_read;

  // Beats are read in order, one a cycle, while the arrival register is
  // sure to be free when the data comes back. Otherwise the next beat that
  // is due is read again, and a copy that finds no room is dropped.
  always_comb begin
    pending_due = pending_valid && {1'b0, pending_tag} == captured;
    captured_plus = captured + 9'd1;
    follow_at[0] = read_address == captured;
    follow_at[1] = read_address == captured_plus;
    follow_in_range = read_address + 9'd1 < beat_count;
    captured_in_range = captured < beat_count;
    captured_plus_in_range = captured_plus < beat_count;
    for (int shifted = 0; shifted < 2; shifted++) begin
      logic arrival_moves;
      logic sure;
      logic follow;
      arrival_moves = arrival_valid && (shifted == 1 || !next_valid);
      plan_capture[shifted] = pending_due && (!arrival_valid || arrival_moves);
      plan_arrival_valid[shifted] = plan_capture[shifted] || (arrival_valid && !arrival_moves);
      plan_next_valid[shifted] = shifted == 1 ? arrival_valid && next_valid : arrival_valid || next_valid;
      plan_captured[shifted] = plan_capture[shifted] ? captured_plus : captured;
      sure = !plan_arrival_valid[shifted] || !plan_next_valid[shifted];
      follow = read_q && sure && follow_at[plan_capture[shifted]];
      if (follow) begin
        plan_read_address[shifted] = read_address + 9'd1;
        plan_read[shifted] = follow_in_range;
      end else begin
        plan_read_address[shifted] = plan_captured[shifted];
        plan_read[shifted] = plan_capture[shifted] ? captured_plus_in_range : captured_in_range;
      end
      plan_read[shifted] = beat_mode && active && plan_read[shifted];
    end
  end

  always_comb begin
    shift = consume || !head_valid;
    head_from_next = shift && next_valid;
    head_from_arrival = shift && !next_valid && arrival_valid;
    next_from_arrival = arrival_valid && (shift ? next_valid : !next_valid);
    capture = plan_capture[shift];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      arrival_valid <= 1'b0;
      captured <= '0;
    end else begin
      if (shift) begin
        head_valid <= next_valid || arrival_valid;
      end
      next_valid <= plan_next_valid[shift];
      arrival_valid <= plan_arrival_valid[shift];
      captured <= plan_captured[shift];
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_next) begin
      head <= next;
      head_last <= next_last;
      head_last_word <= next_last_word;
      head_tail <= next_tail;
    end else if (head_from_arrival) begin
      head <= arrival_ends;
      head_last <= arrival_last;
      head_last_word <= arrival_last_word;
      head_tail <= arrival_tail;
    end
    if (next_from_arrival) begin
      next <= arrival_ends;
      next_last <= arrival_last;
      next_last_word <= arrival_last_word;
      next_lead <= arrival_lead;
      next_tail <= arrival_tail;
    end
    if (capture) begin
      arrival <= rd_data;
      arrival_last <= captured == beat_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_address <= '0;
      pending_valid <= 1'b0;
      pending_tag <= '0;
    end else if (start) begin
      read_q <= enable && source_type != TYPE_BITMAP && count != '0;
      read_address <= '0;
      pending_valid <= 1'b0;
    end else begin
      read_q <= bitmap_mode ? active && advance : plan_read[shift];
      read_address <= bitmap_mode ? {1'b0, word} : plan_read_address[shift];
      pending_valid <= read_q && beat_mode;
      pending_tag <= read_address[7:0];
    end
  end

  assign rd_en = read_q;
  assign rd_addr = read_address[7:0];

endmodule
