`timescale 1ns/1ps

// Lantaura-SOE top-level testbench
module soe_tb;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_LANE_ENABLE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_QUERIES = 8'h0C;
  localparam logic [7:0] REG_PAIRS = 8'h10;
  localparam logic [7:0] REG_PASSES = 8'h14;
  localparam logic [7:0] REG_DROPS = 8'h18;
  localparam logic [7:0] REG_RESULTS = 8'h1C;
  localparam logic [7:0] REG_ERRORS = 8'h20;
  localparam logic [7:0] REG_SCRATCH = 8'h24;
  localparam logic [7:0] REG_CLEAR = 8'h28;
  localparam logic [7:0] REG_DESC_LATENCY = 8'h2C;
  localparam logic [7:0] REG_TURNAROUND = 8'h30;

  localparam logic [31:0] ID_VALUE = 32'h534F4501;
  localparam logic [31:0] STATUS_WAITING = 32'h0000_0600;

  // Steps of the pairing walk
  localparam int STEP_DISCARD = 0;
  localparam int STEP_OPEN = 1;
  localparam int STEP_PAIR = 2;
  localparam int STEP_PASS_A = 3;
  localparam int STEP_PASS_B = 4;
  localparam int STEP_DROP = 5;
  localparam int STEP_CLOSE = 6;

  localparam real RESET_NS = 40.0;
  localparam real REG_PERIOD_NS = 5.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic opa_desc_valid;
  logic opa_desc_ready;
  logic [31:0] opa_desc;
  logic opa_valid;
  logic opa_ready;
  logic [255:0] opa_data;
  logic opa_last;
  logic opb_desc_valid;
  logic opb_desc_ready;
  logic [31:0] opb_desc;
  logic opb_valid;
  logic opb_ready;
  logic [255:0] opb_data;
  logic opb_last;
  logic res_desc_valid;
  logic res_desc_ready;
  logic [63:0] res_desc;
  logic res_valid;
  logic res_ready;
  logic [255:0] res_data;
  logic res_last;
  logic cmp_valid;
  logic cmp_ready;
  logic [63:0] cmp_record;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  soe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .opa_desc_valid(opa_desc_valid),
    .opa_desc_ready(opa_desc_ready),
    .opa_desc(opa_desc),
    .opa_valid(opa_valid),
    .opa_ready(opa_ready),
    .opa_data(opa_data),
    .opa_last(opa_last),
    .opb_desc_valid(opb_desc_valid),
    .opb_desc_ready(opb_desc_ready),
    .opb_desc(opb_desc),
    .opb_valid(opb_valid),
    .opb_ready(opb_ready),
    .opb_data(opb_data),
    .opb_last(opb_last),
    .res_desc_valid(res_desc_valid),
    .res_desc_ready(res_desc_ready),
    .res_desc(res_desc),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_record(cmp_record),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench units
  soe_tb_source u_source_a (
    .clk(clk),
    .desc_valid(opa_desc_valid),
    .desc_ready(opa_desc_ready),
    .desc(opa_desc),
    .valid(opa_valid),
    .ready(opa_ready),
    .data(opa_data),
    .last(opa_last)
  );

  soe_tb_source u_source_b (
    .clk(clk),
    .desc_valid(opb_desc_valid),
    .desc_ready(opb_desc_ready),
    .desc(opb_desc),
    .valid(opb_valid),
    .ready(opb_ready),
    .data(opb_data),
    .last(opb_last)
  );

  soe_tb_sink u_sink (
    .clk(clk),
    .active(rst_n),
    .res_desc_valid(res_desc_valid),
    .res_desc_ready(res_desc_ready),
    .res_desc(res_desc),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_record(cmp_record)
  );

  soe_tb_core_checker u_core_checker (
    .clk(clk),
    .rst_n(rst_n),
    .opa_desc_valid(opa_desc_valid),
    .opa_desc_ready(opa_desc_ready),
    .opa_desc(opa_desc),
    .opa_ready(opa_ready),
    .opb_desc_valid(opb_desc_valid),
    .opb_desc_ready(opb_desc_ready),
    .opb_desc(opb_desc),
    .opb_ready(opb_ready),
    .res_desc_valid(res_desc_valid),
    .res_valid(res_valid),
    .cmp_valid(cmp_valid)
  );

  soe_tb_reg_checker u_reg_checker (
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Run settings
  string test = "basic";
  int seed = 1;
  bit stall = 1'b0;
  real clk_period = 1.176;
  longint cycle = 0;
  longint cycle_limit = 600000;
  int fails = 0;
  bit stopping = 1'b0;

  // Clocks, with reg_clk started at an offset that no multiple of the core
  // period meets
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(1.37);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle >= cycle_limit && !stopping) begin
      stopping = 1'b1;
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test, cycle);
      $finish;
    end
    if (total_fails() >= 12 && !stopping) begin
      stopping = 1'b1;
      $display("BENCH FAIL stopping test %s after %0d failed checks", test, total_fails());
      $finish;
    end
  end

  function automatic void fail(string message);
    fails++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_fails();
    return fails + u_sink.fails + u_core_checker.fails + u_reg_checker.fails;
  endfunction

  task automatic finish_run();
    repeat (20) @(posedge clk);
    $display("FIGURE cycles %0d", cycle);
    if (u_reg_checker.fastest_ack < 1000)
      $display("FIGURE reg_ack_edges %0d", u_reg_checker.fastest_ack);
    stopping = 1'b1;
    if (total_fails() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d failed checks", test, total_fails());
    $finish;
  endtask

  // Case lists, whose beat fields index the case's own beats and expect lists
  logic [31:0] a_desc[$];
  int a_first[$];
  int a_length[$];
  logic [31:0] b_desc[$];
  int b_first[$];
  int b_length[$];
  logic [255:0] case_beats[$];
  logic [63:0] case_res[$];
  int res_first[$];
  int res_length[$];
  logic [255:0] case_expect[$];
  logic [63:0] case_cmp[$];

  function automatic void clear_case();
    a_desc.delete();
    a_first.delete();
    a_length.delete();
    b_desc.delete();
    b_first.delete();
    b_length.delete();
    case_beats.delete();
    case_res.delete();
    res_first.delete();
    res_length.delete();
    case_expect.delete();
    case_cmp.delete();
  endfunction

  function automatic bit read_descriptors(string path, bit stream_b);
    integer fd;
    integer count;
    logic [31:0] value;
    logic [23:0] first;
    logic [11:0] length;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h\n", value, first, length);
      if (count != 3)
        break;
      if (stream_b) begin
        b_desc.push_back(value);
        b_first.push_back(int'(first));
        b_length.push_back(int'(length));
      end else begin
        a_desc.push_back(value);
        a_first.push_back(int'(first));
        a_length.push_back(int'(length));
      end
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit read_beats(string path, bit expected);
    integer fd;
    integer count;
    logic [255:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h\n", value);
      if (count != 1)
        break;
      if (expected)
        case_expect.push_back(value);
      else
        case_beats.push_back(value);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit read_results(string path);
    integer fd;
    integer count;
    logic [63:0] value;
    logic [23:0] first;
    logic [11:0] length;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h\n", value, first, length);
      if (count != 3)
        break;
      case_res.push_back(value);
      res_first.push_back(int'(first));
      res_length.push_back(int'(length));
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit read_records(string path);
    integer fd;
    integer count;
    logic [63:0] value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h\n", value);
      if (count != 1)
        break;
      case_cmp.push_back(value);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    bit ok;
    folder = {"tests/cases/", name, "/"};
    clear_case();
    ok = read_descriptors({folder, "a.txt"}, 1'b0);
    ok &= read_descriptors({folder, "b.txt"}, 1'b1);
    ok &= read_beats({folder, "beats.hex"}, 1'b0);
    ok &= read_results({folder, "res.txt"});
    ok &= read_beats({folder, "expect.hex"}, 1'b1);
    ok &= read_records({folder, "cmp.txt"});
    if (!ok)
      return 1'b0;

    // Every index must land inside its file
    foreach (a_desc[i])
      if (a_first[i] + a_length[i] > case_beats.size()) begin
        fail($sformatf("case %s: a.txt line %0d reaches past beats.hex", name, i + 1));
        ok = 1'b0;
      end
    foreach (b_desc[i])
      if (b_first[i] + b_length[i] > case_beats.size()) begin
        fail($sformatf("case %s: b.txt line %0d reaches past beats.hex", name, i + 1));
        ok = 1'b0;
      end
    foreach (case_res[i])
      if (res_first[i] + res_length[i] > case_expect.size() || res_length[i] != int'(case_res[i][48:40])) begin
        fail($sformatf("case %s: res.txt line %0d does not fit expect.hex or its descriptor", name, i + 1));
        ok = 1'b0;
      end
    $display("case %s: %0d + %0d descriptors, %0d beats, %0d results, %0d records", name, a_desc.size(),
             b_desc.size(), case_beats.size(), case_res.size(), case_cmp.size());
    return ok;
  endfunction

  // Pairing walk of the dispatcher over the case lists, one step per decision
  int step_kind[$];
  int step_a[$];
  int step_na[$];
  int step_b[$];
  int step_nb[$];
  int step_query[$];
  logic [1:0] query_op[$];
  logic [7:0] query_tag[$];
  int query_jobs[$];
  int query_open_step[$];
  bit walk_open;

  function automatic bit is_open_marker(logic [31:0] value);
    return value[31] && !value[30];
  endfunction

  function automatic void add_step(int kind, int a, int na, int b, int nb, int query);
    step_kind.push_back(kind);
    step_a.push_back(a);
    step_na.push_back(na);
    step_b.push_back(b);
    step_nb.push_back(nb);
    step_query.push_back(query);
    if (kind == STEP_PAIR || kind == STEP_PASS_A || kind == STEP_PASS_B)
      query_jobs[query]++;
  endfunction

  function automatic void walk();
    int ia;
    int ib;
    int query;
    bit in_query;
    logic [1:0] op;
    ia = 0;
    ib = 0;
    query = -1;
    in_query = 1'b0;
    step_kind.delete();
    step_a.delete();
    step_na.delete();
    step_b.delete();
    step_nb.delete();
    step_query.delete();
    query_op.delete();
    query_tag.delete();
    query_jobs.delete();
    query_open_step.delete();
    op = 2'd0;
    forever begin
      if (!in_query) begin
        // Between queries only an open marker at both heads counts
        if (ia < a_desc.size() && !is_open_marker(a_desc[ia])) begin
          add_step(STEP_DISCARD, ia, 1, ib, 0, query);
          ia++;
          continue;
        end
        if (ib < b_desc.size() && !is_open_marker(b_desc[ib])) begin
          add_step(STEP_DISCARD, ia, 0, ib, 1, query);
          ib++;
          continue;
        end
        if (ia >= a_desc.size() || ib >= b_desc.size())
          break;
        op = a_desc[ia][29:28] == 2'd3 ? 2'd0 : a_desc[ia][29:28];
        query++;
        query_op.push_back(op);
        query_tag.push_back(a_desc[ia][7:0]);
        query_jobs.push_back(0);
        query_open_step.push_back(step_kind.size());
        add_step(STEP_OPEN, ia, 1, ib, 1, query);
        ia++;
        ib++;
        in_query = 1'b1;
      end else begin
        bit end_a;
        bit end_b;
        bit take_a;
        bit passed;
        if (ia >= a_desc.size() || ib >= b_desc.size())
          break;
        end_a = a_desc[ia][31];
        end_b = b_desc[ib][31];
        if (end_a && end_b) begin
          // A close marker leaves, an open marker stays for the next query
          int na;
          int nb;
          na = is_open_marker(a_desc[ia]) ? 0 : 1;
          nb = is_open_marker(b_desc[ib]) ? 0 : 1;
          add_step(STEP_CLOSE, ia, na, ib, nb, query);
          ia += na;
          ib += nb;
          in_query = 1'b0;
          continue;
        end
        if (!end_a && !end_b && a_desc[ia][15:0] == b_desc[ib][15:0]) begin
          add_step(STEP_PAIR, ia, 1, ib, 1, query);
          ia++;
          ib++;
          continue;
        end
        take_a = end_b || (!end_a && a_desc[ia][15:0] < b_desc[ib][15:0]);
        passed = op == 2'd1 || (op == 2'd2 && take_a);
        if (take_a) begin
          add_step(passed ? STEP_PASS_A : STEP_DROP, ia, 1, ib, 0, query);
          ia++;
        end else begin
          add_step(passed ? STEP_PASS_B : STEP_DROP, ia, 0, ib, 1, query);
          ib++;
        end
      end
    end
    walk_open = in_query;
  endfunction

  // Counters expected since the last core reset or CLEAR
  longint expect_queries = 0;
  longint expect_pairs = 0;
  longint expect_passes = 0;
  longint expect_drops = 0;
  longint expect_results = 0;
  longint expect_errors = 0;
  bit expect_query_open = 1'b0;

  function automatic void zero_counters();
    expect_queries = 0;
    expect_pairs = 0;
    expect_passes = 0;
    expect_drops = 0;
    expect_results = 0;
    expect_errors = 0;
  endfunction

  // Counts of the steps from first up to the end. A query's results count
  // with its close, and an unclosed query's results with the walk.
  function automatic void count_steps(int first);
    int counted;
    counted = 0;
    for (int s = first; s < step_kind.size(); s++) begin
      case (step_kind[s])
        STEP_PAIR: expect_pairs++;
        STEP_PASS_A, STEP_PASS_B: expect_passes++;
        STEP_DROP: expect_drops++;
        STEP_CLOSE: begin
          expect_queries++;
          if (step_query[s] < case_cmp.size()) begin
            counted += int'(case_cmp[step_query[s]][30:14]);
            if (case_cmp[step_query[s]][11:8] != 4'd0)
              expect_errors++;
          end
        end
        default: ;
      endcase
    end
    expect_results += counted;
    if (first == 0 && case_res.size() > counted)
      expect_results += case_res.size() - counted;
    expect_query_open = walk_open;
  endfunction

  // Traffic
  longint pushed_a_desc = 0;
  longint pushed_a_beats = 0;
  longint pushed_b_desc = 0;
  longint pushed_b_beats = 0;

  function automatic void push_item(bit stream_b, int index);
    if (stream_b) begin
      u_source_b.push_desc(b_desc[index]);
      pushed_b_desc++;
      for (int i = 0; i < b_length[index]; i++) begin
        u_source_b.push_beat(case_beats[b_first[index] + i], i == b_length[index] - 1);
        pushed_b_beats++;
      end
    end else begin
      u_source_a.push_desc(a_desc[index]);
      pushed_a_desc++;
      for (int i = 0; i < a_length[index]; i++) begin
        u_source_a.push_beat(case_beats[a_first[index] + i], i == a_length[index] - 1);
        pushed_a_beats++;
      end
    end
  endfunction

  // A job's descriptors, and later its beats, for the paced traffic
  function automatic void push_step_part(int s, bit beats);
    for (int i = 0; i < step_na[s]; i++)
      if (beats) begin
        for (int n = 0; n < a_length[step_a[s] + i]; n++) begin
          u_source_a.push_beat(case_beats[a_first[step_a[s] + i] + n], n == a_length[step_a[s] + i] - 1);
          pushed_a_beats++;
        end
      end else begin
        u_source_a.push_desc(a_desc[step_a[s] + i]);
        pushed_a_desc++;
      end
    for (int i = 0; i < step_nb[s]; i++)
      if (beats) begin
        for (int n = 0; n < b_length[step_b[s] + i]; n++) begin
          u_source_b.push_beat(case_beats[b_first[step_b[s] + i] + n], n == b_length[step_b[s] + i] - 1);
          pushed_b_beats++;
        end
      end else begin
        u_source_b.push_desc(b_desc[step_b[s] + i]);
        pushed_b_desc++;
      end
  endfunction

  function automatic void push_step(int s);
    for (int i = 0; i < step_na[s]; i++)
      push_item(1'b0, step_a[s] + i);
    for (int i = 0; i < step_nb[s]; i++)
      push_item(1'b1, step_b[s] + i);
  endfunction

  function automatic void push_streams();
    foreach (a_desc[i])
      push_item(1'b0, i);
    foreach (b_desc[i])
      push_item(1'b1, i);
  endfunction

  function automatic void push_result(int index);
    u_sink.expect_result(case_res[index], res_length[index]);
    for (int i = 0; i < res_length[index]; i++)
      u_sink.expect_beat(case_expect[res_first[index] + i]);
  endfunction

  // Each record after the results of its query
  function automatic void push_expected();
    int result;
    result = 0;
    foreach (case_cmp[q]) begin
      for (int i = 0; i < int'(case_cmp[q][30:14]) && result < case_res.size(); i++) begin
        push_result(result);
        result++;
      end
      u_sink.expect_completion(case_cmp[q]);
    end
    while (result < case_res.size()) begin
      push_result(result);
      result++;
    end
  endfunction

  function automatic longint progress();
    return u_source_a.desc_sent + u_source_a.beats_sent + u_source_b.desc_sent + u_source_b.beats_sent
           + u_sink.progress();
  endfunction

  function automatic string traffic_state();
    return $sformatf("A %0d/%0d descriptors %0d/%0d beats, B %0d/%0d descriptors %0d/%0d beats, results %0d/%0d descriptors %0d/%0d containers, records %0d/%0d",
                     u_source_a.desc_sent, pushed_a_desc, u_source_a.beats_sent, pushed_a_beats,
                     u_source_b.desc_sent, pushed_b_desc, u_source_b.beats_sent, pushed_b_beats,
                     u_sink.desc_count, u_sink.expect_desc.size(), u_sink.container, u_sink.expect_length.size(),
                     u_sink.cmp_count, u_sink.expect_cmp.size());
  endfunction

  function automatic bit sources_idle();
    return u_source_a.idle() && u_source_b.idle();
  endfunction

  // A hang ends the run at once, as every later step would wait as well
  task automatic wait_idle(string label);
    longint mark;
    int quiet;
    mark = progress();
    quiet = 0;
    while (!(sources_idle() && u_sink.done())) begin
      @(posedge clk);
      if (progress() != mark) begin
        mark = progress();
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 30000) begin
        fail($sformatf("%s: no progress for %0d cycles: %s", label, quiet, traffic_state()));
        finish_run();
      end
    end
    // The checks that follow take longer than any stray result would need
    // to show at the port
    repeat (16) @(posedge clk);
  endtask

  task automatic wait_records(int records, string label);
    int quiet;
    quiet = 0;
    while (!(sources_idle() && u_sink.cmp_count >= records)) begin
      @(posedge clk);
      quiet++;
      if (quiet > 30000) begin
        fail($sformatf("%s: completion record %0d missing: %s", label, records, traffic_state()));
        finish_run();
      end
    end
    repeat (16) @(posedge clk);
  endtask

  task automatic wait_sent(string label);
    int quiet;
    longint mark;
    mark = progress();
    quiet = 0;
    while (!sources_idle()) begin
      @(posedge clk);
      if (progress() != mark) begin
        mark = progress();
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 30000) begin
        fail($sformatf("%s: inputs not taken for %0d cycles: %s", label, quiet, traffic_state()));
        finish_run();
      end
    end
  endtask

  // Input gaps and output stalls; +gap_percent and +stall_percent override
  // the shares of a run with +stall
  int gap_percent = 25;
  int stall_percent = 30;

  function automatic void set_pressure(bit on);
    u_source_a.gap_percent = on ? gap_percent : 0;
    u_source_b.gap_percent = on ? gap_percent : 0;
    u_sink.stall_percent = on ? stall_percent : 0;
  endfunction

  // Register port, four-phase on reg_clk
  bit reg_lock = 1'b0;

  function automatic string reg_name(logic [7:0] address);
    case (address)
      REG_ID: return "ID";
      REG_LANE_ENABLE: return "LANE_ENABLE";
      REG_STATUS: return "STATUS";
      REG_QUERIES: return "QUERIES";
      REG_PAIRS: return "PAIRS";
      REG_PASSES: return "PASSES";
      REG_DROPS: return "DROPS";
      REG_RESULTS: return "RESULTS";
      REG_ERRORS: return "ERRORS";
      REG_SCRATCH: return "SCRATCH";
      REG_CLEAR: return "CLEAR";
      REG_DESC_LATENCY: return "DESC_LATENCY";
      REG_TURNAROUND: return "TURNAROUND";
      default: return "unused";
    endcase
  endfunction

  function automatic string choose(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  function automatic string access_name(bit write);
    return choose(write, "write", "read");
  endfunction

  // Requests change at the falling edge of reg_clk, clear of the engine's
  // sampling edge
  task automatic raise_request(bit write, logic [7:0] address, logic [31:0] wdata);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
  endtask

  task automatic drop_request();
    @(negedge reg_clk);
    reg_req = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int edges;
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
    raise_request(write, address, write ? wdata : $urandom());
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (!reg_ack && edges < 400);
    if (!reg_ack)
      fail($sformatf("no reg_ack for the %s of 0x%02h (%s)", access_name(write), address, reg_name(address)));
    rdata = reg_rdata;
    drop_request();
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack && edges < 400);
    if (reg_ack)
      fail($sformatf("reg_ack still high after reg_req fell (0x%02h)", address));
    reg_lock = 1'b0;
  endtask

  task automatic reg_set(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_get(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    reg_get(address, value);
    if (value !== expected)
      fail($sformatf("%s: %s (0x%02h) read %08h, expected %08h", label, reg_name(address), address, value, expected));
  endtask

  task automatic check_counters(string label);
    reg_expect(REG_QUERIES, 32'(expect_queries), label);
    reg_expect(REG_PAIRS, 32'(expect_pairs), label);
    reg_expect(REG_PASSES, 32'(expect_passes), label);
    reg_expect(REG_DROPS, 32'(expect_drops), label);
    reg_expect(REG_RESULTS, 32'(expect_results), label);
    reg_expect(REG_ERRORS, 32'(expect_errors), label);
  endtask

  // Lane status settles a few cycles after the last result, which the
  // counter reads before this call have mostly covered already
  task automatic check_status_idle(string label);
    while (cycle < u_sink.last_transfer + 32)
      @(posedge clk);
    reg_expect(REG_STATUS, {23'd0, expect_query_open, 8'd0}, label);
  endtask

  task automatic check_reset_values(string label, logic [31:0] status);
    reg_expect(REG_ID, ID_VALUE, label);
    reg_expect(REG_LANE_ENABLE, 32'h3F, label);
    reg_expect(REG_STATUS, status, label);
    reg_expect(REG_QUERIES, 0, label);
    reg_expect(REG_PAIRS, 0, label);
    reg_expect(REG_PASSES, 0, label);
    reg_expect(REG_DROPS, 0, label);
    reg_expect(REG_RESULTS, 0, label);
    reg_expect(REG_ERRORS, 0, label);
    reg_expect(REG_SCRATCH, 0, label);
    reg_expect(REG_CLEAR, 0, label);
    reg_expect(REG_DESC_LATENCY, 0, label);
    reg_expect(REG_TURNAROUND, 0, label);
  endtask

  task automatic clear_counters();
    reg_set(REG_CLEAR, 32'h1);
    zero_counters();
  endtask

  // Core reset: the sources withdraw everything and the scoreboard starts over
  task automatic core_reset_start();
    rst_n = 1'b0;
    u_source_a.flush();
    u_source_b.flush();
    u_sink.flush();
    zero_counters();
    expect_query_open = 1'b0;
  endtask

  // Both resets fall just after the start, so that the synchronizers see an
  // edge and clear at once, then a read in the first reg_clk cycle
  // Checks inside the design are held off until the reset has climbed the
  // lane columns, since a random start state is not yet a legal one.
  task automatic power_on();
    $assertoff(0, dut);
    #(0.05);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    $asserton(0, dut);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_expect(REG_ID, ID_VALUE, "first access after power-on reset");
    check_reset_values("power-on reset", STATUS_WAITING);
  endtask

  // Generated traffic of dense bitmaps, so that every result stays a bitmap
  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] pattern(int stream, int key, int beat);
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32 * w +: 32] = mix(32'(stream * 32'h01000193 + key * 32'h00010003 + beat * 8 + w + seed * 32'h9E3779B9));
    return value;
  endfunction

  function automatic void add_marker(logic [31:0] value);
    a_desc.push_back(value);
    a_first.push_back(0);
    a_length.push_back(0);
    b_desc.push_back(value);
    b_first.push_back(0);
    b_length.push_back(0);
  endfunction

  function automatic void add_container(bit stream_b, logic [31:0] value, int first, int length);
    if (stream_b) begin
      b_desc.push_back(value);
      b_first.push_back(first);
      b_length.push_back(length);
    end else begin
      a_desc.push_back(value);
      a_first.push_back(first);
      a_length.push_back(length);
    end
  endfunction

  function automatic logic [15:0] generated_key(int index);
    return 16'(index * 977 + 5);
  endfunction

  function automatic void generate_bitmap_query(logic [1:0] op, logic [7:0] tag, logic [31:0] keys_a,
                                                logic [31:0] keys_b);
    int results;
    longint total;
    results = 0;
    total = 0;
    add_marker({1'b1, 1'b0, op, 20'd0, tag});
    for (int k = 0; k < 32; k++) begin
      logic [15:0] key;
      bit in_a;
      bit in_b;
      int first_a;
      int first_b;
      int first_r;
      longint card;
      bit returned;
      key = generated_key(k);
      in_a = keys_a[k];
      in_b = keys_b[k];
      first_a = case_beats.size();
      if (in_a) begin
        for (int n = 0; n < 256; n++)
          case_beats.push_back(pattern(0, k, n));
        add_container(1'b0, {1'b0, 2'd1, 13'd0, key}, first_a, 256);
      end
      first_b = case_beats.size();
      if (in_b) begin
        for (int n = 0; n < 256; n++)
          case_beats.push_back(pattern(1, k, n));
        add_container(1'b1, {1'b0, 2'd1, 13'd0, key}, first_b, 256);
      end
      returned = (in_a && in_b) || (in_a && op != 2'd0) || (in_b && op == 2'd1);
      if (returned) begin
        first_r = case_expect.size();
        card = 0;
        for (int n = 0; n < 256; n++) begin
          logic [255:0] value;
          if (in_a && in_b)
            value = op == 2'd0 ? case_beats[first_a + n] & case_beats[first_b + n]
                  : op == 2'd1 ? case_beats[first_a + n] | case_beats[first_b + n]
                  : case_beats[first_a + n] & ~case_beats[first_b + n];
          else
            value = in_a ? case_beats[first_a + n] : case_beats[first_b + n];
          case_expect.push_back(value);
          card += $countones(value);
        end
        if (card <= 4096)
          fail("generated bitmap result is not dense enough to stay a bitmap");
        case_res.push_back({tag, 7'd0, 9'd256, 3'd0, 17'(card), 2'd0, 2'd1, key});
        res_first.push_back(first_r);
        res_length.push_back(256);
        results++;
        total += card;
      end
    end
    add_marker({1'b1, 1'b1, 2'd0, 20'd0, 8'd0});
    case_cmp.push_back({33'(total), 17'(results), 2'd0, 4'd0, tag});
  endfunction

  // Arrays of even values against arrays of odd values, so every pair is empty
  function automatic void generate_empty_query(logic [7:0] tag, int pairs);
    add_marker({1'b1, 1'b0, 2'd0, 20'd0, tag});
    for (int k = 0; k < pairs; k++) begin
      logic [255:0] even;
      logic [255:0] odd;
      for (int i = 0; i < 16; i++) begin
        even[16 * i +: 16] = 16'(64 * k + 2 * i);
        odd[16 * i +: 16] = 16'(64 * k + 2 * i + 1);
      end
      case_beats.push_back(even);
      add_container(1'b0, {1'b0, 2'd0, 13'd16, generated_key(k)}, case_beats.size() - 1, 1);
      case_beats.push_back(odd);
      add_container(1'b1, {1'b0, 2'd0, 13'd16, generated_key(k)}, case_beats.size() - 1, 1);
    end
    add_marker({1'b1, 1'b1, 2'd0, 20'd0, 8'd0});
    case_cmp.push_back({33'd0, 17'd0, 2'd0, 4'd0, tag});
  endfunction

  // Walk, count, expect and offer whatever the case lists hold
  function automatic void start_traffic();
    walk();
    count_steps(0);
    push_expected();
    push_streams();
  endfunction

  task automatic replay(string label);
    start_traffic();
    wait_idle(label);
    check_counters(label);
    check_status_idle(label);
  endtask

  // Functional cases
  task automatic test_case(string name);
    if (!load_case(name))
      return;
    set_pressure(stall);
    replay(name);
  endtask

  function automatic string type_name(logic [1:0] value);
    case (value)
      2'd0: return "array";
      2'd1: return "bitmap";
      2'd2: return "run";
      default: return "reserved";
    endcase
  endfunction

  function automatic string op_name(logic [1:0] value);
    case (value)
      2'd0: return "and";
      2'd1: return "or";
      2'd2: return "andnot";
      default: return "reserved";
    endcase
  endfunction

  // Paced traffic for the lane turnaround. Results leave in job order, so a
  // job whose result is ready while the result before it still drains waits,
  // and TURNAROUND counts that wait. Job j then measures at most the measure
  // of job j-1, plus its own drain, less the cycles between the two jobs'
  // starts, plus twice the row difference of the two lanes (at most 4). The
  // jobs are therefore spaced at least PACE_MARGIN cycles more than the next
  // job's result beats, and at most PACE_IN_FLIGHT jobs are in flight, so that
  // a lane is always free and the dispatcher takes each job at once. A job
  // that waits then measures less than the one before it, and the largest
  // TURNAROUND is that of a job that did not wait. Sources never pause inside
  // a container and the result stream never stalls.
  localparam int PACE_MARGIN = 8;
  localparam int PACE_IN_FLIGHT = 5;

  int job_step[$];
  int job_result[$];
  int job_results_through[$];
  longint job_sent[$];
  int paced_result_base;
  int paced_record_base;

  // Jobs in pairing order, each with its result, which the case lists give
  // in the same order
  function automatic void map_jobs();
    int next_result;
    next_result = 0;
    job_step.delete();
    job_result.delete();
    job_results_through.delete();
    job_sent.delete();
    for (int s = 0; s < step_kind.size(); s++) begin
      logic [15:0] key;
      if (step_kind[s] != STEP_PAIR && step_kind[s] != STEP_PASS_A && step_kind[s] != STEP_PASS_B)
        continue;
      key = step_na[s] != 0 ? a_desc[step_a[s]][15:0] : b_desc[step_b[s]][15:0];
      job_step.push_back(s);
      if (next_result < case_res.size() && case_res[next_result][15:0] == key
          && case_res[next_result][63:56] == query_tag[step_query[s]]) begin
        job_result.push_back(next_result);
        next_result++;
      end else begin
        job_result.push_back(-1);
      end
      job_results_through.push_back(next_result);
      job_sent.push_back(-1);
    end
  endfunction

  // A job is done once its own result or a later one has left the port, or
  // its query's completion record, since results and releases go in job order
  function automatic bit job_done(int j);
    int arrived;
    arrived = u_sink.container - paced_result_base;
    if (job_result[j] >= 0)
      return arrived >= job_results_through[j];
    return arrived > job_results_through[j] || u_sink.cmp_count - paced_record_base > step_query[job_step[j]];
  endfunction

  function automatic int job_beats(int s);
    int beats;
    beats = 0;
    if (step_na[s] != 0)
      beats = a_length[step_a[s]];
    if (step_nb[s] != 0 && b_length[step_b[s]] > beats)
      beats = b_length[step_b[s]];
    return beats;
  endfunction

  function automatic string job_name(int j);
    int s;
    logic [15:0] key;
    string kind;
    s = job_step[j];
    key = step_na[s] != 0 ? a_desc[step_a[s]][15:0] : b_desc[step_b[s]][15:0];
    case (step_kind[s])
      STEP_PAIR: kind = {type_name(a_desc[step_a[s]][30:29]), " ", op_name(query_op[step_query[s]]), " ",
                         type_name(b_desc[step_b[s]][30:29])};
      STEP_PASS_A: kind = {"pass A ", type_name(a_desc[step_a[s]][30:29])};
      default: kind = {"pass B ", type_name(b_desc[step_b[s]][30:29])};
    endcase
    return $sformatf("tag %02h key %0d %s", query_tag[step_query[s]], key, kind);
  endfunction

  // The cycles at the port between which a job's last result beat left its
  // lane: about its own last beat at the port, or for an empty result the
  // results on either side of it
  function automatic longint job_left_after(int j);
    int r;
    if (job_result[j] >= 0)
      return u_sink.last_beat_cycle[paced_result_base + job_result[j]] - 16;
    r = paced_result_base + job_results_through[j] - 1;
    if (r >= paced_result_base)
      return u_sink.last_beat_cycle[r];
    return job_sent[j];
  endfunction

  function automatic longint job_left_before(int j);
    int r;
    if (job_result[j] >= 0)
      return u_sink.last_beat_cycle[paced_result_base + job_result[j]] + 2;
    r = paced_result_base + job_results_through[j];
    if (r < u_sink.last_beat_cycle.size())
      return u_sink.last_beat_cycle[r];
    return cycle;
  endfunction

  // TURNAROUND polled while the traffic runs, to tell which job set each rise
  bit polling;
  longint poll_start[$];
  longint poll_end[$];
  int poll_value[$];

  task automatic poll_turnaround();
    logic [31:0] value;
    longint start;
    poll_start.delete();
    poll_end.delete();
    poll_value.delete();
    while (polling) begin
      start = cycle;
      reg_get(REG_TURNAROUND, value);
      poll_start.push_back(start);
      poll_end.push_back(cycle);
      poll_value.push_back(int'(value[15:0]));
    end
  endtask

  // The jobs that may have set a TURNAROUND first seen in poll k (k equal to
  // the number of polls for the final read)
  function automatic string setters(int k);
    longint low;
    longint high;
    string names;
    low = k > 0 ? poll_start[k - 1] : 0;
    high = k < poll_end.size() ? poll_end[k] : cycle;
    names = "";
    foreach (job_step[j])
      if (job_left_before(j) > low && job_left_after(j) < high)
        names = {names, names == "" ? "" : "; ", job_name(j)};
    if (names == "")
      names = "no job found";
    return names;
  endfunction

  // Runs the case lists paced as above from an idle engine with cleared
  // registers, checks every result and counter, and returns TURNAROUND
  task automatic paced_turnaround(string label, output int turnaround);
    logic [31:0] value;
    int last;
    set_pressure(1'b0);
    clear_counters();
    walk();
    count_steps(0);
    paced_result_base = u_sink.container;
    paced_record_base = u_sink.cmp_count;
    push_expected();
    map_jobs();
    polling = 1'b1;
    fork
      poll_turnaround();
      begin
        int j;
        int previous_beats;
        j = 0;
        previous_beats = 0;
        for (int s = 0; s < step_kind.size(); s++) begin
          if (j < job_step.size() && job_step[j] == s) begin
            int gap;
            int quiet;
            // The descriptors go at once, since a drop ahead may wait for
            // them; the beats once a lane is sure to be free and every earlier
            // beat has been taken, and after the gap
            push_step_part(s, 1'b0);
            quiet = 0;
            while (j >= PACE_IN_FLIGHT && !job_done(j - PACE_IN_FLIGHT) && quiet < 30000) begin
              @(posedge clk);
              quiet++;
            end
            if (quiet >= 30000) begin
              fail($sformatf("%s: job %0d not done: %s", label, j - PACE_IN_FLIGHT, traffic_state()));
              finish_run();
            end
            quiet = 0;
            while (!(u_source_a.beats_idle() && u_source_b.beats_idle()) && quiet < 30000) begin
              @(posedge clk);
              quiet++;
            end
            if (quiet >= 30000) begin
              fail($sformatf("%s: beats ahead of job %0d not taken: %s", label, j, traffic_state()));
              finish_run();
            end
            gap = (job_result[j] >= 0 ? res_length[job_result[j]] : 0) + PACE_MARGIN - previous_beats;
            if (j > 0 && gap > 0)
              repeat (gap) @(posedge clk);
            job_sent[j] = cycle;
            previous_beats = job_beats(s);
            push_step_part(s, 1'b1);
            j++;
          end else begin
            push_step(s);
          end
        end
        wait_idle(label);
        polling = 1'b0;
      end
    join
    check_counters(label);
    check_status_idle(label);
    reg_get(REG_TURNAROUND, value);
    turnaround = int'(value[15:0]);
    if (turnaround == 0 || value[31:16] != '0)
      fail($sformatf("%s: TURNAROUND read %08h after traffic", label, value));

    // Each rise of TURNAROUND and the job that made it
    last = 0;
    foreach (poll_value[k])
      if (poll_value[k] > last) begin
        $display("%s: TURNAROUND rose to %0d by cycle %0d, set by %s", label, poll_value[k], poll_end[k], setters(k));
        last = poll_value[k];
      end
    if (turnaround > last)
      $display("%s: TURNAROUND rose to %0d at the end, set by %s", label, turnaround, setters(poll_value.size()));
    $display("%s: %0d jobs, largest TURNAROUND %0d", label, job_step.size(), turnaround);
  endtask

  // Full pairs of the given cases, each reporting its largest turnaround, and
  // the largest of all under the common name
  int paced_worst = 0;

  task automatic turnaround_case(string name);
    int turnaround;
    if (!load_case(name))
      return;
    paced_turnaround(name, turnaround);
    $display("FIGURE %s_turnaround_cycles %0d", name, turnaround);
    if (turnaround > paced_worst)
      paced_worst = turnaround;
  endtask


  bit job_finished;
  logic [5:0] job_busy;

  // Descriptor acceptance at the pins, for the latency part
  longint desc_cycle_a = -1;
  longint desc_cycle_b = -1;
  longint accepted_a[$];
  always @(posedge clk) begin
    if (opa_desc_valid && opa_desc_ready) begin
      desc_cycle_a = cycle;
      accepted_a.push_back(cycle);
    end
    if (opb_desc_valid && opb_desc_ready)
      desc_cycle_b = cycle;
  end

  // Cycles from a job's later descriptor to its last result beat that
  // DESC_LATENCY, TURNAROUND and the row's descent leave, as the first
  // single job of the latency part shows them
  longint port_offset = 0;
  bit port_offset_seen = 1'b0;

  // Descriptor latency: the first query of the lanes case goes one job at a
  // time on an idle engine, and jobs take lanes 0 to 5 in turn from reset
  task automatic latency_part();
    int lanes_seen;
    int first_burst;
    int lane;
    int next_result;
    int jobs;
    int worst;
    int lane_worst[6];
    logic [31:0] value;
    logic [31:0] turnaround;
    longint accepted;
    longint offset;

    if (!load_case("lanes"))
      return;
    walk();
    push_expected();
    first_burst = 0;
    while (first_burst < step_kind.size() && step_query[first_burst] <= 0)
      first_burst++;

    lane = 5;
    lanes_seen = 0;
    next_result = 0;
    jobs = 0;
    worst = 0;
    foreach (lane_worst[i])
      lane_worst[i] = -1;
    port_offset_seen = 1'b0;
    for (int s = 0; s < first_burst; s++) begin
      bit with_result;
      logic [15:0] key;
      if (step_kind[s] != STEP_PAIR && step_kind[s] != STEP_PASS_A && step_kind[s] != STEP_PASS_B) begin
        push_step(s);
        wait_sent("latency part");
        continue;
      end
      clear_counters();
      desc_cycle_a = -1;
      desc_cycle_b = -1;
      push_step(s);
      wait_sent("latency part");
      with_result = 1'b0;

      // Wait for the job's own result, or long enough for an empty one, and
      // meanwhile poll STATUS for the lane that took it
      key = step_na[s] != 0 ? a_desc[step_a[s]][15:0] : b_desc[step_b[s]][15:0];
      lane = (lane + 1) % 6;
      job_finished = 1'b0;
      job_busy = 6'd0;
      fork
        begin
          if (next_result < case_res.size() && case_res[next_result][15:0] == key
              && case_res[next_result][63:56] == query_tag[step_query[s]]) begin
            int quiet;
            quiet = 0;
            while (u_sink.container <= next_result && quiet < 30000) begin
              @(posedge clk);
              quiet++;
            end
            if (u_sink.container <= next_result) begin
              fail($sformatf("latency part: result %0d did not arrive: %s", next_result, traffic_state()));
              finish_run();
            end
            next_result++;
            with_result = 1'b1;
          end else begin
            repeat (1500) @(posedge clk);
          end
          job_finished = 1'b1;
        end
        while (!job_finished) begin
          reg_get(REG_STATUS, value);
          job_busy |= value[5:0];
        end
      join
      if ((job_busy & ~(6'd1 << lane)) != 6'd0)
        fail($sformatf("latency part: job %0d made lanes %06b busy, expected lane %0d", jobs + 1, job_busy, lane));
      if (job_busy != 6'd0)
        lanes_seen++;
      repeat (16) @(posedge clk);

      reg_get(REG_DESC_LATENCY, value);
      reg_get(REG_TURNAROUND, turnaround);

      // The two registers and the time that the pins see between the later
      // descriptor and the last result beat must add up to one constant for
      // every lane, less the row's own descent of the return chain
      if (with_result) begin
        accepted = desc_cycle_a > desc_cycle_b ? desc_cycle_a : desc_cycle_b;
        offset = u_sink.last_beat_cycle[next_result - 1] - accepted - longint'(value[7:0])
                 - longint'(turnaround[15:0]) - longint'(lane % 3);
        if (!port_offset_seen) begin
          port_offset = offset;
          port_offset_seen = 1'b1;
        end else if (offset != port_offset) begin
          fail($sformatf("latency part: job %0d on lane %0d: DESC_LATENCY %0d and TURNAROUND %0d leave %0d cycles to the result port, %0d for the first job",
                         jobs + 1, lane, value[7:0], turnaround[15:0], offset, port_offset));
        end
      end
      jobs++;
      if (value[7:0] == 8'd0 || value[31:8] != '0)
        fail($sformatf("latency part: DESC_LATENCY read %08h after job %0d", value, jobs));
      if (int'(value[7:0]) > lane_worst[lane])
        lane_worst[lane] = int'(value[7:0]);
      if (int'(value[7:0]) > worst)
        worst = int'(value[7:0]);
    end
    foreach (lane_worst[i]) begin
      if (lane_worst[i] < 0)
        fail($sformatf("latency part: no single job reached lane %0d", i));
      else
        $display("FIGURE descriptor_latency_lane%0d_cycles %0d", i, lane_worst[i]);
    end
    $display("FIGURE descriptor_latency_cycles %0d", worst);
    $display("lane of %0d of %0d single jobs seen busy in STATUS", lanes_seen, jobs);

    // The rest of the case in one burst, where later lanes finish first
    wait_records(1, "latency part");
    clear_counters();
    count_steps(first_burst);
    for (int s = first_burst; s < step_kind.size(); s++)
      push_step(s);
    wait_idle("lanes case");
    check_counters("lanes case");
    check_status_idle("lanes case");
  endtask

  // Three passes sent back to back to lane 5 alone, which leaves the lane
  // choice where the lanes case left it for the stretches. The third
  // descriptor waits in the descriptor FIFO's storage while the first two
  // jobs run, and its latency, the largest, must leave the same offset to the
  // result port as a single job. The two rounds start 16 cycles apart, so
  // that the time stamp of that descriptor differs in bit 4 between them.
  localparam int QUEUED_LANE = 5;

  task automatic queued_part();
    logic [31:0] latency;
    logic [31:0] turnaround;
    longint offset;
    int base;

    if (!load_case("queued"))
      return;
    if (!port_offset_seen) begin
      fail("queued jobs: no offset from a single job to compare with");
      return;
    end
    walk();
    reg_set(REG_LANE_ENABLE, 32'(1) << QUEUED_LANE);
    for (int round = 0; round < 2; round++) begin
      clear_counters();
      push_expected();
      base = u_sink.last_beat_cycle.size();
      while (cycle % 32 != 16 * round)
        @(posedge clk);
      accepted_a.delete();
      push_streams();
      wait_idle("queued jobs");
      reg_get(REG_DESC_LATENCY, latency);
      reg_get(REG_TURNAROUND, turnaround);
      if (accepted_a.size() != a_desc.size() || u_sink.last_beat_cycle.size() != base + case_res.size()) begin
        fail($sformatf("queued jobs: %0d descriptors taken and %0d results, expected %0d and %0d", accepted_a.size(),
                       u_sink.last_beat_cycle.size() - base, a_desc.size(), case_res.size()));
        continue;
      end

      // The last job's descriptor is the one before the close marker
      offset = u_sink.last_beat_cycle[base + case_res.size() - 1] - accepted_a[a_desc.size() - 2]
               - longint'(latency[7:0]) - longint'(turnaround[15:0]) - longint'(QUEUED_LANE % 3);
      $display("queued jobs, round %0d: DESC_LATENCY %0d, TURNAROUND %0d", round, latency[7:0], turnaround[15:0]);
      if (offset != port_offset)
        fail($sformatf("queued jobs, round %0d: DESC_LATENCY %0d and TURNAROUND %0d leave %0d cycles to the result port, %0d for a single job",
                       round, latency[7:0], turnaround[15:0], offset, port_offset));
    end
    reg_set(REG_LANE_ENABLE, 32'h3F);
  endtask

  // Type-pair stretches back to back, sources never idle and no stall
  task automatic stretch_part();
    real worst;
    string names[$];
    logic [31:0] value;
    int base;

    if (!load_case("workload"))
      return;
    clear_counters();
    base = u_sink.last_beat_cycle.size();
    start_traffic();
    wait_idle("workload stretches");

    worst = 0.0;
    foreach (query_jobs[q]) begin
      int first_result;
      int results;
      int pair_step;
      int repeats;
      string name;
      real interval;
      if (q >= case_cmp.size()) begin
        fail($sformatf("workload: query %0d has no completion record in cmp.txt", q));
        continue;
      end
      first_result = base;
      for (int j = 0; j < q; j++)
        first_result += int'(case_cmp[j][30:14]);
      results = int'(case_cmp[q][30:14]);
      pair_step = query_open_step[q];
      while (pair_step < step_kind.size() && step_kind[pair_step] != STEP_PAIR)
        pair_step++;
      if (pair_step < step_kind.size())
        name = {type_name(a_desc[step_a[pair_step]][30:29]), "_", op_name(query_op[q]), "_",
                type_name(b_desc[step_b[pair_step]][30:29])};
      else
        name = $sformatf("query%0d", q);
      repeats = 0;
      foreach (names[n])
        if (names[n] == name)
          repeats++;
      names.push_back(name);
      if (repeats != 0)
        name = $sformatf("%s_%0d", name, repeats + 1);

      // Last beats of pair 12 and pair N, N at least 60
      if (results < 60) begin
        fail($sformatf("workload: stretch %s returns %0d results, fewer than 60", name, results));
        continue;
      end
      interval = real'(u_sink.last_beat_cycle[first_result + results - 1] - u_sink.last_beat_cycle[first_result + 11])
                 / real'(results - 12);
      $display("FIGURE pair_interval_cycles_%s %0.2f", name, interval);
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE pair_interval_cycles %0.2f", worst);

    reg_get(REG_TURNAROUND, value);
    if (value[15:0] == 16'd0 || value[31:16] != '0)
      fail($sformatf("workload: TURNAROUND read %08h after the stretches", value));
    $display("FIGURE lane_turnaround_cycles %0d", value[15:0]);
    check_counters("workload stretches");
    check_status_idle("workload stretches");
  endtask

  task automatic test_workload();
    cycle_limit = 3000000;
    latency_part();
    queued_part();
    stretch_part();
  endtask

  // Polls STATUS while traffic runs, and busy lanes must stay inside the
  // enabled set
  logic [5:0] busy_seen;
  bit open_seen;

  task automatic watch_status(logic [5:0] enabled, string label);
    logic [31:0] value;
    busy_seen = 6'd0;
    open_seen = 1'b0;
    while (!(sources_idle() && u_sink.done())) begin
      reg_get(REG_STATUS, value);
      busy_seen |= value[5:0];
      open_seen |= value[8];
      if ((value[5:0] & ~enabled) != 6'd0)
        fail($sformatf("%s: STATUS %08h shows a busy lane outside LANE_ENABLE %02h", label, value, enabled));
      if (value[10:9] != 2'b00 || value[31:11] != '0 || value[7:6] != 2'b00)
        fail($sformatf("%s: STATUS %08h has unexpected bits set", label, value));
    end
  endtask

  task automatic enabled_traffic(logic [5:0] enabled, string label);
    reg_set(REG_LANE_ENABLE, {26'd0, enabled});
    start_traffic();
    fork
      wait_idle(label);
      watch_status(enabled, label);
    join
    if ((busy_seen & enabled) == 6'd0)
      fail($sformatf("%s: no enabled lane was ever seen busy", label));
    if (!open_seen)
      fail($sformatf("%s: STATUS never showed the query open", label));
    check_counters(label);
    check_status_idle(label);
  endtask

  // Register map, counters against traffic, CLEAR and lane enable
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [7:0] read_only[10] = '{REG_ID, REG_STATUS, REG_QUERIES, REG_PAIRS, REG_PASSES, REG_DROPS,
                                  REG_RESULTS, REG_ERRORS, REG_DESC_LATENCY, REG_TURNAROUND};
    logic [7:0] unused[15] = '{8'h34, 8'h38, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05,
                               8'h26, 8'h2B, 8'h31, 8'hFF};

    // Unused addresses, aligned or not, read 0
    foreach (unused[i])
      reg_expect(unused[i], 0, "unused address");

    // Read-write registers
    foreach (patterns[i]) begin
      reg_set(REG_SCRATCH, patterns[i]);
      reg_expect(REG_SCRATCH, patterns[i], "SCRATCH pattern");
    end
    reg_set(REG_LANE_ENABLE, 32'hFFFF_FFD5);
    reg_expect(REG_LANE_ENABLE, 32'h15, "LANE_ENABLE keeps bits 5:0 only");
    reg_set(REG_LANE_ENABLE, 32'h2A);
    reg_expect(REG_LANE_ENABLE, 32'h2A, "LANE_ENABLE pattern");
    reg_set(REG_LANE_ENABLE, 32'h3F);
    reg_set(REG_SCRATCH, 32'h1357_9BDF);

    // Writes to read-only and unused addresses change nothing
    foreach (read_only[i])
      reg_set(read_only[i], 32'hFFFF_FFFF);
    reg_set(REG_CLEAR, 32'hFFFF_FFFE);
    foreach (unused[i])
      reg_set(unused[i], 32'hFFFF_FFFF);
    check_reset_values_except_scratch("after writes to read-only and unused addresses");
    reg_expect(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after writes elsewhere");

    // Lane enable: one lane, then two apart, then all, with every result and
    // counter checked; then a query whose results are all empty
    set_pressure(stall);
    clear_case();
    generate_bitmap_query(2'd1, 8'h31, 32'b0111_1011, 32'b1101_0110);
    enabled_traffic(6'b010000, "LANE_ENABLE 10");
    clear_case();
    generate_bitmap_query(2'd2, 8'h32, 32'b1011_1101, 32'b0110_1010);
    enabled_traffic(6'b100001, "LANE_ENABLE 21");
    clear_case();
    generate_bitmap_query(2'd0, 8'h33, 32'b0111_0110, 32'b1110_1011);
    enabled_traffic(6'b111111, "LANE_ENABLE 3F");
    clear_case();
    generate_empty_query(8'h34, 7);
    replay("query of empty results");

    reg_get(REG_DESC_LATENCY, value);
    if (value[7:0] == 8'd0 || value[31:8] != '0)
      fail($sformatf("DESC_LATENCY read %08h after traffic", value));
    reg_get(REG_TURNAROUND, value);
    if (value[15:0] == 16'd0 || value[31:16] != '0)
      fail($sformatf("TURNAROUND read %08h after traffic", value));

    // CLEAR: only bit 0 as 1 clears, and never SCRATCH or LANE_ENABLE
    reg_set(REG_CLEAR, 32'h0);
    reg_set(REG_CLEAR, 32'hFFFF_FFFE);
    check_counters("counters after CLEAR writes without bit 0");
    reg_expect(REG_CLEAR, 0, "CLEAR reads 0");
    clear_counters();
    check_counters("counters after CLEAR");
    reg_expect(REG_DESC_LATENCY, 0, "DESC_LATENCY after CLEAR");
    reg_expect(REG_TURNAROUND, 0, "TURNAROUND after CLEAR");
    reg_expect(REG_SCRATCH, 32'h1357_9BDF, "SCRATCH after CLEAR");
    reg_expect(REG_LANE_ENABLE, 32'h3F, "LANE_ENABLE after CLEAR");
  endtask

  task automatic check_reset_values_except_scratch(string label);
    reg_expect(REG_ID, ID_VALUE, label);
    reg_expect(REG_LANE_ENABLE, 32'h3F, label);
    reg_expect(REG_STATUS, STATUS_WAITING, label);
    check_counters(label);
    reg_expect(REG_CLEAR, 0, label);
    reg_expect(REG_DESC_LATENCY, 0, label);
    reg_expect(REG_TURNAROUND, 0, label);
  endtask

  // A transfer on SCRATCH that a reset cuts after a number of reg_clk edges.
  // Kind 0 is rst_n alone, 1 reg_rst_n alone and 2 both. A slow initiator holds
  // reg_req until the engine has answered after the reset.
  bit reset_over;
  bit ack_after_reset;
  bit ack_before_reset;

  task automatic pulse_reset(int kind, int edges);
    repeat (edges) @(posedge reg_clk);
    #(1.7);
    if (kind != 1)
      core_reset_start();
    if (kind != 0)
      reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reset_over = 1'b1;
  endtask

  task automatic cut_initiator(int kind, bit write, logic [31:0] wdata, logic [31:0] old_value, bit slow);
    int edges;
    bit ack_prev;
    int phase;
    edges = 0;
    ack_prev = 1'b0;
    phase = 0;
    while (phase != 3 || !reset_over) begin
      @(posedge reg_clk);
      edges++;
      if (edges > 400) begin
        fail($sformatf("cut transfer (reset kind %0d, %s, %s) stuck in phase %0d", kind, access_name(write),
                       choose(slow, "slow", "fast"), phase));
        drop_request();
        return;
      end

      // The initiator shares the register reset and gives up its request
      if (!reg_rst_n && phase < 2) begin
        drop_request();
        phase = 2;
      end

      if (reg_ack && !ack_prev && reg_req) begin
        logic [31:0] expected;
        if (reset_over)
          ack_after_reset = 1'b1;
        else
          ack_before_reset = 1'b1;
        expected = (reset_over && kind != 1) ? 32'h0 : old_value;
        if (!write && reg_rdata !== expected)
          fail($sformatf("cut read (reset kind %0d) returned %08h, expected %08h (%s the reset)", kind, reg_rdata,
                         expected, choose(reset_over, "after", "before")));
      end
      ack_prev = reg_ack;

      case (phase)
        0: if (reg_ack && (!slow || reset_over)) begin
          drop_request();
          phase = 2;
        end
        2: if (!reg_ack)
          phase = 3;
        default: ;
      endcase
    end
  endtask

  task automatic cut_transfer(int kind, int edges, bit write, bit slow);
    logic [31:0] old_value;
    logic [31:0] wdata;
    logic [31:0] value;
    string label;
    old_value = 32'h5A00_0000 | 32'(edges);
    wdata = 32'hC300_0000 | 32'(edges << 8) | 32'(kind << 4) | 32'(slow);
    label = $sformatf("reset kind %0d at edge %0d of a %s %s transfer", kind, edges, choose(slow, "slow", "fast"),
                      access_name(write));
    reg_set(REG_SCRATCH, old_value);
    reset_over = 1'b0;
    ack_after_reset = 1'b0;
    ack_before_reset = 1'b0;
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
    raise_request(write, REG_SCRATCH, wdata);
    fork
      pulse_reset(kind, edges);
      cut_initiator(kind, write, wdata, old_value, slow);
    join
    reg_lock = 1'b0;

    // The register side holds this request until it sees the core out of
    // reset
    reg_get(REG_SCRATCH, value);
    if (kind == 1) begin
      if (write && ack_before_reset && value !== wdata)
        fail($sformatf("%s: acknowledged write lost, SCRATCH %08h", label, value));
      else if (value !== old_value && value !== (write ? wdata : old_value))
        fail($sformatf("%s: SCRATCH %08h, expected %08h or %08h", label, value, old_value, wdata));
    end else begin
      logic [31:0] expected;
      expected = (write && ack_after_reset) ? wdata : 32'h0;
      if (value !== expected)
        fail($sformatf("%s: SCRATCH %08h, expected %08h (%s after the reset)", label, value, expected,
                       choose(ack_after_reset, "served again", "not served")));
      if (slow && !ack_after_reset)
        fail($sformatf("%s: request held through the reset was not served again", label));
    end
    if (kind == 2)
      reg_expect(REG_LANE_ENABLE, 32'h3F, label);
    else if (kind == 1)
      reg_expect(REG_LANE_ENABLE, 32'h2D, label);
    if (kind != 0)
      reg_set(REG_LANE_ENABLE, 32'h2D);
  endtask

  // Wait until stream A is inside a container, past its first beat
  task automatic wait_mid_container(longint beats);
    int quiet;
    longint mark;
    quiet = 0;
    mark = progress();
    while (!(u_source_a.beats_sent >= beats && opa_valid && !opa_last)) begin
      @(posedge clk);
      if (progress() != mark) begin
        mark = progress();
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet > 30000) begin
        fail($sformatf("stream A did not reach beat %0d: %s", beats, traffic_state()));
        finish_run();
      end
    end
    #(0.31);
  endtask

  // A register access that a reset may cut, for the traffic cases
  task automatic tolerant_read(logic [7:0] address, logic [31:0] expected);
    int edges;
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
    raise_request(1'b0, address, 32'h0);
    edges = 0;
    while (!reg_ack && edges < 400) begin
      @(posedge reg_clk);
      edges++;
      if (!reg_rst_n)
        break;
    end
    if (reg_ack && reg_rdata !== expected)
      fail($sformatf("read of %s cut by a reset returned %08h", reg_name(address), reg_rdata));
    if (!reg_ack && reg_rst_n)
      fail($sformatf("read of %s cut by a reset was never answered", reg_name(address)));
    drop_request();
    edges = 0;
    while (edges < 400 && (reg_ack || !rst_n || !reg_rst_n)) begin
      @(posedge reg_clk);
      edges++;
    end
    reg_lock = 1'b0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    set_pressure(stall);

    // Core reset alone in mid-container, with a read in flight
    clear_case();
    generate_bitmap_query(2'd1, 8'h51, 32'b0110_1101, 32'b1011_0110);
    start_traffic();
    wait_mid_container(300);
    fork
      tolerant_read(REG_ID, ID_VALUE);
      begin
        repeat (2) @(posedge reg_clk);
        #(0.9);
        core_reset_start();
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    reg_expect(REG_SCRATCH, 0, "first access after a core reset");
    reg_expect(REG_STATUS, STATUS_WAITING, "STATUS after a core reset");

    // A stale descriptor ahead of the open marker is discarded by ingress
    if (load_case("lanes")) begin
      u_source_b.push_desc({1'b0, 2'd1, 13'd0, 16'h0007});
      replay("restart after a core reset");
    end

    // Register reset alone, while the streams go on and the bank keeps its contents
    reg_set(REG_LANE_ENABLE, 32'h3B);
    reg_set(REG_SCRATCH, 32'h600D_F00D);
    clear_case();
    generate_bitmap_query(2'd0, 8'h52, 32'b1111_0110, 32'b0111_1011);
    start_traffic();
    wait_mid_container(400);
    fork
      begin
        while (reg_lock)
          @(posedge reg_clk);
        reg_lock = 1'b1;
        raise_request(1'b1, REG_SCRATCH, 32'h0BAD_CAFE);
        repeat (3) @(posedge reg_clk);
        #(0.6);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #(RESET_NS);
        reg_rst_n = 1'b1;
        reg_lock = 1'b0;
      end
    join
    reg_get(REG_SCRATCH, value);
    if (value !== 32'h600D_F00D && value !== 32'h0BAD_CAFE)
      fail($sformatf("SCRATCH %08h after a register reset cut its write", value));
    reg_expect(REG_LANE_ENABLE, 32'h3B, "LANE_ENABLE kept through a register reset");
    wait_idle("traffic through a register reset");
    check_counters("counters kept through a register reset");
    check_status_idle("traffic through a register reset");

    // Both resets together in mid-container, then a clean restart whose open
    // marker and first beat are offered in the same cycle
    clear_case();
    generate_bitmap_query(2'd2, 8'h53, 32'b1011_0111, 32'b0111_1100);
    start_traffic();
    wait_mid_container(200);
    core_reset_start();
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    check_reset_values("after both resets together", STATUS_WAITING);
    if (load_case("lanes")) begin
      set_pressure(1'b0);
      replay("restart with marker and beat together");
    end
  endtask

  // rst_n in each cycle of a register transfer, alone and with reg_rst_n. A
  // slow initiator only differs once reg_ack is up, from about edge 4.
  task automatic test_reset_phases();
    int turnaround;
    for (int write = 0; write < 2; write++)
      for (int edges = 0; edges < 12; edges++)
        cut_transfer(0, edges, write[0], 1'b0);
    for (int write = 0; write < 2; write++)
      for (int edges = 3; edges < 10; edges++)
        cut_transfer(0, edges, write[0], 1'b1);
    reg_set(REG_LANE_ENABLE, 32'h2D);
    for (int edges = 0; edges < 10; edges++)
      cut_transfer(1, edges, 1'b1, 1'b0);
    for (int edges = 0; edges < 10; edges++)
      cut_transfer(2, edges, 1'b1, 1'b0);

    // The streams still work after all that, and the full bitmap jobs, with
    // no result stall, report their largest turnaround
    clear_case();
    generate_bitmap_query(2'd1, 8'h54, 32'b0101, 32'b0110);
    paced_turnaround("traffic after the reset phases", turnaround);
    $display("FIGURE lane_turnaround_cycles %0d", turnaround);
  endtask

  // Directed single jobs, each in a lane of its own choosing
  typedef bit [65535:0] value_set_t;

  // Array beats of a set onto the operand or the expected beats, with at
  // least one beat; returns the count
  function automatic int push_array(bit expected, value_set_t values);
    logic [255:0] beat;
    int slot;
    int count;
    int total;
    beat = '0;
    slot = 0;
    count = 0;
    total = $countones(values);
    for (int value = 0; value < 65536; value++) begin
      if (values[value]) begin
        beat[16 * slot +: 16] = 16'(value);
        slot++;
        count++;
        if (slot == 16 || count == total) begin
          if (expected)
            case_expect.push_back(beat);
          else
            case_beats.push_back(beat);
          beat = '0;
          slot = 0;
        end
      end
    end
    if (count == 0) begin
      if (expected)
        case_expect.push_back(beat);
      else
        case_beats.push_back(beat);
    end
    return count;
  endfunction

  function automatic void add_array(bit stream_b, logic [15:0] key, value_set_t values);
    int first;
    int count;
    first = case_beats.size();
    count = push_array(1'b0, values);
    add_container(stream_b, {1'b0, 2'd0, 13'(count), key}, first, case_beats.size() - first);
  endfunction

  function automatic void add_runs(bit stream_b, logic [15:0] key, value_set_t values);
    logic [255:0] beat;
    int first;
    int slot;
    int count;
    int value;
    first = case_beats.size();
    beat = '0;
    slot = 0;
    count = 0;
    value = 0;
    while (value < 65536) begin
      if (values[value]) begin
        int start;
        start = value;
        while (value < 65536 && values[value])
          value++;
        beat[32 * slot +: 32] = {16'(value - start - 1), 16'(start)};
        slot++;
        count++;
        if (slot == 8) begin
          case_beats.push_back(beat);
          beat = '0;
          slot = 0;
        end
      end else begin
        value++;
      end
    end
    if (slot != 0 || count == 0)
      case_beats.push_back(beat);
    add_container(stream_b, {1'b0, 2'd2, 13'(count), key}, first, case_beats.size() - first);
  endfunction

  function automatic void add_bitmap(bit stream_b, logic [15:0] key, value_set_t values);
    int first;
    first = case_beats.size();
    for (int word = 0; word < 256; word++)
      case_beats.push_back(values[256 * word +: 256]);
    add_container(stream_b, {1'b0, 2'd1, 13'd0, key}, first, 256);
  endfunction

  // Expected result of a pair whose operands are not both runs: nothing when
  // empty, an array up to 4,096 values, else a bitmap
  function automatic int add_expected(logic [15:0] key, logic [7:0] tag, value_set_t values);
    int first;
    int card;
    int beats;
    card = $countones(values);
    if (card == 0)
      return 0;
    first = case_expect.size();
    if (card <= 4096) begin
      void'(push_array(1'b1, values));
    end else begin
      for (int word = 0; word < 256; word++)
        case_expect.push_back(values[256 * word +: 256]);
    end
    beats = case_expect.size() - first;
    case_res.push_back({tag, 7'd0, 9'(beats), 3'd0, 17'(card), 2'd0, card <= 4096 ? 2'd0 : 2'd1, key});
    res_first.push_back(first);
    res_length.push_back(beats);
    return card;
  endfunction

  // One query of one pair, operand types 0 array, 1 bitmap and 2 runs
  function automatic void single_pair_query(logic [1:0] op, logic [7:0] tag, logic [15:0] key, int a_type,
                                            value_set_t a_values, int b_type, value_set_t b_values);
    value_set_t result;
    int card;
    clear_case();
    add_marker({1'b1, 1'b0, op, 20'd0, tag});
    case (a_type)
      0: add_array(1'b0, key, a_values);
      1: add_bitmap(1'b0, key, a_values);
      default: add_runs(1'b0, key, a_values);
    endcase
    case (b_type)
      0: add_array(1'b1, key, b_values);
      1: add_bitmap(1'b1, key, b_values);
      default: add_runs(1'b1, key, b_values);
    endcase
    add_marker({1'b1, 1'b1, 2'd0, 20'd0, 8'd0});
    result = op == 2'd0 ? a_values & b_values : op == 2'd1 ? a_values | b_values : a_values & ~b_values;
    card = add_expected(key, tag, result);
    case_cmp.push_back({33'(card), 17'(card != 0), 2'd0, 4'd0, tag});
  endfunction

  // Runs the case lists as one job in the given lane, with sources never idle
  // and no output stall, and returns its TURNAROUND. STATUS is polled
  // meanwhile to see that the lane took the job.
  int single_job_worst = 0;

  task automatic single_job(int lane, string label, output int turnaround);
    logic [31:0] value;
    logic [5:0] enabled;
    enabled = 6'd1 << lane;
    set_pressure(1'b0);
    reg_set(REG_LANE_ENABLE, {26'd0, enabled});
    clear_counters();
    start_traffic();
    fork
      wait_idle(label);
      watch_status(enabled, label);
    join
    if ((busy_seen & enabled) == 6'd0)
      fail($sformatf("%s: lane %0d was never seen busy", label, lane));
    reg_get(REG_TURNAROUND, value);
    turnaround = int'(value[15:0]);
    $display("%s: lane %0d, TURNAROUND %0d", label, lane, turnaround);
    if (turnaround > single_job_worst)
      single_job_worst = turnaround;
  endtask

  // Word stream rate. Each job ORs A with a dense bitmap and returns a
  // bitmap, so that load, word stream and drain take 256 cycles each, and
  // the word stream takes one cycle a word while A meets at most 16 values or
  // 8 runs in every word. The jobs differ only in how A's values lie in its
  // beats, so their turnarounds must agree.
  localparam int RATE_LANE = 4;
  localparam int RATE_SPREAD = 2;

  task automatic word_rate_part();
    value_set_t dense;
    value_set_t sparse;
    value_set_t values;
    value_set_t runs;
    string names[3] = '{"one value a word", "16 values a word across two beats", "8 runs a word across two beats"};
    int turnaround[3];
    int fastest;

    dense = '0;
    sparse = '0;
    values = '0;
    runs = '0;
    for (int word = 0; word < 256; word++) begin
      dense[256 * word +: 256] = pattern(2, 0, word);
      sparse[256 * word + 37 + word % 64] = 1'b1;

      // The first and last words are cut to half, so that every word starts
      // halfway through a beat
      for (int i = 0; i < 16; i++)
        if ((word != 0 || i < 8) && (word != 255 || i >= 8))
          values[256 * word + 16 * i + word % 16] = 1'b1;
      for (int run = 0; run < 8; run++)
        if ((word != 0 || run < 4) && (word != 255 || run >= 4))
          for (int value = 0; value <= (word + run) % 5; value++)
            runs[256 * word + 32 * run + 2 + value] = 1'b1;
    end

    single_pair_query(2'd1, 8'h61, 16'h0100, 0, sparse, 1, dense);
    single_job(RATE_LANE, $sformatf("word rate, A %s", names[0]), turnaround[0]);
    single_pair_query(2'd1, 8'h62, 16'h0101, 0, values, 1, dense);
    single_job(RATE_LANE, $sformatf("word rate, A %s", names[1]), turnaround[1]);
    single_pair_query(2'd1, 8'h63, 16'h0102, 2, runs, 1, dense);
    single_job(RATE_LANE, $sformatf("word rate, A %s", names[2]), turnaround[2]);

    fastest = turnaround[0];
    foreach (turnaround[i])
      if (turnaround[i] < fastest)
        fastest = turnaround[i];
    foreach (turnaround[i])
      if (turnaround[i] > fastest + RATE_SPREAD)
        fail($sformatf("word rate: A with %s took TURNAROUND %0d, %0d more than the fastest of the set",
                       names[i], turnaround[i], turnaround[i] - fastest));
  endtask

  // Galloping. One side's windows nearly all lie below the other side's 16
  // values, so the merge gallops over them. Each job runs in two lanes, and
  // as every lane is the same partition, the two turnarounds must be equal.
  // Both results hold values, because the release of an empty result does
  // depend on the row.
  localparam int GALLOP_LANE = 2;
  localparam int GALLOP_OTHER_LANE = 3;

  task automatic gallop_part();
    value_set_t many;
    value_set_t few;
    logic [1:0] ops[2] = '{2'd0, 2'd2};
    string names[2] = '{"gallop over A, AND", "gallop over B, ANDNOT"};
    int turnaround[2];
    many = '0;
    few = '0;
    for (int value = 0; value < 4096; value++)
      many[value * 3] = 1'b1;
    for (int i = 0; i < 16; i++)
      few[12000 + 2 * i] = 1'b1;
    foreach (ops[j]) begin
      foreach (turnaround[k]) begin
        if (j == 0)
          single_pair_query(ops[j], 8'h64 + 8'(k), 16'h0200, 0, many, 0, few);
        else
          single_pair_query(ops[j], 8'h66 + 8'(k), 16'h0201, 0, few, 0, many);
        single_job(k == 0 ? GALLOP_LANE : GALLOP_OTHER_LANE, names[j], turnaround[k]);
      end
      if (turnaround[0] != turnaround[1])
        fail($sformatf("%s: TURNAROUND %0d in lane %0d and %0d in lane %0d", names[j], turnaround[0], GALLOP_LANE,
                       turnaround[1], GALLOP_OTHER_LANE));
    end
  endtask

  task automatic test_lane_jobs();
    word_rate_part();
    gallop_part();
    reg_set(REG_LANE_ENABLE, 32'h3F);
    if (single_job_worst == 0)
      fail("lane jobs: TURNAROUND read 0 after every job");
    $display("FIGURE lane_turnaround_cycles %0d", single_job_worst);
  endtask

  // Lane survivors
  // Directed single jobs in lane 0, checked on their results
  localparam int SURVIVOR_LANE = 0;

  function automatic void add_run(ref value_set_t values, input int start, input int length);
    for (int value = start; value < start + length; value++)
      values[value] = 1'b1;
  endfunction

  task automatic lane_survivor_jobs();
    value_set_t full;
    value_set_t joined;
    int turnaround;

    full = '1;

    // B puts 8 runs in each word from word 1 on, the previous beat's last
    // and the next beat's first 7. Every step then ends B's head and joins
    // the next beat, which at one beat a step is taken straight from the
    // arrival register, where the run ends have an adder of their own.
    joined = '0;
    for (int word = 0; word < 64; word++)
      for (int run = 0; run < 8; run++)
        if (word != 0 || run < 7)
          add_run(joined, 256 * word + 32 * run + 2, 2);
    single_pair_query(2'd0, 8'h72, 16'h0301, 1, full, 2, joined);
    single_job(SURVIVOR_LANE, "B with 8 runs a word across beats", turnaround);

    reg_set(REG_LANE_ENABLE, 32'h3F);
  endtask

  // The turnaround run: paced full pairs of the clustered, dropped_first and
  // worst cases, then the single jobs of the lane_jobs part
  task automatic test_turnaround(string name);
    if (name == "turnaround") begin
      turnaround_case("clustered");
      turnaround_case("dropped_first");
      turnaround_case("worst");
      word_rate_part();
      gallop_part();
      reg_set(REG_LANE_ENABLE, 32'h3F);
      $display("FIGURE lane_jobs_turnaround_cycles %0d", single_job_worst);
      if (single_job_worst > paced_worst)
        paced_worst = single_job_worst;
    end else begin
      turnaround_case(name);
    end
    $display("FIGURE lane_turnaround_cycles %0d", paced_worst);
  endtask

  // Lane copies
  // Every lane is the same partition, so the lane copies case must give the
  // same results in each. It runs once in each lane alone, chosen through
  // LANE_ENABLE, so that a fault in one lane's copy of a unit shows even when
  // the round-robin choice would never send it the job that needs it.
  task automatic lane_copies_part();
    if (!load_case("lane_copies"))
      return;
    set_pressure(stall);
    for (int lane = 0; lane < 6; lane++) begin
      reg_set(REG_LANE_ENABLE, 32'(1) << lane);
      start_traffic();
      wait_idle($sformatf("lane copies in lane %0d", lane));
    end
    reg_set(REG_LANE_ENABLE, 32'h3F);
    check_counters("lane copies");
    check_status_idle("lane copies");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    stall = $test$plusargs("stall");
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($urandom(seed));
    $display("test %s seed %0d stall %0d (inputs %0d%%, outputs %0d%%)", test, seed, stall, gap_percent,
             stall_percent);

    power_on();
    case (test)
      "basic", "bad": test_case(test);
      "edge": begin
        test_case(test);
        lane_survivor_jobs();
        lane_copies_part();
      end
      "clustered", "dropped_first", "worst", "turnaround": test_turnaround(test);
      "workload": test_workload();
      "registers": test_registers();
      "resets": test_resets();
      "reset_phases": test_reset_phases();
      "lane_jobs": test_lane_jobs();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
