// Bitmap to array and bitmap to run list converter. We read the bitmap in R a
// word a cycle from its first word with a value, count each word's marks (set bits, or run starts) by 16-bit
// segment, turn the counts into the rank of each segment's first mark, and
// hold the word in the step stage for one cycle per 32 values or 16 runs.
// There four groups of select slots pick out the marks, and a packer builds
// the beats, one a cycle. A step that fills two beats is followed by a free
// cycle. A word that arrives while the queue is full is dropped and read
// again.
module soe_type_convert
  import soe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         to_runs,
  input  logic [16:0]  cardinality,
  input  logic [15:0]  runs,
  input  logic [7:0]   first_word,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [255:0] rd_data,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic         done,
  output logic [8:0]   beats
);

  // Job
  logic busy;
  logic stopping;
  logic runs_mode;
  logic [3:0] count_runs_mode;
  logic step_runs_mode;
  logic [12:0] remaining;
  logic final_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stopping <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      stopping <= 1'b0;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (final_step) begin
        stopping <= 1'b1;
      end
    end
  end

  // The mode has copies for the marks of the count stage, one a quarter, and
  // of the step stage, so that no flip-flop drives every bit of a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      runs_mode <= 1'b0;
      count_runs_mode <= '0;
      step_runs_mode <= 1'b0;
    end else if (start) begin
      runs_mode <= to_runs;
      count_runs_mode <= {4{to_runs}};
      step_runs_mode <= to_runs;
    end
  end

  logic running;

  assign running = busy & ~stopping;

  // Read issue
  logic [8:0] read_next;
  logic [8:0] want_addr;
  logic [8:0] read_from;
  logic data_valid;
  logic [7:0] data_addr;
  logic arrive;
  logic accept;
  logic drop;
  logic issue;

  // Reads run ahead of the queue, and start again from a dropped word
  assign read_from = drop ? want_addr : read_next;
  assign issue = running & ~read_from[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= 8'd0;
      data_valid <= 1'b0;
    end else if (start) begin
      rd_en <= 1'b1;
      rd_addr <= first_word;
      data_valid <= rd_en;
    end else begin
      rd_en <= issue;
      rd_addr <= read_from[7:0];
      data_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_next <= 9'd1;
      want_addr <= 9'd0;
    end else if (start) begin
      read_next <= {1'b0, first_word} + 9'd1;
      want_addr <= {1'b0, first_word};
    end else begin
      read_next <= read_from + 9'(issue);
      want_addr <= want_addr + 9'(accept);
    end
    data_addr <= rd_addr;
  end

  // Read queue: head and spare
  logic head_valid;
  logic spare_valid;
  logic [255:0] head_word;
  logic [255:0] spare_word;
  logic head_previous;
  logic head_take;

  assign arrive = data_valid & running & (data_addr == want_addr[7:0]) & ~want_addr[8];
  assign accept = arrive & ~(spare_valid & ~head_take);
  assign drop = arrive & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n || start || !running) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_take) begin
      head_valid <= spare_valid | accept;
      spare_valid <= spare_valid & accept;
    end else if (head_valid) begin
      spare_valid <= spare_valid | accept;
    end else begin
      head_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && spare_valid) begin
      head_word <= spare_word;
    end else if (head_take || !head_valid) begin
      head_word <= rd_data;
    end
    if (head_valid && (head_take == spare_valid)) begin
      spare_word <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      head_previous <= 1'b0;
    end else if (head_take) begin
      head_previous <= head_word[255];
    end
  end

  // Count stage: marks of the head word by segment
  logic [15:0][4:0] head_counts;
  logic [3:0][6:0] head_quarters;

  soe_convert_count count (
    .runs_mode(count_runs_mode),
    .previous(head_previous),
    .word(head_word),
    .counts(head_counts),
    .quarter_counts(head_quarters)
  );

  logic count_valid;
  logic [255:0] count_word;
  logic [7:0] count_addr;
  logic count_previous;
  logic [15:0][4:0] count_sums;
  logic [3:0][6:0] count_quarters;
  logic step_take;

  assign head_take = head_valid & (~count_valid | step_take);

  always_ff @(posedge clk) begin
    if (!rst_n || start || !running) begin
      count_valid <= 1'b0;
    end else if (head_take) begin
      count_valid <= 1'b1;
    end else if (step_take) begin
      count_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      count_word <= head_word;
      count_previous <= head_previous;
      count_sums <= head_counts;
      count_quarters <= head_quarters;
    end
  end

  // Words pass each stage in address order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_addr <= 8'hff;
    end else if (start) begin
      count_addr <= first_word - 8'd1;
    end else if (head_take) begin
      count_addr <= count_addr + 8'd1;
    end
  end

  // Bound stage. In run mode a word's last bit ends a run unless the next word
  // starts with a one, so the word waits here for the next one.
  logic count_carry;
  logic last_word;
  logic next_bit;
  logic [16:0][8:0] count_bound;
  logic [16:0] count_opens;

  assign count_carry = runs_mode & count_previous & count_word[0];
  assign last_word = count_addr == 8'd255;
  assign next_bit = head_word[0] & ~last_word;

  soe_convert_prefix prefix (
    .runs_mode(runs_mode),
    .counts(count_sums),
    .quarter_counts(count_quarters),
    .carry(count_carry),
    .word(count_word),
    .next_bit(next_bit),
    .bound(count_bound),
    .opens(count_opens)
  );

  // Step stage
  logic step_valid;
  logic [255:0] step_word;
  logic [7:0] step_addr;
  logic step_previous;
  logic step_next_bit;
  logic [16:0][8:0] step_bound;
  logic [16:0] step_opens;
  logic [5:0] window;
  logic step_last;
  logic count_ready;
  logic bubble;
  logic step_issue;

  assign count_ready = count_valid & (~runs_mode | head_valid | last_word);
  assign step_take = count_ready & (~step_valid | step_last);
  assign step_issue = step_valid & ~bubble;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_addr <= 8'hff;
    end else if (start) begin
      step_addr <= first_word - 8'd1;
    end else if (step_take) begin
      step_addr <= step_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start || !running) begin
      step_valid <= 1'b0;
    end else if (step_take) begin
      step_valid <= 1'b1;
    end else if (step_last) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step_take) begin
      step_word <= count_word;
      step_previous <= count_previous;
      step_next_bit <= next_bit;
      step_bound <= count_bound;
      step_opens <= count_opens;
      window <= 6'd0;
    end else if (step_issue) begin
      window <= window + (runs_mode ? 6'd2 : 6'd4);
    end
  end

  // Window thermometer
  logic [16:0][32:0] reached;

  soe_convert_window thermometer (
    .bound(step_bound),
    .window(window),
    .reached(reached)
  );

  assign step_last = step_issue & (runs_mode ? reached[16][16] : reached[16][32]);

  // Rank of each segment's first mark against the window, mod 16
  logic [15:0][3:0] offset;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      offset[s] = {window[0], 3'd0} - step_bound[s][3:0];
    end
  end

  // Marks: set bits, or run starts and ends
  logic [255:0] even_marks;
  logic [255:0] odd_marks;

  assign even_marks = step_runs_mode ? (step_word & ~{step_word[254:0], step_previous}) : step_word;
  assign odd_marks = step_runs_mode ? (step_word & ~{step_next_bit, step_word[255:1]}) : step_word;

  // Select groups
  logic [1:0][7:0][7:0] even_position;
  logic [1:0][7:0] even_valid;
  logic even_carried;
  logic [1:0][7:0][7:0] odd_position;
  logic [1:0][7:0] odd_valid;
  logic [1:0] carried;

  for (genvar half = 0; half < 2; half++) begin : g_half
    soe_convert_select #(
      .ODD(1'b0),
      .HIGH(half == 1)
    ) even_select (
      .clk(clk),
      .runs_mode(step_runs_mode),
      .reached(reached),
      .opens(step_opens),
      .marks(even_marks),
      .offset(offset),
      .position(even_position[half]),
      .valid(even_valid[half]),
      .carried(carried[half])
    );

    soe_convert_select #(
      .ODD(1'b1),
      .HIGH(half == 1)
    ) odd_select (
      .clk(clk),
      .runs_mode(step_runs_mode),
      .reached(reached),
      .opens(step_opens),
      .marks(odd_marks),
      .offset(offset),
      .position(odd_position[half]),
      .valid(odd_valid[half]),
      .carried()
    );
  end

  assign even_carried = carried[0];

  // Marks in the step: values, or runs whose end is in the word
  logic [31:0] rank_open;
  logic [5:0] step_count;

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      if (!runs_mode) begin
        rank_open[m] = ~reached[16][m];
      end else if (m < 16) begin
        rank_open[m] = ~reached[16][m + int'(step_opens[16])];
      end else begin
        rank_open[m] = 1'b0;
      end
    end
    step_count = 6'd0;
    for (int m = 0; m < 32; m++) begin
      step_count = step_count + {5'd0, rank_open[m]};
    end
  end

  // Free cycle after a step that fills two beats
  // The packer's fill is followed here from the steps sent to it. A final
  // step may take fewer marks than counted, after which no step follows.
  logic [3:0] shadow_fill;
  logic [5:0] step_units;
  logic [5:0] shadow_end;
  logic step_sent;

  assign step_units = runs_mode ? {step_count[4:0], 1'b0} : step_count;
  assign shadow_end = {2'b0, shadow_fill} + step_units;
  assign step_sent = step_issue & ~stopping & ~final_step;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      shadow_fill <= 4'd0;
      bubble <= 1'b0;
    end else begin
      if (step_sent) begin
        shadow_fill <= shadow_end[3:0];
      end
      bubble <= step_sent & shadow_end[5];
    end
  end

  // Select stage
  logic pull_valid;
  logic pull_end;
  logic [7:0] pull_addr;
  logic [5:0] pull_count;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pull_valid <= 1'b0;
    end else begin
      pull_valid <= step_sent;
    end
  end

  always_ff @(posedge clk) begin
    pull_end <= step_last & (step_addr == 8'd255);
    pull_addr <= step_addr;
    pull_count <= step_count;
  end

  // End of the job at the last value or run asked for
  logic reach_target;
  logic [5:0] take;

  assign reach_target = (remaining[12:6] == 7'd0) & (remaining[5:0] <= pull_count);
  assign final_step = pull_valid & (reach_target | pull_end);
  assign take = reach_target ? remaining[5:0] : pull_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 13'd0;
    end else if (start) begin
      remaining <= to_runs ? runs[12:0] : cardinality[12:0];
    end else if (pull_valid) begin
      remaining <= remaining - 13'(take);
    end
  end

  // Packer stage
  logic pack_valid;
  logic pack_final;
  logic [5:0] pack_take;
  logic [7:0] pack_addr;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pack_valid <= 1'b0;
      pack_final <= 1'b0;
    end else begin
      pack_valid <= pull_valid;
      pack_final <= final_step;
    end
  end

  always_ff @(posedge clk) begin
    pack_take <= take;
    pack_addr <= pull_addr;
  end

  soe_convert_pack pack (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .runs_mode(runs_mode),
    .step_valid(pack_valid),
    .step_final(pack_final),
    .step_take(pack_take),
    .step_word(pack_addr),
    .even_position(even_position),
    .even_valid(even_valid),
    .even_carried(even_carried),
    .odd_position(odd_position),
    .odd_valid(odd_valid),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .done(done),
    .beats(beats)
  );

endmodule
