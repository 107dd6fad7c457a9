// Unit testbench of the bitmap and run unit, with behavioural A, B and R buffers
module tb_bitmap_unit;
  import soe_pkg::*;

  localparam int KIND_ARRAY = 0;
  localparam int KIND_BITMAP = 1;
  localparam int KIND_RUN = 2;
  localparam int TIMEOUT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Unit ports
  logic         load_start = 1'b0;
  logic         load_valid = 1'b0;
  logic [7:0]   load_index = '0;
  logic [255:0] load_a = '0;
  logic [255:0] load_b = '0;
  logic         load_write = 1'b0;
  logic         load_last = 1'b0;
  logic [1:0]   load_op = '0;
  logic         load_runs = 1'b0;
  logic [12:0]  load_count = '0;
  logic         stream_start = 1'b0;
  logic [1:0]   op = '0;
  logic [1:0]   a_type = '0;
  logic [1:0]   b_type = '0;
  logic [12:0]  a_count = '0;
  logic [12:0]  b_count = '0;
  logic         rd_a_en;
  logic [7:0]   rd_a_addr;
  logic [255:0] rd_a_data;
  logic         rd_b_en;
  logic [7:0]   rd_b_addr;
  logic [255:0] rd_b_data;
  logic         wr_en;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic         done;
  logic [16:0]  cardinality;
  logic [15:0]  runs;
  logic [7:0]   first_word;
  logic [7:0]   last_word;
  logic [11:0]  value_cycles;
  logic [12:0]  run_cycles;

  soe_bitmap_unit dut (.*);

  // Buffers
  // Read data is valid only in the cycle after a read; otherwise the model
  // shows noise, so that a unit that relies on stale data fails.
  logic [255:0] buffer_a [256];
  logic [255:0] buffer_b [256];
  logic [255:0] buffer_r [256];
  logic         written [256];

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int part = 0; part < 8; part++) begin
      value[part * 32 +: 32] = $urandom();
    end
    return value;
  endfunction

  always @(posedge clk) begin
    rd_a_data <= rd_a_en ? buffer_a[rd_a_addr] : noise();
    rd_b_data <= rd_b_en ? buffer_b[rd_b_addr] : noise();
    if (wr_en) begin
      buffer_r[wr_addr] <= wr_data;
      written[wr_addr] <= 1'b1;
    end
  end

  // Deterministic generator for case contents
  int unsigned seed_state;

  function automatic int unsigned next_random();
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 17);
    seed_state = seed_state ^ (seed_state << 5);
    return seed_state;
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return limit == 0 ? 0 : next_random() % limit;
  endfunction

  // Operands
  typedef struct {
    int kind;
    int count;
    int beats;
    int value [4096];
    int run_start [2048];
    int run_length [2048];
    logic [255:0] words [256];
    logic [255:0] image [256];
  } operand_t;

  operand_t side [2];

  // Selection sampling: 'count' distinct sorted values from [low, high)
  int picked [8192];

  function automatic void pick(int count, int low, int high);
    int need;
    int left;
    int taken;
    need = count;
    left = high - low;
    taken = 0;
    for (int value = low; value < high && need > 0; value++) begin
      if (below(left) < need) begin
        picked[taken] = value;
        taken++;
        need--;
      end
      left--;
    end
  endfunction

  function automatic void add_value(int index, int value);
    side[index].value[side[index].count] = value;
    side[index].count++;
  endfunction

  function automatic void add_run(int index, int start, int length);
    side[index].run_start[side[index].count] = start;
    side[index].run_length[side[index].count] = length;
    side[index].count++;
  endfunction

  // Pieced operands, joined by '+' in increasing order: block:F:L:D (D fields
  // in each of words F to L), singles:F:L:P[:S] (one at bit P of every S-th
  // word from F to L) and span:S:E (one run, or every value, from S to E)
  function automatic bit pieced(string pattern);
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern.getc(i) == ":") return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_field(int index, int start, int last);
    int previous;
    if (side[index].count > 0) begin
      previous = side[index].kind == KIND_ARRAY ? side[index].value[side[index].count - 1]
                 : side[index].run_start[side[index].count - 1] + side[index].run_length[side[index].count - 1];
      if (start <= previous) $fatal(1, "pieces out of order at value %0d", start);
    end
    if (side[index].count == (side[index].kind == KIND_ARRAY ? 4096 : 2048)) begin
      $fatal(1, "too many fields in pieced operand");
    end
    if (side[index].kind == KIND_ARRAY) begin
      add_value(index, start);
    end else begin
      add_run(index, start, last - start);
    end
  endfunction

  function automatic void add_piece(int index, string piece);
    string name;
    int first;
    int last;
    int param;
    int spacing;
    int step;
    for (int i = 0; i < piece.len(); i++) begin
      if (piece.getc(i) == ":") piece.putc(i, " ");
    end
    // The simulator's $sscanf gives up on a line that ends early, so a piece
    // that leaves out its last numbers is padded with ones
    piece = {piece, " 1 1"};
    if ($sscanf(piece, "%s %d %d %d %d", name, first, last, param, step) < 3) $fatal(1, "bad piece %s", piece);
    if (name == "block") begin
      spacing = 256 / param;
      if (side[index].kind == KIND_RUN && spacing < 2) $fatal(1, "block of %0d runs a word", param);
      for (int w = first; w <= last; w++) begin
        for (int i = 0; i < param; i++) begin
          add_field(index, w * 256 + i * 256 / param,
                    w * 256 + i * 256 / param + (side[index].kind == KIND_ARRAY ? 0 : (spacing > 3 ? 2 : spacing - 2)));
        end
      end
    end else if (name == "singles") begin
      for (int w = first; w <= last; w += step) add_field(index, w * 256 + param, w * 256 + param);
    end else if (name == "span") begin
      if (side[index].kind == KIND_ARRAY) begin
        for (int v = first; v <= last; v++) add_field(index, v, v);
      end else begin
        add_field(index, first, last);
      end
    end else begin
      $fatal(1, "unknown piece %s", name);
    end
  endfunction

  function automatic void build_pieces(int index, string pattern);
    int from;
    from = 0;
    for (int i = 0; i <= pattern.len(); i++) begin
      if (i == pattern.len() || pattern.getc(i) == "+") begin
        add_piece(index, pattern.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  function automatic void build(int index, string kind, string pattern, int count, int param);
    int word;
    int first;
    side[index].count = 0;
    for (int w = 0; w < 256; w++) begin
      side[index].words[w] = '0;
    end
    if (kind == "array") begin
      side[index].kind = KIND_ARRAY;
      if (pieced(pattern)) begin
        build_pieces(index, pattern);
      end else if (pattern == "random") begin
        pick(count, 0, 65536);
        for (int i = 0; i < count; i++) add_value(index, picked[i]);
      end else if (pattern == "cluster") begin
        // count values inside 'param' words from a random first word
        first = below(257 - param);
        pick(count, first * 256, (first + param) * 256);
        for (int i = 0; i < count; i++) add_value(index, picked[i]);
      end else if (pattern == "perword") begin
        // 'param' values in every word, from word 0, until count is reached
        word = 0;
        while (side[index].count < count && word < 256) begin
          pick(param, word * 256, word * 256 + 256);
          for (int i = 0; i < param && side[index].count < count; i++) add_value(index, picked[i]);
          word++;
        end
      end else if (pattern == "shifted") begin
        // 'param' values in word 0, then 16 in each word
        pick(param, 0, 256);
        for (int i = 0; i < param; i++) add_value(index, picked[i]);
        word = 1;
        while (side[index].count < count && word < 256) begin
          pick(16, word * 256, word * 256 + 256);
          for (int i = 0; i < 16 && side[index].count < count; i++) add_value(index, picked[i]);
          word++;
        end
      end else if (pattern != "empty") begin
        $fatal(1, "unknown array pattern %s", pattern);
      end
      for (int i = 0; i < side[index].count; i++) begin
        side[index].words[side[index].value[i] / 256][side[index].value[i] % 256] = 1'b1;
      end
    end else if (kind == "bitmap") begin
      side[index].kind = KIND_BITMAP;
      for (int w = 0; w < 256; w++) begin
        for (int b = 0; b < 256; b++) begin
          if (pattern == "full") begin
            side[index].words[w][b] = 1'b1;
          end else if (pattern == "random") begin
            side[index].words[w][b] = below(100) < param;
          end else if (pattern == "stripes") begin
            side[index].words[w][b] = ((w * 256 + b) / param) % 2 == 1;
          end else if (pattern != "empty" && pattern != "sparse") begin
            $fatal(1, "unknown bitmap pattern %s", pattern);
          end
        end
      end
      if (pattern == "sparse") begin
        pick(count, 0, 65536);
        for (int i = 0; i < count; i++) side[index].words[picked[i] / 256][picked[i] % 256] = 1'b1;
      end
      side[index].count = 0;
    end else if (kind == "run") begin
      side[index].kind = KIND_RUN;
      if (pieced(pattern)) begin
        build_pieces(index, pattern);
      end else if (pattern == "random" || pattern == "adjacent" || pattern == "cut") begin
        // runs between 2n distinct boundary points
        pick(2 * count, 0, 65537);
        for (int i = 0; i < count; i++) add_run(index, picked[2 * i], picked[2 * i + 1] - 1 - picked[2 * i]);
        if (pattern == "adjacent") begin
          for (int i = 1; i < count; i += 2) begin
            side[index].run_length[i] += side[index].run_start[i] - (side[index].run_start[i - 1] + side[index].run_length[i - 1] + 1);
            side[index].run_start[i] = side[index].run_start[i - 1] + side[index].run_length[i - 1] + 1;
          end
        end
        if (pattern == "cut" && count > 0) begin
          side[index].run_length[count - 1] = 65535 - below(100);
        end
      end else if (pattern == "short") begin
        // runs of 1 to param values with small gaps
        first = below(64);
        while (side[index].count < count && first < 65536) begin
          add_run(index, first, below(param));
          first = first + side[index].run_length[side[index].count - 1] + 2 + below(4);
        end
        if (side[index].count > 0 && side[index].run_start[side[index].count - 1] + side[index].run_length[side[index].count - 1] > 65535) begin
          side[index].run_length[side[index].count - 1] = 65535 - side[index].run_start[side[index].count - 1];
        end
      end else if (pattern == "singles") begin
        pick(count, 0, 65536);
        for (int i = 0; i < count; i++) add_run(index, picked[i], 0);
      end else if (pattern == "fullrange") begin
        add_run(index, 0, 65535);
      end else if (pattern == "perword") begin
        // 'param' runs inside every word, from word 0, until count is reached
        word = 0;
        while (side[index].count < count && word < 256) begin
          pick(2 * param, word * 256, word * 256 + 257);
          for (int i = 0; i < param && side[index].count < count; i++) add_run(index, picked[2 * i], picked[2 * i + 1] - 1 - picked[2 * i]);
          word++;
        end
      end else if (pattern == "shifted") begin
        // 'param' runs in word 0, then 8 in each word
        pick(2 * param, 0, 257);
        for (int i = 0; i < param; i++) add_run(index, picked[2 * i], picked[2 * i + 1] - 1 - picked[2 * i]);
        word = 1;
        while (side[index].count < count && word < 256) begin
          pick(16, word * 256, word * 256 + 257);
          for (int i = 0; i < 8 && side[index].count < count; i++) add_run(index, picked[2 * i], picked[2 * i + 1] - 1 - picked[2 * i]);
          word++;
        end
      end else if (pattern == "tailend") begin
        // runs that end at 65,535, the last one by the cut
        pick(2 * count, 60000, 65536);
        for (int i = 0; i < count; i++) add_run(index, picked[2 * i], picked[2 * i + 1] - 1 - picked[2 * i]);
        if (count > 0) begin
          side[index].run_length[count - 1] = 65535 - side[index].run_start[count - 1] + below(3) * 7;
        end
      end else if (pattern != "empty") begin
        $fatal(1, "unknown run pattern %s", pattern);
      end
      for (int i = 0; i < side[index].count; i++) begin
        for (int v = side[index].run_start[i]; v <= side[index].run_start[i] + side[index].run_length[i] && v <= 65535; v++) begin
          side[index].words[v / 256][v % 256] = 1'b1;
        end
      end
    end else begin
      $fatal(1, "unknown kind %s", kind);
    end

    // Buffer image, with noise in padding slots and past the last beat
    for (int beat = 0; beat < 256; beat++) begin
      side[index].image[beat] = noise();
    end
    if (side[index].kind == KIND_BITMAP) begin
      side[index].beats = 256;
      for (int beat = 0; beat < 256; beat++) begin
        side[index].image[beat] = side[index].words[beat];
      end
    end else if (side[index].kind == KIND_ARRAY) begin
      side[index].beats = side[index].count == 0 ? 1 : (side[index].count + 15) / 16;
      for (int i = 0; i < side[index].count; i++) begin
        side[index].image[i / 16][(i % 16) * 16 +: 16] = 16'(side[index].value[i]);
      end
    end else begin
      side[index].beats = side[index].count == 0 ? 1 : (side[index].count + 7) / 8;
      for (int i = 0; i < side[index].count; i++) begin
        side[index].image[i / 8][(i % 8) * 32 +: 32] = {16'(side[index].run_length[i]), 16'(side[index].run_start[i])};
      end
    end
  endfunction

  // Reference
  logic [255:0] expected [256];
  int expected_cardinality;
  int expected_runs;

  function automatic logic [255:0] combine(int operation, logic [255:0] a, logic [255:0] b);
    case (operation)
      0: return a & b;
      1: return a | b;
      2: return a & ~b;
      default: return a;
    endcase
  endfunction

  function automatic void reference(int operation);
    logic below_bit;
    expected_cardinality = 0;
    expected_runs = 0;
    below_bit = 1'b0;
    for (int w = 0; w < 256; w++) begin
      expected[w] = combine(operation, side[0].words[w], side[1].words[w]);
      for (int b = 0; b < 256; b++) begin
        expected_cardinality += int'(expected[w][b]);
        expected_runs += int'(expected[w][b] && !below_bit);
        below_bit = expected[w][b];
      end
    end
  endfunction

  // Words that the stream writes
  // We follow the word stream's rules from word 0. A word that a side meets
  // steps on to the next one, and an empty word goes to the lowest word
  // that either side meets. Before both, a needed side that meets neither w
  // nor w + 1 sends the stream to the next word it meets, or to the larger
  // of the two words where both sides qualify. After such a jump a side
  // pops its beats below the new word there, and while its head and next
  // beat both lie below, it gives w + 1.
  // Every next beat is taken as read in time. A late one may also give
  // w + 1, which the rules allow, so a change in the sides' read timing can
  // fail this check on a correct unit.
  bit stream_writes [256];

  function automatic int beat_total(int index);
    return side[index].kind == KIND_ARRAY ? (side[index].count + 15) / 16 : (side[index].count + 7) / 8;
  endfunction

  function automatic int beat_word(int index, int beat, bit last);
    int field;
    int value;
    if (side[index].kind == KIND_ARRAY) begin
      field = last ? beat * 16 + 15 : beat * 16;
      if (field >= side[index].count) field = side[index].count - 1;
      return side[index].value[field] / 256;
    end
    field = last ? beat * 8 + 7 : beat * 8;
    if (field >= side[index].count) field = side[index].count - 1;
    value = side[index].run_start[field] + (last ? side[index].run_length[field] : 0);
    return (value > 65535 ? 65535 : value) / 256;
  endfunction

  function automatic int next_met(int index, int word);
    for (int w = word + 1; w < 256; w++) begin
      if (side[index].words[w] != '0) return w;
    end
    return 256;
  endfunction

  function automatic void stream_reference(int operation);
    int word;
    int target;
    int head [2];
    int below;
    bit meets [2];
    int next [2];
    bit skipped;
    int visits;
    for (int w = 0; w < 256; w++) begin
      stream_writes[w] = 1'b0;
    end
    head = '{0, 0};
    word = 0;
    visits = 0;
    while (1) begin
      stream_writes[word] = 1'b1;
      visits++;
      if (word == 255) break;
      if (visits > 256) $fatal(1, "stream reference does not reach word 255");

      // What each side offers in the word's first step
      for (int index = 0; index < 2; index++) begin
        if (index == 1 && operation == 3) begin
          meets[index] = 1'b0;
          next[index] = 256;
        end else if (side[index].kind == KIND_BITMAP) begin
          meets[index] = 1'b1;
          next[index] = word + 1;
        end else begin
          below = 0;
          for (int beat = head[index]; beat < beat_total(index); beat++) begin
            below += int'(beat_word(index, beat, 1'b1) < word);
          end
          if (below >= 2) begin
            meets[index] = 1'b0;
            next[index] = word + 1;
          end else if (below == 1) begin
            next[index] = head[index] + 1 < beat_total(index) ? beat_word(index, head[index] + 1, 1'b0) : 256;
            meets[index] = next[index] == word;
          end else begin
            meets[index] = side[index].words[word] != '0;
            next[index] = next_met(index, word);
          end
        end
      end

      // Jumps
      target = -1;
      if ((operation == 0 || operation == 2) && side[0].kind != KIND_BITMAP && !meets[0] && next[0] > word + 1) begin
        target = next[0];
      end
      if (operation == 0 && side[1].kind != KIND_BITMAP && !meets[1] && next[1] > word + 1 && next[1] > target) begin
        target = next[1];
      end
      skipped = target >= 0;
      if (!skipped && !meets[0] && !meets[1]) begin
        target = next[0] < next[1] ? next[0] : next[1];
      end

      // Beats that end in the word are popped there, except in the step that jumps
      for (int index = 0; index < 2; index++) begin
        if (side[index].kind != KIND_BITMAP) begin
          while (!skipped && head[index] < beat_total(index) && beat_word(index, head[index], 1'b1) <= word) begin
            head[index]++;
          end
        end
      end
      word = target < 0 ? word + 1 : (target > 255 ? 255 : target);
    end
  endfunction

  // Port discipline
  // Between done and the next start the unit must leave its ports alone,
  // and it must never read past an array's or run list's last beat.
  logic owned = 1'b0;
  bit writes_seen = 1'b0;
  int last_write_cycle = 0;
  int clock_count = 0;
  int protocol_errors = 0;
  int done_pulses = 0;

  // Step statistics, from the unit's step control
  int steps = 0;
  int stalls = 0;

  always @(posedge clk) begin
    if (dut.streaming) begin
      steps += int'(dut.issue);
      stalls += int'(!dut.issue);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (!owned && (rd_a_en || rd_b_en || wr_en)) begin
        protocol_errors++;
        $display("ERROR: port used outside a job (rd_a %0d rd_b %0d wr %0d)", rd_a_en, rd_b_en, wr_en);
      end
      if (owned && rd_a_en && side[0].kind != KIND_BITMAP && int'(rd_a_addr) >= side[0].beats) begin
        protocol_errors++;
        $display("ERROR: A read at %0d past beat %0d", rd_a_addr, side[0].beats);
      end
      if (owned && rd_b_en && side[1].kind != KIND_BITMAP && int'(rd_b_addr) >= side[1].beats) begin
        protocol_errors++;
        $display("ERROR: B read at %0d past beat %0d", rd_b_addr, side[1].beats);
      end
      if (done) begin
        done_pulses++;
        if (writes_seen && last_write_cycle != clock_count - 1) begin
          protocol_errors++;
          $display("ERROR: done %0d cycles after the last write", clock_count - last_write_cycle);
        end
      end
      if (wr_en) begin
        writes_seen = 1'b1;
        last_write_cycle = clock_count;
      end
      clock_count++;
    end
  end

  // One case
  int case_count = 0;
  int failures = 0;
  int first_at_done = 0;
  int corrupt = 0;
  logic [255:0] r_before [256];

  function automatic int op_code(string name);
    if (name == "and") return 0;
    if (name == "or") return 1;
    if (name == "andnot") return 2;
    if (name == "a") return 3;
    $fatal(1, "unknown operation %s", name);
    return 0;
  endfunction

  function automatic logic [1:0] type_code(int kind);
    return kind == KIND_ARRAY ? TYPE_ARRAY : (kind == KIND_BITMAP ? TYPE_BITMAP : TYPE_RUN);
  endfunction

  task automatic run_case(string name, string mode, string operation, string a_kind, string a_pattern,
                          int a_n, int a_param, string b_kind, string b_pattern, int b_n, int b_param,
                          int unsigned seed, int limit);
    int operation_code;
    int cycles;
    int bound;
    int errors;
    int beat;
    int pass_total;
    bit run_pass;

    seed_state = seed == 0 ? 32'h1234_5678 : seed;
    operation_code = op_code(operation);
    build(0, a_kind, a_pattern, a_n, a_param);
    build(1, b_kind, b_pattern, b_n, b_param);
    if (mode == "pass") begin
      operation_code = 3;
    end
    reference(operation_code);
    run_pass = mode == "pass" && side[0].kind == KIND_RUN;
    if (run_pass) begin
      expected_runs = side[0].count;
    end
    for (int w = 0; w < 256; w++) begin
      buffer_a[w] = side[0].image[w];
      buffer_b[w] = side[1].image[w];
      buffer_r[w] = noise();
      written[w] = 1'b0;
      r_before[w] = buffer_r[w];
    end
    if (corrupt != 0 && case_count == 0) begin
      expected[0][0] = ~expected[0][0];
      expected_cardinality += 1;
    end

    errors = 0;
    done_pulses = 0;
    steps = 0;
    stalls = 0;
    writes_seen = 1'b0;
    @(negedge clk);
    owned = 1'b1;
    op = 2'(operation_code);
    a_type = type_code(side[0].kind);
    b_type = type_code(side[1].kind);
    a_count = 13'(side[0].count);
    b_count = 13'(side[1].count);
    cycles = 0;

    if (mode == "stream") begin
      stream_start = 1'b1;
      @(negedge clk);
      stream_start = 1'b0;
      op = 2'(next_random());
      a_type = 2'(next_random());
      b_type = 2'(next_random());
      a_count = 13'(next_random());
      b_count = 13'(next_random());
      cycles = 1;
      while (!done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      first_at_done = int'(first_word);
    end else begin
      // Beats with random gaps; the start comes with the first beat or before
      load_start = 1'b1;
      load_op = op;
      load_runs = run_pass;
      load_count = a_count;
      if (below(2) == 1) begin
        @(negedge clk);
        load_start = 1'b0;
        load_op = 2'(next_random());
        load_runs = 1'(next_random());
        load_count = 13'(next_random());
      end
      beat = 0;
      while (beat < side[0].beats) begin
        load_valid = 1'b0;
        if (below(4) != 0) begin
          load_valid = 1'b1;
          load_index = 8'(beat);
          load_a = side[0].image[beat];
          load_b = side[1].image[beat];
          load_write = mode == "load";
          load_last = beat == side[0].beats - 1;
          beat++;
        end else begin
          load_a = noise();
          load_b = noise();
          load_index = 8'(next_random());
          load_write = 1'(next_random());
          load_last = 1'(next_random());
        end
        @(negedge clk);
        load_start = 1'b0;
        load_op = 2'(next_random());
        load_runs = 1'(next_random());
        load_count = 13'(next_random());
        cycles++;
      end
      load_valid = 1'b0;
      load_last = 1'b0;
      while (!done && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles++;
      end
      first_at_done = int'(first_word);
    end
    owned = 1'b0;

    // Checks
    if (!done) begin
      errors++;
      $display("ERROR: %s: no done after %0d cycles", name, cycles);
    end
    repeat (3) @(negedge clk);
    if (done_pulses != 1) begin
      errors++;
      $display("ERROR: %s: %0d done pulses", name, done_pulses);
    end
    for (int w = 0; w < 256; w++) begin
      if (mode == "pass") begin
        if (buffer_r[w] !== r_before[w]) begin
          errors++;
          $display("ERROR: %s: R word %0d written by a pass", name, w);
        end
      end else if (!written[w] && (mode != "stream" || expected[w] != '0)) begin
        if (errors < 4) begin
          $display("ERROR: %s: R word %0d not written, expected %h", name, w, expected[w]);
        end
        errors++;
      end else if (written[w] && buffer_r[w] !== expected[w]) begin
        if (errors < 4) begin
          $display("ERROR: %s: R word %0d is %h, expected %h", name, w, buffer_r[w], expected[w]);
        end
        errors++;
      end
    end

    // Written words against the stream's rules
    if (mode == "stream") begin
      int wrong = 0;
      stream_reference(operation_code);
      if (corrupt != 0 && case_count == 0) begin
        stream_writes[0] = ~stream_writes[0];
      end
      for (int w = 0; w < 256; w++) begin
        if (written[w] != stream_writes[w]) begin
          if (wrong < 3 && written[w]) begin
            $display("ERROR: %s: R word %0d written, though the stream passes over it", name, w);
          end else if (wrong < 3) begin
            $display("ERROR: %s: R word %0d not written, though the stream steps on it", name, w);
          end
          wrong++;
        end
      end
      if (wrong != 0) begin
        errors++;
        $display("ERROR: %s: %0d R words written against the stream's rules", name, wrong);
      end
    end

    // Converter cycle bound figures
    // Steps of 32 values or 16 runs, and a free cycle after each step that
    // fills two output beats, from the expected words
    if (mode != "pass") begin
      int values;
      int touches;
      int ends;
      int want_first = -1;
      int want_last = 0;
      int want_value_cycles = 0;
      int want_run_cycles = 0;
      int value_fill = 0;
      int run_fill = 0;
      for (int w = 0; w < 256; w++) begin
        int steps;
        int left;
        values = 0;
        touches = 0;
        for (int b = 0; b < 256; b++) begin
          values += int'(expected[w][b]);
          touches += int'(expected[w][b] && (b == 0 ? 1'b1 : !expected[w][b - 1]));
        end
        ends = touches - int'(w < 255 && expected[w][255] && expected[w + 1][0]);
        if (values != 0 && want_first < 0) want_first = w;
        if (values != 0) want_last = w;
        steps = values > 32 ? (values + 31) / 32 : 1;
        left = values;
        for (int k = 0; k < steps; k++) begin
          int units = left > 32 ? 32 : left;
          if (k > 0) want_value_cycles++;
          if (value_fill + units >= 32) want_value_cycles++;
          value_fill = (value_fill + units) % 16;
          left -= units;
        end
        steps = touches > 16 ? (touches + 15) / 16 : 1;
        left = ends;
        for (int k = 0; k < steps; k++) begin
          int units = 2 * (left > 16 ? 16 : left);
          if (k > 0) want_run_cycles++;
          if (run_fill + units >= 32) want_run_cycles++;
          run_fill = (run_fill + units) % 16;
          left -= units / 2;
        end
      end
      if (want_first < 0) want_first = 0;
      if (int'(last_word) != want_last || int'(value_cycles) != want_value_cycles
          || int'(run_cycles) != want_run_cycles) begin
        errors++;
        $display("ERROR: %s: last word %0d, cycles %0d and %0d, expected %0d, %0d and %0d", name, last_word,
                 value_cycles, run_cycles, want_last, want_value_cycles, want_run_cycles);
      end
      if (first_at_done != want_first) begin
        errors++;
        $display("ERROR: %s: first word %0d at done, expected %0d", name, first_at_done, want_first);
      end
    end
    if (run_pass) begin
      pass_total = 0;
      for (int i = 0; i < side[0].count; i++) begin
        pass_total += (side[0].run_start[i] + side[0].run_length[i] > 65535 ? 65535 - side[0].run_start[i] : side[0].run_length[i]) + 1;
      end
      if (pass_total != expected_cardinality) begin
        $display("ERROR: %s: reference disagrees with itself, %0d and %0d", name, pass_total, expected_cardinality);
        errors++;
      end
    end
    if (int'(cardinality) != expected_cardinality) begin
      errors++;
      $display("ERROR: %s: cardinality %0d, expected %0d", name, cardinality, expected_cardinality);
    end
    if (int'(runs) != expected_runs) begin
      errors++;
      $display("ERROR: %s: runs %0d, expected %0d", name, runs, expected_runs);
    end
    bound = 256 + 16;
    if (mode == "stream") begin
      if (side[0].kind != KIND_BITMAP) bound += side[0].beats;
      if (side[1].kind != KIND_BITMAP && operation_code != 3) bound += side[1].beats;
      if (cycles > bound) begin
        errors++;
        $display("ERROR: %s: %0d cycles, over the bound of %0d", name, cycles, bound);
      end
      if (limit != 0 && cycles > limit) begin
        errors++;
        $display("ERROR: %s: %0d cycles, over the case limit of %0d", name, cycles, limit);
      end
    end
    errors += protocol_errors;
    protocol_errors = 0;
    $display("%-4s %-36s %-6s %-6s A %-6s %5d B %-6s %5d  card %5d runs %5d  cycles %4d (bound %0d, steps %0d, stalls %0d)",
             errors == 0 ? "ok" : "FAIL", name, mode, operation, a_kind, side[0].count, b_kind, side[1].count,
             expected_cardinality, expected_runs, cycles, mode == "stream" ? bound : 0, steps, stalls);
    if (errors != 0) begin
      failures++;
    end
    case_count++;
  endtask

  // Random cases
  string kinds [3] = '{"array", "bitmap", "run"};
  string operations [4] = '{"and", "or", "andnot", "a"};

  task automatic random_cases(int count, int unsigned seed);
    string a_kind;
    string b_kind;
    string a_pattern;
    string b_pattern;
    int a_n;
    int b_n;
    int a_param;
    int b_param;
    string operation;
    string mode;
    string name;
    int unsigned case_seed;
    for (int i = 0; i < count; i++) begin
      seed_state = seed + 32'(i) * 32'h9E37_79B9;
      void'(next_random());
      case_seed = next_random();
      mode = "stream";
      a_kind = kinds[below(3)];
      b_kind = kinds[below(3)];
      operation = operations[below(4)];
      case (below(8))
        0: begin
          mode = "load";
          a_kind = "bitmap";
          b_kind = "bitmap";
          operation = operations[below(3)];
        end
        1: begin
          mode = "pass";
          a_kind = below(2) == 0 ? "bitmap" : "run";
          operation = "a";
        end
        default: ;
      endcase
      random_operand(a_kind, a_pattern, a_n, a_param);
      random_operand(b_kind, b_pattern, b_n, b_param);
      name = $sformatf("random_%0d_%0d_%s_%s", seed, i, a_pattern, b_pattern);
      run_case(name, mode, operation, a_kind, a_pattern, a_n, a_param, b_kind, b_pattern, b_n, b_param, case_seed, 0);
    end
  endtask

  task automatic random_operand(string kind, output string pattern, output int n, output int param);
    int choice;
    choice = below(6);
    param = 0;
    if (kind == "array") begin
      case (choice)
        0: begin pattern = "empty"; n = 0; end
        1: begin pattern = "cluster"; param = 1 + below(32); n = 1 + below(param * 256 < 4096 ? param * 256 : 4096); end
        2: begin pattern = "perword"; param = 1 + below(24); n = 1 + below(4096); end
        3: begin pattern = "shifted"; param = below(17); n = param + below(4097 - param); end
        default: begin pattern = "random"; n = below(4097); end
      endcase
    end else if (kind == "run") begin
      case (choice)
        0: begin pattern = "empty"; n = 0; end
        1: begin pattern = "short"; param = 1 + below(40); n = 1 + below(2048); end
        2: begin pattern = "perword"; param = 1 + below(12); n = 1 + below(2048); end
        3: begin pattern = "adjacent"; n = 1 + below(2048); end
        4: begin pattern = "cut"; n = 1 + below(600); end
        default: begin pattern = "random"; n = below(2049); end
      endcase
    end else begin
      case (choice)
        0: begin pattern = "empty"; n = 0; end
        1: begin pattern = "full"; n = 0; end
        2: begin pattern = "sparse"; n = below(5000); end
        3: begin pattern = "stripes"; param = 1 + below(600); n = 0; end
        default: begin pattern = "random"; param = below(101); n = 0; end
      endcase
    end
  endtask

  // Case list
  initial begin
    string path;
    int file;
    string name;
    string mode;
    string operation;
    string a_kind;
    string a_pattern;
    string b_kind;
    string b_pattern;
    int a_n;
    int a_param;
    int b_n;
    int b_param;
    int unsigned seed;
    int limit;
    int fields;
    string line;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "give +cases=FILE");
    end
    void'($value$plusargs("corrupt=%d", corrupt));
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      void'($sscanf(line, "%s", name));
      if (name == "random") begin
        fields = $sscanf(line, "%s %d %d", name, a_n, seed);
        if (fields != 3) begin
          $fatal(1, "bad case line: %s", line);
        end
        random_cases(a_n, seed);
        continue;
      end
      fields = $sscanf(line, "%s %s %s %s %s %d %d %s %s %d %d %d %d", name, mode, operation, a_kind, a_pattern,
                       a_n, a_param, b_kind, b_pattern, b_n, b_param, seed, limit);
      if (fields == 13) begin
        run_case(name, mode, operation, a_kind, a_pattern, a_n, a_param, b_kind, b_pattern, b_n, b_param, seed, limit);
      end else begin
        $fatal(1, "bad case line: %s", line);
      end
    end
    $fclose(file);

    $display("%0d cases, %0d failed", case_count, failures);
    if (failures != 0) begin
      $fatal(1, "FAILED");
    end
    $finish;
  end

endmodule
