// Lane unit testbench. One column of three lanes sits between a column head
// register, driven the way the dispatcher and collector drive it, and a
// collector return register. Jobs come from the case list. Every returned
// beat is checked against a reference of the set operation and must arrive
// RETURN_LATENCY edges after its credit; the status toggles are checked edge
// by edge, and the forward chain must leave the column unchanged.
module tb_lane;
  import soe_pkg::*;
  import tb_lane_pkg::*;

  localparam int COLUMN = 1;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reset_pipe_n = 1'b0;
  int cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_pipe_n <= rst_n;
  end

  // Column head and collector registers
  fwd_ctrl_t head_ctrl;
  fwd_ctrl_t head_ctrl_next;
  logic [255:0] head_a;
  logic [255:0] head_b;
  logic [255:0] head_a_next;
  logic [255:0] head_b_next;
  ret_ctrl_t collect_ctrl;
  logic [255:0] collect_data;
  lane_status_t [ROWS-1:0] collect_status;

  logic [$bits(fwd_ctrl_t)-1:0] fwd_ctrl_bus [4];
  logic [255:0] fwd_a_bus [4];
  logic [255:0] fwd_b_bus [4];
  logic [$bits(ret_ctrl_t)-1:0] ret_ctrl_bus [4];
  logic [255:0] ret_data_bus [4];
  logic [3*$bits(lane_status_t)-1:0] ret_status_bus [4];
  logic reset_bus [4];
  logic [3:0] scan_out_bus [3];

  always @(posedge clk) begin
    if (!reset_pipe_n) begin
      head_ctrl <= '0;
    end else begin
      head_ctrl <= head_ctrl_next;
    end
    head_a <= head_a_next;
    head_b <= head_b_next;
    collect_ctrl <= ret_ctrl_bus[0];
    collect_data <= ret_data_bus[0];
    collect_status <= ret_status_bus[0];
  end

  assign fwd_ctrl_bus[0] = head_ctrl;
  assign fwd_a_bus[0] = head_a;
  assign fwd_b_bus[0] = head_b;
  assign ret_ctrl_bus[3] = '0;
  assign ret_data_bus[3] = '0;
  assign ret_status_bus[3] = '0;
  assign reset_bus[0] = reset_pipe_n;

  for (genvar row = 0; row < 3; row++) begin : column
    soe_lane lane (
      .clk(clk),
      .rst_n(reset_bus[row]),
      .rst_out_n(reset_bus[row + 1]),
      .lane_id(3'(COLUMN * 4 + row)),
      .fwd_in_ctrl(fwd_ctrl_bus[row]),
      .fwd_in_a_data(fwd_a_bus[row]),
      .fwd_in_b_data(fwd_b_bus[row]),
      .fwd_out_ctrl(fwd_ctrl_bus[row + 1]),
      .fwd_out_a_data(fwd_a_bus[row + 1]),
      .fwd_out_b_data(fwd_b_bus[row + 1]),
      .ret_in_ctrl(ret_ctrl_bus[row + 1]),
      .ret_in_data(ret_data_bus[row + 1]),
      .ret_in_status(ret_status_bus[row + 1]),
      .ret_out_ctrl(ret_ctrl_bus[row]),
      .ret_out_data(ret_data_bus[row]),
      .ret_out_status(ret_status_bus[row]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(4'd0),
      .scan_out(scan_out_bus[row])
    );
  end

  // Random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return limit <= 0 ? 0 : int'(next_random() % 32'(limit));
  endfunction

  // Jobs
  class job_c;
    string name;
    int op;
    int job;
    int row;
    int a_type;
    int a_count;
    int b_type;
    int b_count;
    int key;
    int tag;
    bit a_error;
    bit b_error;
    bit a_short;
    bit inject;
    bit timed;
    int bound;
    beat_queue_t a_beats;
    beat_queue_t b_beats;
    bit empty;
    int result_type;
    int result_cardinality;
    beat_queue_t result_beats;
    int head_edge;
    int write_seen;
    int done_seen;
    int phase_cycles [8];
  endclass

  job_c jobs [$];
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL edge %0d: %s", cycle, message);
    end
  endfunction

  function automatic int type_code(string name);
    if (name == "array") return ARRAY;
    if (name == "bitmap") return BITMAP;
    if (name == "run") return RUN;
    $fatal(1, "unknown type %s", name);
    return 0;
  endfunction

  // Operand values from a data file: one value a line, or an inclusive
  // first and last value for a run
  function automatic set_t read_values(string name);
    string path = {"tests/cases/lane_worst/", name, ".txt"};
    int file = $fopen(path, "r");
    string line;
    set_t values = '0;
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      int first;
      int last;
      // The simulator's $sscanf gives -1, not 1, for a line with one value
      // of two asked for, so a single value is read on its own
      if ($sscanf(line, "%d %d", first, last) != 2) begin
        if ($sscanf(line, "%d", first) != 1) continue;
        last = first;
      end
      if (first < 0 || last < first || last > 65535) $fatal(1, "bad value line in %s: %s", path, line);
      for (int value = first; value <= last; value++) values[value] = 1'b1;
    end
    $fclose(file);
    if (values == '0) $fatal(1, "no values in %s", path);
    return values;
  endfunction

  // Operand values for one side
  function automatic set_t make_values(int ctype, string pattern, int amount, set_t other, output int count);
    set_t values = '0;
    count = 0;
    if (pattern == "empty") begin
      return values;
    end
    if (pattern == "same") begin
      values = other;
    end else if (pattern.len() > 5 && pattern.substr(0, 4) == "file:") begin
      values = read_values(pattern.substr(5, pattern.len() - 1));
    end else if (skip_pattern(pattern)) begin
      values = skip_values(pattern);
    end else if (pattern == "near16") begin
      // 17 values in each of words 0 to 239 and one in each of the rest
      for (int word = 0; word < 256; word++) begin
        for (int index = 0; index < (word < 240 ? 17 : 1); index++) values[256 * word + 15 * index] = 1'b1;
      end
    end else if (pattern == "touch9") begin
      // Eight runs of three start in each word up to 254, the last of them
      // crossing into the next word, so that nine runs touch each word
      for (int word = 0; word < 255; word++) begin
        for (int index = 0; index < 7; index++) begin
          for (int value = 0; value < 3; value++) values[256 * word + 32 * index + 4 + value] = 1'b1;
        end
        for (int value = 0; value < 3; value++) values[256 * word + 254 + value] = 1'b1;
      end
      for (int value = 0; value < 3; value++) values[256 * 255 + 8 + value] = 1'b1;
    end else if (pattern == "low17" || pattern == "high17") begin
      // Single-value runs, 17 in each of 120 words and one in each of the
      // next 8, in the lower or the upper half
      for (int word = 0; word < 128; word++) begin
        for (int index = 0; index < (word < 120 ? 17 : 1); index++) begin
          values[(pattern == "high17" ? 32768 : 0) + 256 * word + 15 * index] = 1'b1;
        end
      end
    end else if (pattern == "to_end") begin
      // Runs of six values 1,000 apart from 100, and a last run from 65,000
      // to 65,535
      for (int index = 0; index < amount - 1; index++) values[100 + 1000 * index +: 6] = '1;
      values[65535:65000] = '1;
    end else if (ctype == RUN) begin
      int average = amount > 0 ? 65536 / (2 * amount) : 1;
      int position = random_below(average);
      for (int index = 0; index < amount; index++) begin
        int length = pattern == "cluster" ? 1 : 1 + random_below(2 * average - 1);
        if (position + length > 65536) break;
        for (int value = position; value < position + length; value++) values[value] = 1'b1;
        position += length + 1 + (pattern == "cluster" ? 0 : random_below(2 * average - 1));
        if (position >= 65536) break;
      end
    end else if (pattern == "even" || pattern == "odd") begin
      for (int index = 0; index < amount; index++) values[2 * index + (pattern == "odd" ? 1 : 0)] = 1'b1;
    end else if (pattern == "cluster") begin
      int base = random_below(65536 - amount);
      for (int value = base; value < base + amount; value++) values[value] = 1'b1;
    end else if (pattern == "full") begin
      values = '1;
    end else if (amount >= 32768) begin
      values = '1;
      for (int removed = 0; removed < 65536 - amount;) begin
        int value = random_below(65536);
        if (values[value]) begin
          values[value] = 1'b0;
          removed++;
        end
      end
    end else begin
      for (int added = 0; added < amount;) begin
        int value = random_below(65536);
        if (!values[value]) begin
          values[value] = 1'b1;
          added++;
        end
      end
    end
    if (ctype == ARRAY) count = cardinality(values);
    if (ctype == RUN) count = count_runs(values);
    return values;
  endfunction

  // Operand beats, with junk in the padding slots that the lane must ignore
  function automatic beat_queue_t make_beats(int ctype, set_t values, int count);
    beat_queue_t beats;
    if (ctype == BITMAP) return encode_bitmap(values);
    beats = ctype == ARRAY ? encode_array(values) : encode_runs(values);
    for (int slot = ctype == ARRAY ? count % 16 : 2 * (count % 8); slot > 0 && slot < 16; slot++) begin
      beats[beats.size() - 1][16 * slot +: 16] = 16'(next_random());
    end
    if (count == 0) beats[0] = {8{next_random()}};
    return beats;
  endfunction

  function automatic beat_queue_t clear_padding(int ctype, int count, beat_queue_t beats);
    int used = ctype == ARRAY ? count % 16 : 2 * (count % 8);
    if (ctype != BITMAP && used != 0) begin
      for (int slot = used; slot < 16; slot++) beats[beats.size() - 1][16 * slot +: 16] = '0;
    end
    return beats;
  endfunction

  // The run that ends at 65,535 is sent with a length field of 60,000, so that
  // it reaches past the end and must come back cut
  function automatic beat_queue_t lengthen_last_run(int ctype, int count, beat_queue_t beats, ref bit lengthened);
    int beat;
    int slot;
    if (ctype != RUN || count == 0) return beats;
    beat = (count - 1) / 8;
    slot = (count - 1) % 8;
    if (int'(beats[beat][32 * slot +: 16]) + int'(beats[beat][32 * slot + 16 +: 16]) != 65535) return beats;
    if (int'(beats[beat][32 * slot +: 16]) + 60000 <= 65535) $fatal(1, "run at %0d too low to reach past 65,535", beats[beat][32 * slot +: 16]);
    beats[beat][32 * slot + 16 +: 16] = 16'd60000;
    lengthened = 1'b1;
    return beats;
  endfunction

  // Reference result
  function automatic void expect_result(job_c job, set_t a_values, set_t b_values);
    set_t values;
    int runs;
    if (job.job == 0) begin
      case (job.op)
        0: values = a_values & b_values;
        1: values = a_values | b_values;
        default: values = a_values & ~b_values;
      endcase
      job.result_cardinality = cardinality(values);
      runs = count_runs(values);
      if (job.a_type == RUN && job.b_type == RUN && job.op == 0
          && (job.result_cardinality <= 4096 ? 4 * runs < 2 * job.result_cardinality : 4 * runs < 8192)) begin
        job.result_type = RUN;
        job.result_beats = encode_runs(values);
      end else if (job.result_cardinality <= 4096) begin
        job.result_type = ARRAY;
        job.result_beats = encode_array(values);
      end else begin
        job.result_type = BITMAP;
        job.result_beats = encode_bitmap(values);
      end
    end else if (job.job == 1) begin
      job.result_cardinality = cardinality(a_values);
      job.result_type = job.a_type;
      job.result_beats = clear_padding(job.a_type, job.a_count, job.a_beats);
    end else begin
      job.result_cardinality = cardinality(b_values);
      job.result_type = job.b_type;
      job.result_beats = clear_padding(job.b_type, job.b_count, job.b_beats);
    end
    job.empty = job.result_cardinality == 0 || job.a_error || job.b_error;
  endfunction

  // Case list
  task automatic read_cases(string path, bit inject_enabled);
    int file = $fopen(path, "r");
    string line;
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      string name;
      string op;
      string kind;
      string a_type;
      string a_pattern;
      string b_type;
      string b_pattern;
      string flags;
      int row;
      int a_amount;
      int b_amount;
      int seed;
      job_c job;
      set_t a_values;
      set_t b_values;
      if (line.len() < 2 || line.getc(0) == "#") continue;
      if ($sscanf(line, "%s %s %s %d %s %s %d %s %s %d %d %s", name, op, kind, row, a_type, a_pattern,
                  a_amount, b_type, b_pattern, b_amount, seed, flags) != 12) begin
        $fatal(1, "bad case line: %s", line);
      end
      job = new();
      job.name = name;
      job.op = op == "AND" ? 0 : (op == "OR" ? 1 : 2);
      job.job = kind == "pair" ? 0 : (kind == "pass_a" ? 1 : 2);
      job.row = row;
      job.a_type = type_code(a_type);
      job.b_type = type_code(b_type);
      job.key = 100 + jobs.size();
      job.tag = 32'h5A ^ jobs.size();
      job.a_error = flags == "aerr";
      job.b_error = flags == "berr";
      job.a_short = flags == "ashort";
      job.a_error |= job.a_short;
      job.inject = inject_enabled && flags == "inject";
      job.timed = flags == "time" || flags.substr(0, 4) == "time:";
      if (flags.len() > 5 && flags.substr(0, 4) == "time:") job.bound = flags.substr(5, flags.len() - 1).atoi();
      random_state = 32'(seed) * 32'h9E37_79B9 + 1;
      a_values = make_values(job.a_type, a_pattern, a_amount, '0, job.a_count);
      b_values = make_values(job.b_type, b_pattern, b_amount, a_values, job.b_count);
      job.a_beats = make_beats(job.a_type, a_values, job.a_count);
      job.b_beats = make_beats(job.b_type, b_values, job.b_count);
      expect_result(job, a_values, b_values);
      if (flags == "overrun") begin
        bit lengthened = 1'b0;
        if (job.job != 2) job.a_beats = lengthen_last_run(job.a_type, job.a_count, job.a_beats, lengthened);
        if (job.job != 1) job.b_beats = lengthen_last_run(job.b_type, job.b_count, job.b_beats, lengthened);
        if (!lengthened) $fatal(1, "%s: no run ends at 65,535 to lengthen", name);
      end
      jobs.push_back(job);
    end
    $fclose(file);
  endtask

  // Traffic
  typedef struct {
    fwd_ctrl_t ctrl;
    logic [255:0] a_data;
    logic [255:0] b_data;
  } word_t;

  typedef struct {
    int row;
    bit release_flag;
    int job;
    int beat;
  } credit_t;

  typedef struct {
    int edge_number;
    int job;
    int beat;
  } return_t;

  word_t beat_queue [$];
  credit_t credit_queue [$];
  return_t return_queue [$];
  int order_queue [$];
  word_t head_history [$];
  // Expected toggle flips as {row, edge or job}. Each kind is one queue,
  // searched by row, because the simulator mishandles push_back on an
  // element of an array of queues.
  typedef struct {
    int row;
    int value;
  } expect_t;

  expect_t write_expect [$];
  expect_t done_expect [$];
  expect_t ready_expect [$];
  bit dispatch_toggle [3];
  bit collect_toggle [3];
  lane_status_t [ROWS-1:0] previous_status;
  int next_job = 0;
  int completed = 0;
  int current_job [3] = '{-1, -1, -1};
  int latency_checked [3];
  int last_credit_row = -1;
  int last_credit_edge = -1;
  int row_switches = 0;

  function automatic int take_expected(ref expect_t queue [$], input int row);
    foreach (queue[index]) begin
      if (queue[index].row == row) begin
        int value;
        value = queue[index].value;
        queue.delete(index);
        return value;
      end
    end
    return -1;
  endfunction

  function automatic lane_cmd_t command_of(job_c job);
    lane_cmd_t command;
    command.job = 2'(job.job);
    command.op = 2'(job.op);
    command.a_type = 2'(job.a_type);
    command.a_count = 13'(job.a_type == BITMAP ? 0 : job.a_count);
    command.b_type = 2'(job.b_type);
    command.b_count = 13'(job.b_type == BITMAP ? 0 : job.b_count);
    command.key = 16'(job.key);
    command.tag = 8'(job.tag);
    return command;
  endfunction

  task automatic dispatch(int index);
    job_c job = jobs[index];
    bit has_a = job.job != 2;
    bit has_b = job.job != 1;
    int a_count = has_a ? (job.a_short ? (job.a_beats.size() + 1) / 2 : job.a_beats.size()) : 0;
    int b_count = has_b ? job.b_beats.size() : 0;
    int total = a_count > b_count ? a_count : b_count;
    for (int beat = 0; beat < total; beat++) begin
      word_t word;
      word.ctrl = '0;
      word.ctrl.lane = 3'(COLUMN * 4 + job.row);
      word.ctrl.cmd_valid = beat == 0;
      word.ctrl.cmd = beat == 0 ? command_of(job) : lane_cmd_t'(0);
      word.a_data = {8{next_random()}};
      word.b_data = {8{next_random()}};
      if (beat < a_count) begin
        word.ctrl.a_valid = 1'b1;
        word.ctrl.a_last = beat == a_count - 1;
        word.ctrl.a_error = beat == a_count - 1 && job.a_error;
        word.a_data = job.a_beats[beat];
        if (job.inject && beat == 0) word.a_data[0] = !word.a_data[0];
      end
      if (beat < b_count) begin
        word.ctrl.b_valid = 1'b1;
        word.ctrl.b_last = beat == b_count - 1;
        word.ctrl.b_error = beat == b_count - 1 && job.b_error;
        word.b_data = job.b_beats[beat];
      end
      beat_queue.push_back(word);
    end
  endtask

  // Traffic for the other column, which these lanes must pass on and ignore
  function automatic word_t foreign_word();
    word_t word;
    logic [95:0] noise = {next_random(), next_random(), next_random()};
    word.ctrl = noise[$bits(fwd_ctrl_t)-1:0];
    word.ctrl.lane = 3'(random_below(3));
    word.ctrl.credit_valid = 1'b0;
    word.a_data = {8{next_random()}};
    word.b_data = {8{next_random()}};
    return word;
  endfunction

  function automatic void check_return();
    if (return_queue.size() > 0 && return_queue[0].edge_number < cycle) begin
      fail($sformatf("beat %0d of job %0d missing at edge %0d", return_queue[0].beat, return_queue[0].job,
                     return_queue[0].edge_number));
      void'(return_queue.pop_front());
    end
    if (collect_ctrl.valid) begin
      return_t expected;
      job_c job;
      result_desc_t desc;
      if (return_queue.size() == 0 || return_queue[0].edge_number != cycle) begin
        fail("unexpected beat at the collector");
        return;
      end
      expected = return_queue.pop_front();
      job = jobs[expected.job];
      latency_checked[job.row]++;
      if (collect_ctrl.first != (expected.beat == 0)) fail($sformatf("job %0d beat %0d first flag", expected.job, expected.beat));
      if (collect_ctrl.last != (expected.beat == job.result_beats.size() - 1)) fail($sformatf("job %0d beat %0d last flag", expected.job, expected.beat));
      if (collect_data != job.result_beats[expected.beat]) begin
        int word = 0;
        while (collect_data[32 * word +: 32] == job.result_beats[expected.beat][32 * word +: 32]) word++;
        fail($sformatf("job %0d (%s) beat %0d word %0d data %h expected %h", expected.job, job.name, expected.beat,
                       word, collect_data[32 * word +: 32], job.result_beats[expected.beat][32 * word +: 32]));
      end
      if (collect_ctrl.first) begin
        desc = collect_ctrl.desc;
        if (desc.key != 16'(job.key) || desc.tag != 8'(job.tag) || desc.ctype != 2'(job.result_type)
            || desc.cardinality != 17'(job.result_cardinality) || desc.beats != 9'(job.result_beats.size())
            || desc.zero_hi != 0 || desc.zero_mid != 0 || desc.zero_lo != 0) begin
          fail($sformatf("job %0d (%s) descriptor %h: key %0d type %0d card %0d beats %0d, expected type %0d card %0d beats %0d",
                         expected.job, job.name, desc, desc.key, desc.ctype, desc.cardinality, desc.beats,
                         job.result_type, job.result_cardinality, job.result_beats.size()));
        end
      end
    end
  endfunction

  function automatic void check_status();
    for (int row = 0; row < 3; row++) begin
      if (collect_status[row].write_toggle != previous_status[row].write_toggle) begin
        int expected;
        expected = take_expected(write_expect, row);
        if (expected != cycle) begin
          fail($sformatf("row %0d write toggle at edge %0d, expected %0d", row, cycle, expected));
        end
        if (current_job[row] >= 0) jobs[current_job[row]].write_seen = cycle;
      end
      if (collect_status[row].done_toggle != previous_status[row].done_toggle) begin
        int expected;
        expected = take_expected(done_expect, row);
        if (expected != cycle) begin
          fail($sformatf("row %0d done toggle at edge %0d, expected %0d", row, cycle, expected));
        end
        if (current_job[row] >= 0) begin
          jobs[current_job[row]].done_seen = cycle;
          current_job[row] = -1;
        end
        completed++;
      end
      if (collect_status[row].ready_toggle != previous_status[row].ready_toggle) begin
        int index;
        index = take_expected(ready_expect, row);
        if (index < 0) begin
          fail($sformatf("row %0d unexpected ready toggle", row));
        end else begin
          job_c job;
          int beats;
          job = jobs[index];
          beats = job.empty ? 0 : job.result_beats.size();
          if (collect_status[row].beats != 9'(beats)) begin
            fail($sformatf("row %0d job %s status beats %0d expected %0d", row, job.name,
                           collect_status[row].beats, beats));
          end
        end
      end
    end
    previous_status = collect_status;
  endfunction

  function automatic void check_forward();
    word_t word;
    head_history.push_back('{head_ctrl, head_a, head_b});
    if (head_history.size() > 4) void'(head_history.pop_front());
    if (head_history.size() == 4 && reset_bus[3]) begin
      word = head_history[0];
      if (fwd_ctrl_bus[3] != word.ctrl) fail("forward control changed in the column");
      if (word.ctrl.a_valid && fwd_a_bus[3] != word.a_data) fail("forward A data changed in the column");
      if (word.ctrl.b_valid && fwd_b_bus[3] != word.b_data) fail("forward B data changed in the column");
    end
  endfunction

  // Phase profile of the job that each row holds
  function automatic int phase_of(int row);
    case (row)
      0: return int'(column[0].lane.ctrl.phase);
      1: return int'(column[1].lane.ctrl.phase);
      default: return int'(column[2].lane.ctrl.phase);
    endcase
  endfunction

  // One negedge: check what the last edge delivered, then drive the next
  task automatic step();
    word_t word;
    check_return();
    check_status();
    check_forward();
    for (int row = 0; row < 3; row++) begin
      if (current_job[row] >= 0) jobs[current_job[row]].phase_cycles[phase_of(row)]++;
    end

    // Dispatcher
    // A timed job runs alone, so that its result stream is never held up
    if (beat_queue.size() == 0 && next_job < jobs.size()) begin
      job_c job = jobs[next_job];
      bit alone = !job.timed && !(next_job > 0 && jobs[next_job - 1].timed);
      if (dispatch_toggle[job.row] == collect_status[job.row].done_toggle && current_job[job.row] < 0
          && (alone || completed == next_job)) begin
        dispatch(next_job);
        job.head_edge = cycle + 1;
        write_expect.push_back('{job.row, cycle + 1 + 3 + 2 * job.row});
        ready_expect.push_back('{job.row, next_job});
        current_job[job.row] = next_job;
        dispatch_toggle[job.row] = !dispatch_toggle[job.row];
        order_queue.push_back(next_job);
        next_job++;
      end
    end

    // Collector, crediting in job order
    if (order_queue.size() > 0) begin
      job_c job = jobs[order_queue[0]];
      if (collect_status[job.row].ready_toggle != collect_toggle[job.row]) begin
        if (job.empty) begin
          credit_queue.push_back('{job.row, 1'b1, order_queue[0], 0});
        end else begin
          for (int beat = 0; beat < job.result_beats.size(); beat++) begin
            credit_queue.push_back('{job.row, 1'b0, order_queue[0], beat});
          end
        end
        collect_toggle[job.row] = !collect_toggle[job.row];
        void'(order_queue.pop_front());
      end
    end

    // Column head
    if (beat_queue.size() > 0) begin
      word = beat_queue.pop_front();
    end else begin
      word = foreign_word();
    end
    word.ctrl.credit_valid = 1'b0;
    word.ctrl.credit_release = 1'b0;
    if (credit_queue.size() > 0) begin
      credit_t credit;
      job_c job;
      credit = credit_queue.pop_front();
      job = jobs[credit.job];
      word.ctrl.credit_valid = 1'b1;
      word.ctrl.credit_lane = 3'(COLUMN * 4 + credit.row);
      word.ctrl.credit_release = credit.release_flag;
      if (last_credit_edge == cycle && last_credit_row != credit.row) row_switches++;
      last_credit_row = credit.row;
      last_credit_edge = cycle + 1;
      if (credit.release_flag) begin
        done_expect.push_back('{credit.row, cycle + 1 + 3 + 2 * credit.row});
      end else begin
        return_queue.push_back('{cycle + 1 + RETURN_LATENCY, credit.job, credit.beat});
        if (credit.beat == job.result_beats.size() - 1) begin
          done_expect.push_back('{credit.row, cycle + 1 + RETURN_LATENCY + 1});
        end
      end
    end else if (next_random() % 4 == 0) begin
      word.ctrl.credit_valid = 1'b1;
      word.ctrl.credit_lane = 3'(random_below(3));
      word.ctrl.credit_release = next_random() % 2 == 1;
    end
    head_ctrl_next = word.ctrl;
    head_a_next = word.a_data;
    head_b_next = word.b_data;
  endtask

  // Turnaround report
  function automatic void report();
    string names [8] = '{"idle", "load", "compute", "decide", "convert", "publish", "drain", "release"};
    foreach (jobs[index]) begin
      job_c job = jobs[index];
      if (job.timed) begin
        string profile = "";
        for (int phase = 1; phase < 8; phase++) begin
          if (job.phase_cycles[phase] > 0) profile = {profile, $sformatf(" %s %0d", names[phase], job.phase_cycles[phase])};
        end
        $display("TURNAROUND %s row %0d: %0d cycles (%s)", job.name, job.row, job.done_seen - job.write_seen, profile);
        if (job.bound > 0 && job.done_seen - job.write_seen > job.bound) begin
          fail($sformatf("%s turnaround %0d cycles, above its bound of %0d", job.name, job.done_seen - job.write_seen,
                         job.bound));
        end
      end
    end
    $display("CREDITS %0d changes of row between credits on consecutive edges", row_switches);
    for (int row = 0; row < 3; row++) begin
      $display("LATENCY row %0d: %0d beats returned %0d edges after their credit", row, latency_checked[row],
               RETURN_LATENCY);
    end
  endfunction

  initial begin
    string case_path;
    bit inject_enabled;
    if (!$value$plusargs("cases=%s", case_path)) case_path = "tests/cases/lane_unit_jobs.txt";
    inject_enabled = $test$plusargs("inject");
    read_cases(case_path, inject_enabled);
    $display("%0d jobs from %s", jobs.size(), case_path);
    head_ctrl_next = '0;
    head_a_next = '0;
    head_b_next = '0;
    // Flip-flops hold random values until the reset has climbed the column
    $assertoff;
    repeat (8) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    previous_status = collect_status;
    if (collect_status != '0) fail("status not clear after reset");
    while (completed < jobs.size() && cycle < TIMEOUT) begin
      @(negedge clk);
      step();
    end
    repeat (12) begin
      @(negedge clk);
      step();
    end
    if (completed < jobs.size()) fail($sformatf("only %0d of %0d jobs completed", completed, jobs.size()));
    if (write_expect.size() != 0 || done_expect.size() != 0 || ready_expect.size() != 0) begin
      fail("toggles still expected at the end");
    end
    if (return_queue.size() != 0) fail("beats still expected");
    report();
    if (failures == 0) begin
      $display("PASS lane unit test, %0d jobs, %0d edges", jobs.size(), cycle);
    end else begin
      $display("FAIL lane unit test, %0d failures", failures);
    end
    $finish;
  end

endmodule
