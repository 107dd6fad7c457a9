// Unit testbench of the array merge unit
// Reads its cases from a case file, builds the operands in behavioural
// buffers with stale data around them, runs the unit and compares R, the
// result figures and the cycle count against a reference computed here.
module tb_array_merge;
  import soe_pkg::*;

  parameter int WINDOW = MERGE_WINDOW;

  localparam int SPLIT = 16 / WINDOW;
  localparam int EMPTY_LIMIT = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [1:0]   mode = '0;
  logic [12:0]  count0 = '0;
  logic [12:0]  count1 = '0;
  logic         rd0_en;
  logic [7:0]   rd0_addr;
  logic [255:0] rd0_data;
  logic         rd1_en;
  logic [7:0]   rd1_addr;
  logic [255:0] rd1_data;
  logic         wr_en;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic         done;
  logic [12:0]  cardinality;
  logic [8:0]   beats;

  always #1 clk = ~clk;

  soe_array_merge #(
    .WINDOW(WINDOW)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .mode        (mode),
    .count0      (count0),
    .count1      (count1),
    .rd0_en      (rd0_en),
    .rd0_addr    (rd0_addr),
    .rd0_data    (rd0_data),
    .rd1_en      (rd1_en),
    .rd1_addr    (rd1_addr),
    .rd1_data    (rd1_data),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .done        (done),
    .cardinality (cardinality),
    .beats       (beats)
  );

  // Random numbers, reproducible in any simulator
  longint unsigned rng_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned rng();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int below(int limit);
    int unsigned range;
    range = limit;
    return int'(rng() % range);
  endfunction

  function automatic logic [255:0] garbage();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32*i +: 32] = rng();
    end
    return word;
  endfunction

  // Buffers
  logic [255:0] buffer_a [256];
  logic [255:0] buffer_b [256];
  logic [255:0] buffer_r [256];
  int           writes_seen;
  int           write_errors;
  int           read_errors;
  int           read_limit0;
  int           read_limit1;
  bit           job_open;

  always @(posedge clk) begin
    rd0_data <= rd0_en ? buffer_a[rd0_addr] : garbage();
    rd1_data <= rd1_en ? buffer_b[rd1_addr] : garbage();
    if (wr_en) begin
      buffer_r[wr_addr] <= wr_data;
      if (!job_open || int'(wr_addr) != writes_seen) begin
        write_errors++;
      end
      writes_seen++;
    end
    if ((rd0_en || rd1_en) && !job_open) begin
      read_errors++;
    end
    if (rd0_en && int'(rd0_addr) >= read_limit0) begin
      read_errors++;
    end
    if (rd1_en && int'(rd1_addr) >= read_limit1) begin
      read_errors++;
    end
  end

  // Operands
  int           x_values[$];
  int           b_values[$];
  bit           in_b [65536];
  int           expected[$];
  int           corrupt_case;
  int           tighten;

  function automatic void sort_unique(ref int values[$], input int limit);
    bit seen [65536];
    int result[$];
    foreach (values[i]) begin
      seen[values[i]] = 1'b1;
    end
    for (int v = 0; v < 65536 && result.size() < limit; v++) begin
      if (seen[v]) begin
        result.push_back(v);
      end
    end
    values = result;
  endfunction

  function automatic void make_array(ref int values[$], input string kind, input int count, input int other[$]);
    int base;
    int run;
    values.delete();
    case (kind)
      "rand": begin
        while (values.size() < count) begin
          values.push_back(below(65536));
          if (values.size() == count) begin
            sort_unique(values, count);
          end
        end
      end
      "even": begin
        for (int i = 0; i < count; i++) begin
          values.push_back(2 * i);
        end
      end
      "odd": begin
        for (int i = 0; i < count; i++) begin
          values.push_back(2 * i + 1);
        end
      end
      "low": begin
        for (int i = 0; i < count; i++) begin
          values.push_back(i);
        end
      end
      "high": begin
        for (int i = 0; i < count; i++) begin
          values.push_back(65536 - count + i);
        end
      end
      "seq": begin
        base = below(65536 - count + 1);
        for (int i = 0; i < count; i++) begin
          values.push_back(base + i);
        end
      end
      "sparse": begin
        base = below(256);
        for (int i = 0; i < count; i++) begin
          values.push_back((base + 16 * i + below(16)) % 65536);
        end
        sort_unique(values, count);
      end
      "clust": begin
        while (values.size() < count) begin
          base = below(65536);
          run = 1 + below(300);
          for (int i = 0; i < run && base + i < 65536; i++) begin
            values.push_back(base + i);
          end
          sort_unique(values, 65536);
        end
        while (values.size() > count) begin
          void'(values.pop_back());
        end
      end
      "edge": begin
        values.push_back(0);
        if (count > 1) begin
          values.push_back(65535);
        end
        while (values.size() < count) begin
          values.push_back(1 + below(65534));
          if (values.size() == count) begin
            sort_unique(values, count);
          end
        end
      end
      "copy": begin
        values = other;
      end
      "super": begin
        values = other;
        while (values.size() < count) begin
          values.push_back(below(65536));
          if (values.size() == count) begin
            sort_unique(values, count);
          end
        end
      end
      "sub": begin
        foreach (other[i]) begin
          if (below(2) == 0 && values.size() < count) begin
            values.push_back(other[i]);
          end
        end
      end
      "near": begin
        foreach (other[i]) begin
          if (values.size() < count) begin
            values.push_back(other[i] + below(3) - 1);
          end
        end
        foreach (values[i]) begin
          if (values[i] < 0) values[i] = 0;
          if (values[i] > 65535) values[i] = 65535;
        end
        sort_unique(values, count);
      end
      default: begin
        $fatal(1, "unknown array kind %s", kind);
      end
    endcase
  endfunction

  function automatic void make_bitmap(input string kind, input int density);
    for (int v = 0; v < 65536; v++) begin
      case (kind)
        "empty", "xset": in_b[v] = 1'b0;
        "full": in_b[v] = 1'b1;
        "rand": in_b[v] = below(1000) < density;
        "words": in_b[v] = ((v >> 8) % 3 == 0) ? (below(1000) < density) : 1'b0;
        default: $fatal(1, "unknown bitmap kind %s", kind);
      endcase
    end
    if (kind == "xset") begin
      foreach (x_values[i]) in_b[x_values[i]] = 1'b1;
    end
  endfunction

  function automatic void load_array(ref logic [255:0] buffer [256], input int values[$]);
    for (int w = 0; w < 256; w++) begin
      buffer[w] = garbage();
    end
    foreach (values[i]) begin
      buffer[i / 16][16 * (i % 16) +: 16] = 16'(values[i]);
    end
  endfunction

  // Reference
  function automatic void reference(input int merge_mode);
    bit andnot;
    andnot = merge_mode[0];
    expected.delete();
    foreach (x_values[i]) begin
      if (in_b[x_values[i]] != andnot) begin
        expected.push_back(x_values[i]);
      end
    end
  endfunction

  // One job
  int passed;
  int failed;
  longint total_cycles;
  int worst_margin;

  task automatic run_case(string name, int job_mode, int c0, string kind0, int c1, string kind1, int seed);
    int cycles;
    int bound;
    int words;
    int result_beats;
    bit ok;
    bit long_done;
    bit last_word [256];
    string why;

    rng_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'd2654435761);
    void'(rng());
    make_array(x_values, kind0, c0, b_values);
    for (int v = 0; v < 65536; v++) begin
      in_b[v] = 1'b0;
    end
    if (job_mode < 2) begin
      make_array(b_values, kind1, c1, x_values);
      foreach (b_values[i]) begin
        in_b[b_values[i]] = 1'b1;
      end
      load_array(buffer_b, b_values);
    end else begin
      make_bitmap(kind1, c1);
      for (int w = 0; w < 256; w++) begin
        for (int j = 0; j < 256; j++) begin
          buffer_b[w][j] = in_b[256 * w + j];
        end
      end
      b_values.delete();
    end
    load_array(buffer_a, x_values);
    for (int w = 0; w < 256; w++) begin
      buffer_r[w] = garbage();
    end
    reference(job_mode);
    if (corrupt_case == passed + failed + 1) begin
      expected.push_back(expected.size() > 0 ? expected[$] : 0);
    end

    // Bound
    words = 0;
    for (int w = 0; w < 256; w++) begin
      last_word[w] = 1'b0;
    end
    foreach (x_values[i]) begin
      last_word[x_values[i] >> 8] = 1'b1;
    end
    foreach (last_word[w]) begin
      words += int'(last_word[w]);
    end
    if (x_values.size() == 0 || (job_mode == 0 && b_values.size() == 0)) begin
      bound = EMPTY_LIMIT;
    end else if (job_mode < 2) begin
      bound = SPLIT * ((x_values.size() + 15) / 16 + (b_values.size() + 15) / 16) + 16;
    end else begin
      bound = (x_values.size() + WINDOW - 1) / WINDOW + words + 16;
    end
    bound -= tighten;
    read_limit0 = x_values.size() == 0 ? 1 : (x_values.size() + 15) / 16;
    read_limit1 = job_mode >= 2 ? 256 : (b_values.size() == 0 ? 1 : (b_values.size() + 15) / 16);

    // Run
    @(negedge clk);
    writes_seen = 0;
    write_errors = 0;
    read_errors = 0;
    job_open = 1'b1;
    start = 1'b1;
    mode = 2'(job_mode);
    count0 = 13'(x_values.size());
    count1 = job_mode < 2 ? 13'(b_values.size()) : 13'(below(8192));
    cycles = 0;
    do begin
      @(negedge clk);
      start = 1'b0;
      mode = 2'(below(4));
      count0 = 13'(below(8192));
      count1 = 13'(below(8192));
      cycles++;
    end while (!done && cycles < bound + 2000);
    @(negedge clk);
    job_open = 1'b0;
    long_done = done;

    // Check
    ok = 1'b1;
    why = "";
    result_beats = (expected.size() + 15) / 16;
    if (long_done) begin
      ok = 1'b0;
      why = "done longer than one cycle";
    end else if (cycles > bound) begin
      ok = 1'b0;
      why = $sformatf("%0d cycles, bound %0d", cycles, bound);
    end else if (int'(cardinality) != expected.size()) begin
      ok = 1'b0;
      why = $sformatf("cardinality %0d, expected %0d", cardinality, expected.size());
    end else if (int'(beats) != result_beats || writes_seen != result_beats) begin
      ok = 1'b0;
      why = $sformatf("beats %0d with %0d writes, expected %0d", beats, writes_seen, result_beats);
    end else if (write_errors != 0 || read_errors != 0) begin
      ok = 1'b0;
      why = $sformatf("%0d bad writes, %0d bad reads", write_errors, read_errors);
    end else begin
      for (int i = 0; i < 16 * result_beats && ok; i++) begin
        int want;
        want = i < expected.size() ? expected[i] : 0;
        if (int'(buffer_r[i / 16][16 * (i % 16) +: 16]) != want) begin
          ok = 1'b0;
          why = $sformatf("value %0d is %0d, expected %0d", i, buffer_r[i / 16][16 * (i % 16) +: 16], want);
        end
      end
    end
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %s", name, why);
    end
    total_cycles += cycles;
    if (bound - cycles < worst_margin) begin
      worst_margin = bound - cycles;
    end
    if ($test$plusargs("verbose")) begin
      $display("%-14s mode %0d x %4d %-6s b %4d %-6s result %4d cycles %4d bound %4d", name, job_mode,
               x_values.size(), kind0, c1, kind1, expected.size(), cycles, bound);
    end
  endtask

  // Random cases
  string array_kinds [9] = '{"rand", "rand", "seq", "clust", "edge", "sparse", "even", "odd", "low"};
  string other_kinds [6] = '{"rand", "copy", "super", "sub", "near", "clust"};
  string bitmap_kinds [5] = '{"rand", "rand", "empty", "full", "words"};

  task automatic run_random(int number, int seed);
    int job_mode;
    int c0;
    int c1;
    string kind0;
    string kind1;
    for (int n = 0; n < number; n++) begin
      rng_state = 64'h243f6a8885a308d3 ^ (longint'(seed) * 64'd40503 + longint'(n));
      void'(rng());
      job_mode = below(4);
      c0 = below(4) == 0 ? below(4097) : below(300);
      c1 = below(4) == 0 ? below(4097) : below(300);
      kind0 = array_kinds[below(9)];
      if (kind0 == "even" || kind0 == "odd" || kind0 == "low") begin
        c0 = below(4097);
      end
      if (job_mode < 2) begin
        kind1 = below(2) == 0 ? array_kinds[below(9)] : other_kinds[below(6)];
        if (kind1 == "copy") begin
          c1 = c0;
        end
      end else begin
        kind1 = bitmap_kinds[below(5)];
        c1 = below(1001);
      end
      run_case($sformatf("random%0d_%0d", seed, n), job_mode, c0, kind0, c1, kind1, seed * 100000 + n);
    end
  endtask

  // Case file
  initial begin
    string path;
    string line;
    string word;
    string name;
    string kind0;
    string kind1;
    int file;
    int job_mode;
    int c0;
    int c1;
    int seed;
    int number;

    passed = 0;
    failed = 0;
    total_cycles = 0;
    worst_margin = 1 << 30;
    if (!$value$plusargs("corrupt=%d", corrupt_case)) begin
      corrupt_case = 0;
    end
    if (!$value$plusargs("tighten=%d", tighten)) begin
      tighten = 0;
    end
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no case file given (+cases=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#") begin
        continue;
      end
      if (word == "case") begin
        if ($sscanf(line, "%s %s %d %d %s %d %s %d", word, name, job_mode, c0, kind0, c1, kind1, seed) != 8) begin
          $fatal(1, "bad case line: %s", line);
        end
        run_case(name, job_mode, c0, kind0, c1, kind1, seed);
      end else if (word == "random") begin
        if ($sscanf(line, "%s %d %d", word, number, seed) != 3) begin
          $fatal(1, "bad random line: %s", line);
        end
        run_random(number, seed);
      end else begin
        $fatal(1, "unknown line: %s", line);
      end
    end
    $fclose(file);
    $display("window %0d: %0d cycles in all, smallest margin to the cycle bound %0d", WINDOW, total_cycles,
             worst_margin);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "array merge unit test failed");
    end
    $finish;
  end

endmodule
