// Unit testbench of the type converter: behavioural R and A buffers, a
// reference conversion and the cycle bound, for each case of a case file.
module tb_type_convert;

  logic clk = 1'b0;
  logic rst_n;
  logic start;
  logic to_runs;
  logic [16:0] cardinality;
  logic [15:0] runs;
  logic [7:0] first_word;
  logic rd_en;
  logic [7:0] rd_addr;
  logic [255:0] rd_data;
  logic wr_en;
  logic [7:0] wr_addr;
  logic [255:0] wr_data;
  logic done;
  logic [8:0] beats;

  always #1 clk = ~clk;

  soe_type_convert dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .to_runs(to_runs),
    .cardinality(cardinality),
    .runs(runs),
    .first_word(first_word),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .done(done),
    .beats(beats)
  );

  // Random numbers, xorshift so that a case replays from its seed
  logic [63:0] state;

  function automatic logic [31:0] draw();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[31:0];
  endfunction

  // Buffer R: read data in the cycle after the read, junk otherwise
  logic [255:0] bitmap [256];

  always_ff @(posedge clk) begin
    if (rd_en) begin
      rd_data <= bitmap[rd_addr];
    end else begin
      rd_data <= {8{draw()}};
    end
  end

  // Buffer A: capture of the writes
  logic [255:0] result [256];
  int write_count;
  int write_errors;
  bit words_read [256];
  int done_count;
  bit job_open;
  int idle_activity;

  always_ff @(posedge clk) begin
    if (!job_open && (rd_en || wr_en || done)) begin
      idle_activity <= idle_activity + 1;
    end
    if (rd_en) begin
      words_read[rd_addr] <= 1'b1;
    end
    if (wr_en) begin
      if (int'(wr_addr) != write_count) begin
        write_errors <= write_errors + 1;
      end
      result[wr_addr] <= wr_data;
      write_count <= write_count + 1;
    end
    if (done) begin
      done_count <= done_count + 1;
    end
  end

  // Bitmap helpers
  function automatic bit get_bit(int v);
    return bitmap[v / 256][v % 256];
  endfunction

  task automatic set_bit(int v, bit value);
    bitmap[v / 256][v % 256] = value;
  endtask

  task automatic set_range(int first, int last);
    for (int v = first; v <= last; v++) begin
      set_bit(v, 1'b1);
    end
  endtask

  // Bitmap of a case
  task automatic build(string kind, int p1, int p2, int p3);
    for (int w = 0; w < 256; w++) begin
      bitmap[w] = '0;
    end
    case (kind)
      "random": begin
        for (int v = p2 * 256; v < (p2 + p3) * 256 && v < 65536; v++) begin
          if (draw() % 1000 < p1) begin
            set_bit(v, 1'b1);
          end
        end
      end
      "exact": begin
        int placed = 0;
        while (placed < p1) begin
          int v = int'(draw() % 65536);
          if (!get_bit(v)) begin
            set_bit(v, 1'b1);
            placed++;
          end
        end
      end
      "single": set_bit(p1, 1'b1);
      "pair": begin
        set_bit(p1, 1'b1);
        set_bit(p2, 1'b1);
      end
      "clustered": begin
        int order [256];
        for (int w = 0; w < 256; w++) begin
          order[w] = w;
        end
        if (p3 == 2) begin
          for (int w = 255; w > 0; w--) begin
            int other = int'(draw() % (w + 1));
            int held = order[w];
            order[w] = order[other];
            order[other] = held;
          end
        end
        for (int k = 0; k < 256; k++) begin
          int w = (p3 == 1) ? order[255 - k] : order[k];
          int count = (k < p1) ? p2 : 1;
          int placed = 0;
          while (placed < count) begin
            int j = int'(draw() % 256);
            if (!bitmap[w][j]) begin
              bitmap[w][j] = 1'b1;
              placed++;
            end
          end
        end
      end
      "full": begin
        int placed = 0;
        while (placed < p1) begin
          int w = int'(draw() % 256);
          if (bitmap[w] == '0) begin
            bitmap[w] = '1;
            placed++;
          end
        end
      end
      "range": set_range(p1, p2);
      "runs": begin
        int v = int'(draw() % (2 * p2 + 1));
        int made = 0;
        while (v < 65536 && made < p3) begin
          int length = 1 + int'(draw() % (2 * p1));
          int last = (v + length - 1 > 65535) ? 65535 : v + length - 1;
          set_range(v, last);
          made++;
          v = last + 2 + int'(draw() % (2 * p2));
        end
      end
      "alternate": begin
        for (int k = 0; k < p2; k += 2) begin
          set_bit(p1 + k, 1'b1);
        end
      end
      "stride": begin
        for (int k = 0; k < p2; k++) begin
          set_bit((p1 * k) % 65536, 1'b1);
        end
      end
      "trailing": begin
        for (int k = 0; k < p3; k++) begin
          int base = (p1 + 2 * k) * 256;
          for (int r = 0; r < p2 - 1; r++) begin
            set_range(base + 10 * r, base + 10 * r + 1);
          end
          set_range(base + 250, base + 259);
        end
      end
      "mixed": begin
        int total = 0;
        for (int w = 0; w < 256; w++) begin
          int count;
          case (draw() % 8)
            0: count = 0;
            1: count = 1;
            2: count = 16;
            3: count = 17;
            4: count = 32;
            5: count = 33;
            6: count = 256;
            default: count = int'(draw() % 65);
          endcase
          if (total + count > p1) begin
            count = 0;
          end
          total += count;
          if (count == 256) begin
            bitmap[w] = '1;
          end else begin
            int placed = 0;
            while (placed < count) begin
              int j = int'(draw() % 256);
              if (!bitmap[w][j]) begin
                bitmap[w][j] = 1'b1;
                placed++;
              end
            end
          end
        end
      end
      "edges": begin
        for (int w = 0; w < (p1 == 0 ? 256 : p1); w++) begin
          case (draw() % 4)
            0: bitmap[w] = '0;
            1: bitmap[w] = '1;
            2: bitmap[w] = {1'b1, 254'd0, 1'b1};
            default: bitmap[w] = {draw(), 192'd0, draw()};
          endcase
        end
      end
      default: $fatal(1, "unknown case kind %s", kind);
    endcase
  endtask

  // Reference: values or runs in order
  int expected [$];
  int bound;

  task automatic reference(bit run_list);
    expected.delete();
    if (!run_list) begin
      for (int v = 0; v < 65536; v++) begin
        if (get_bit(v)) begin
          expected.push_back(v);
        end
      end
    end else begin
      int v = 0;
      while (v < 65536) begin
        if (get_bit(v)) begin
          int first = v;
          while (v < 65536 && get_bit(v)) begin
            v++;
          end
          expected.push_back(first);
          expected.push_back(v - 1 - first);
        end else begin
          v++;
        end
      end
    end
  endtask

  // Output steps each word needs: values by 16, or runs that start or end in it by 8
  int word_marks [256];

  task automatic count_marks(bit run_list);
    for (int w = 0; w < 256; w++) begin
      word_marks[w] = run_list ? 0 : $countones(bitmap[w]);
    end
    if (run_list) begin
      for (int r = 0; r < expected.size(); r += 2) begin
        int first_word = expected[r] / 256;
        int last_word = (expected[r] + expected[r + 1]) / 256;
        word_marks[first_word]++;
        if (last_word != first_word) begin
          word_marks[last_word]++;
        end
      end
    end
  endtask

  function automatic int word_steps(int w, bit run_list);
    int per_step = run_list ? 16 : 32;
    int steps = ((run_list ? word_touches(w) : word_marks[w]) + per_step - 1) / per_step;
    return steps > 1 ? steps : 1;
  endfunction

  // Runs that touch a word, and those of them that end in it
  function automatic int word_touches(int w);
    int touches = 0;
    for (int b = 0; b < 256; b++) begin
      touches += int'(bitmap[w][b] && (b == 0 || !bitmap[w][b - 1]));
    end
    return touches;
  endfunction

  function automatic logic [7:0] first_set_word();
    for (int w = 0; w < 256; w++) begin
      if (bitmap[w] != '0) begin
        return 8'(w);
      end
    end
    return 8'd0;
  endfunction

  function automatic int word_ends(int w);
    return word_touches(w) - int'(w < 255 && bitmap[w][255] && bitmap[w + 1][0]);
  endfunction

  // First and last words with a value, 0 and -1 for an empty bitmap
  function automatic int first_with_value();
    for (int w = 0; w < 256; w++) begin
      if (bitmap[w] != '0) return w;
    end
    return 0;
  endfunction

  function automatic int last_with_value();
    for (int w = 255; w >= 0; w--) begin
      if (bitmap[w] != '0) return w;
    end
    return -1;
  endfunction

  // A job cut short by a reset must leave the converter idle
  task automatic abort_by_reset(bit run_list, int count);
    @(negedge clk);
    job_open = 1'b1;
    start = 1'b1;
    first_word = first_set_word();
    to_runs = run_list;
    cardinality = 17'(count);
    runs = 16'(count);
    first_word = 8'(first_with_value());
    @(negedge clk);
    start = 1'b0;
    first_word = 8'(draw());
    repeat (20 + int'(draw() % 200)) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    job_open = 1'b0;
    idle_activity = 0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
  endtask

  // A job asked for more values or runs than the bitmap holds ends at the
  // last word with some still owed, and the next job must not see them
  localparam int OVER_COUNT = 5;

  task automatic over_count(input bit run_list, input int count, input int gap, output bit finished);
    int cycles;
    @(negedge clk);
    job_open = 1'b1;
    start = 1'b1;
    first_word = first_set_word();
    to_runs = run_list;
    cardinality = 17'(count + OVER_COUNT);
    runs = 16'(count + OVER_COUNT);
    first_word = 8'(first_with_value());
    @(negedge clk);
    start = 1'b0;
    first_word = 8'(draw());
    cycles = 1;
    while (!done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    finished = done;
    @(negedge clk);
    job_open = 1'b0;
    repeat (gap) @(negedge clk);
  endtask

  // One case
  int passed;
  int failed;

  task automatic run_case(string name, string mode, string kind, int p1, int p2, int p3, int seed, int variant, int gap);
    bit run_list = (mode == "runs");
    int count;
    int cycles;
    int errors = 0;
    int beats_expected;
    int first;
    int last;

    state = 64'(seed) * 64'h9e3779b97f4a7c15 + 64'd1;
    build(kind, p1, p2, p3);
    reference(run_list);
    count_marks(run_list);
    count = run_list ? expected.size() / 2 : expected.size();
    first = first_with_value();
    last = last_with_value();
    if (count == 0 || count > (run_list ? 2048 : 4096)) begin
      $display("SKIP %s: %0d %s out of range", name, count, run_list ? "runs" : "values");
      return;
    end
    if (variant == 1) begin
      expected[expected.size() - 1] = expected[expected.size() - 1] ^ 1;
    end
    if (variant == 2) begin
      abort_by_reset(run_list, count);
    end
    if (variant == 3) begin
      bit finished;
      over_count(run_list, count, gap, finished);
      if (!finished) begin
        $display("FAIL %s: no done for the job asked for %0d more", name, OVER_COUNT);
        errors++;
      end
    end

    for (int w = 0; w < 256; w++) begin
      words_read[w] = 1'b0;
      result[w] = {8{draw()}};
    end
    write_count = 0;
    write_errors = 0;
    done_count = 0;

    if (idle_activity != 0) begin
      $display("FAIL %s: %0d reads, writes or done pulses while idle", name, idle_activity);
      errors++;
      idle_activity = 0;
    end
    job_open = 1'b1;
    start = 1'b1;
    first_word = first_set_word();
    to_runs = run_list;
    cardinality = run_list ? 17'(draw()) : 17'(count);
    runs = run_list ? 16'(count) : 16'(draw());
    first_word = 8'(first);
    @(negedge clk);
    start = 1'b0;
    to_runs = 1'(draw());
    cardinality = 17'(draw());
    runs = 16'(draw());
    first_word = 8'(draw());
    cycles = 1;
    while (!done && cycles < 5000) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $display("FAIL %s: no done", name);
      failed++;
      job_open = 1'b0;
      return;
    end
    @(negedge clk);
    job_open = 1'b0;

    // Result beats
    beats_expected = (count + (run_list ? 7 : 15)) / (run_list ? 8 : 16);
    if (int'(beats) != beats_expected || write_count != beats_expected || write_errors != 0) begin
      $display("FAIL %s: beats %0d, writes %0d, expected %0d, address errors %0d", name, beats, write_count,
               beats_expected, write_errors);
      errors++;
    end
    for (int b = 0; b < beats_expected && errors < 4; b++) begin
      for (int e = 0; e < 16; e++) begin
        int item = 16 * b + e;
        int want = (item < expected.size()) ? expected[item] : 0;
        int got = int'(result[b][16 * e +: 16]);
        if (got != want) begin
          $display("FAIL %s: beat %0d slot %0d holds %0d, expected %0d", name, b, e, got, want);
          errors++;
          break;
        end
      end
    end
    if (done_count != 1) begin
      $display("FAIL %s: %0d done pulses", name, done_count);
      errors++;
    end

    // Reads start at the first word
    for (int w = 0; w < first; w++) begin
      if (words_read[w]) begin
        $display("FAIL %s: word %0d read, below the first word %0d", name, w, first);
        errors++;
        break;
      end
    end

    // Cycle bound
    // Each word's steps from the first word to the last, and a free cycle
    // after every step that fills two beats, followed from the packer's fill
    // as the design does
    bound = 12;
    begin
      int fill = 0;
      for (int w = first; w <= last; w++) begin
        int steps = word_steps(w, run_list);
        int left = run_list ? word_ends(w) : word_marks[w];
        bound += steps;
        for (int k = 0; k < steps; k++) begin
          int units = run_list ? 2 * (left > 16 ? 16 : left) : (left > 32 ? 32 : left);
          left -= run_list ? units / 2 : units;
          if (fill + units >= 32) begin
            bound++;
          end
          fill = (fill + units) % 16;
        end
      end
    end
    if (cycles > bound) begin
      $display("FAIL %s: %0d cycles, bound %0d", name, cycles, bound);
      errors++;
    end

    if (errors == 0) begin
      passed++;
      $display("ok   %-22s %-5s %5d %s beats %3d, cycles %3d, bound %3d", name, mode, count,
               run_list ? "runs  " : "values", beats_expected, cycles, bound);
    end else begin
      failed++;
    end
  endtask

  // Case file
  initial begin
    string path;
    int file;
    string name;
    string mode;
    string kind;
    int p1;
    int p2;
    int p3;
    int seed;
    int variant;
    int fields;
    string line;

    rst_n = 1'b0;
    start = 1'b0;
    to_runs = 1'b0;
    cardinality = '0;
    runs = '0;
    first_word = '0;
    passed = 0;
    failed = 0;
    job_open = 1'b0;
    idle_activity = 0;
    state = 64'd1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    idle_activity = 0;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 3 || line[0] == "#") begin
        continue;
      end
      variant = 0;
      line = {line, " 0"};
      fields = $sscanf(line, "%s %s %s %d %d %d %d %d", name, mode, kind, p1, p2, p3, seed, variant);
      if (fields < 7) begin
        $fatal(1, "bad case line (%0d fields): %s", fields, line);
      end
      // The stale window of the step stage wraps every 64 cycles at most,
      // so every idle gap up to 63 is tried after an over-counted job
      if (variant == 3) begin
        for (int gap = 0; gap < 64; gap++) begin
          run_case($sformatf("%s_gap%0d", name, gap), mode, kind, p1, p2, p3, seed, variant, gap);
        end
      end else begin
        run_case(name, mode, kind, p1, p2, p3, seed, variant, 0);
      end
      if (draw() % 4 == 0) begin
        repeat (int'(draw() % 6)) @(negedge clk);
      end
    end
    $fclose(file);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
