// DESC_LATENCY after a stall of the result port, with the stand-in lanes
module tb_desc_latency;
  import soe_pkg::*;

  localparam int JOBS = 16;
  localparam int TIMEOUT = 20000;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_DESC_LATENCY = 8'h2C;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int cycle = 0;

  always #588 clk = !clk;
  always #2500 reg_clk = !reg_clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Pins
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
  logic opb_valid = 1'b0;
  logic opb_ready;
  logic [255:0] opb_data = '0;
  logic opb_last = 1'b0;
  logic res_desc_valid;
  logic res_desc_ready = 1'b0;
  logic [63:0] res_desc;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [255:0] res_data;
  logic res_last;
  logic cmp_valid;
  logic cmp_ready = 1'b1;
  logic [63:0] cmp_record;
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

  soe_top dut (.*);

  // Operand streams
  logic [31:0] a_descs [$];
  logic [31:0] b_descs [$];
  logic [255:0] a_beats [$];
  int a_desc_next = 0;
  int b_desc_next = 0;
  int a_beat_next = 0;

  function automatic logic [31:0] open_marker(int op, int tag);
    marker_desc_t marker = '0;
    marker.marker = 1'b1;
    marker.op = 2'(op);
    marker.tag = 8'(tag);
    return marker;
  endfunction

  function automatic logic [31:0] close_marker();
    marker_desc_t marker = '0;
    marker.marker = 1'b1;
    marker.close = 1'b1;
    return marker;
  endfunction

  function automatic logic [31:0] one_value_array(int key);
    container_desc_t container = '0;
    container.ctype = TYPE_ARRAY;
    container.count = 13'd1;
    container.key = 16'(key);
    return container;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      opa_desc_valid <= 1'b0;
      opb_desc_valid <= 1'b0;
      opa_valid <= 1'b0;
    end else begin
      if (!opa_desc_valid || opa_desc_ready) begin
        opa_desc_valid <= a_desc_next < a_descs.size();
        if (a_desc_next < a_descs.size()) begin
          opa_desc <= a_descs[a_desc_next];
          a_desc_next++;
        end
      end
      if (!opb_desc_valid || opb_desc_ready) begin
        opb_desc_valid <= b_desc_next < b_descs.size();
        if (b_desc_next < b_descs.size()) begin
          opb_desc <= b_descs[b_desc_next];
          b_desc_next++;
        end
      end
      if (!opa_valid || opa_ready) begin
        opa_valid <= a_beat_next < a_beats.size();
        opa_last <= 1'b1;
        if (a_beat_next < a_beats.size()) begin
          opa_data <= a_beats[a_beat_next];
          a_beat_next++;
        end
      end
    end
  end

  // Reference wait of each job
  // Jobs are numbered in the order of their descriptors at the pins, which
  // is the order in which the dispatcher sends them. The write toggle is
  // seen where it reaches the top, a few edges after the write, so this
  // wait can exceed the register's by that much.
  int accepted [$];
  int lane_job [LANES];
  logic [LANES-1:0] write_seen;
  int jobs_sent = 0;
  int longest_wait = 0;
  int results = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= '0;
    end else begin
      if (opa_desc_valid && opa_desc_ready && !opa_desc[31]) accepted.push_back(cycle);
      if (dut.job_valid) begin
        lane_job[dut.job_lane] = jobs_sent;
        jobs_sent++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.write_toggle[lane] != write_seen[lane] && lane_job[lane] < accepted.size()) begin
          if (cycle - accepted[lane_job[lane]] > longest_wait) longest_wait = cycle - accepted[lane_job[lane]];
        end
      end
      write_seen <= dut.write_toggle;
      if (res_desc_valid && res_desc_ready) results++;
    end
  end

  // Register port, one read, driven and sampled on the falling edge
  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    data = reg_ack ? reg_rdata : 32'hDEAD_DEAD;
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < 200);
  endtask

  // One OR query of 16 one-value containers on A, B carrying only its
  // markers, with the result port held for a set number of cycles from the
  // reset. The lanes fill and the jobs behind them wait out the stall.
  initial begin
    int stall;
    int failures = 0;
    int expected;
    int lowest;
    logic [31:0] id;
    logic [31:0] latency;
    if (!$value$plusargs("stall=%d", stall)) stall = 1100;
    a_descs.push_back(open_marker(OP_OR, 1));
    b_descs.push_back(open_marker(OP_OR, 1));
    for (int index = 0; index < JOBS; index++) begin
      a_descs.push_back(one_value_array(10 + index));
      a_beats.push_back(256'(16'd7));
    end
    a_descs.push_back(close_marker());
    b_descs.push_back(close_marker());

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (stall) @(negedge clk);
    res_desc_ready = 1'b1;
    res_ready = 1'b1;
    while (results < JOBS && cycle < TIMEOUT) @(negedge clk);
    repeat (50) @(negedge clk);

    read_register(ADDR_ID, id);
    read_register(ADDR_DESC_LATENCY, latency);
    expected = longest_wait > 255 ? 255 : longest_wait;
    lowest = longest_wait - 8 > 255 ? 255 : longest_wait - 8;
    $display("stall %0d cycles: %0d results, longest wait %0d cycles, DESC_LATENCY %0d", stall, results,
             longest_wait, latency);
    if (id != 32'h534F_4501) begin
      $display("FAIL stall=%0d: ID reads %h", stall, id);
      failures++;
    end
    if (results != JOBS) begin
      $display("FAIL stall=%0d: %0d of %0d results", stall, results, JOBS);
      failures++;
    end
    if (jobs_sent != JOBS || longest_wait < stall / 2) begin
      $display("FAIL stall=%0d: %0d jobs sent, longest wait %0d, the stall did not hold the jobs back", stall,
               jobs_sent, longest_wait);
      failures++;
    end
    if (latency > 32'(expected) || latency < 32'(lowest)) begin
      $display("FAIL stall=%0d: DESC_LATENCY reads %0d, expected %0d for a longest wait of %0d cycles", stall,
               latency, expected, longest_wait);
      failures++;
    end
    if (failures == 0) $display("PASS desc latency, stall of %0d cycles", stall);
    $finish;
  end

endmodule
