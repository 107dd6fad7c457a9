// Passed run lists whose runs overlap, on one lane in row 0
module tb_run_overlap;
  import soe_pkg::*;

  localparam logic [2:0] LANE = 3'd0;
  localparam int WAIT_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  fwd_ctrl_t head_ctrl = '0;
  logic [255:0] head_a = '0;
  ret_ctrl_t ret_ctrl;
  logic [255:0] ret_data;
  lane_status_t [ROWS-1:0] ret_status;
  logic [$bits(fwd_ctrl_t)-1:0] fwd_out_ctrl;
  logic [255:0] fwd_out_a_data;
  logic [255:0] fwd_out_b_data;
  logic rst_out_n;
  logic [3:0] scan_out;

  soe_lane lane (
    .clk(clk),
    .rst_n(rst_n),
    .rst_out_n(rst_out_n),
    .lane_id(LANE),
    .fwd_in_ctrl(head_ctrl),
    .fwd_in_a_data(head_a),
    .fwd_in_b_data('0),
    .fwd_out_ctrl(fwd_out_ctrl),
    .fwd_out_a_data(fwd_out_a_data),
    .fwd_out_b_data(fwd_out_b_data),
    .ret_in_ctrl('0),
    .ret_in_data('0),
    .ret_in_status('0),
    .ret_out_ctrl(ret_ctrl),
    .ret_out_data(ret_data),
    .ret_out_status(ret_status),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  int failures = 0;
  int key = 100;

  function automatic void fail(string name, string message);
    failures++;
    $display("FAIL %s: %s", name, message);
  endfunction

  function automatic logic [31:0] run(int start, int length_less_one);
    return {16'(length_less_one), 16'(start)};
  endfunction

  // Credit or release into the head register for one cycle
  task automatic send_credit(bit release_only);
    head_ctrl = '0;
    head_ctrl.credit_valid = 1'b1;
    head_ctrl.credit_lane = LANE;
    head_ctrl.credit_release = release_only;
    @(negedge clk);
    head_ctrl = '0;
  endtask

  // One pass job of a run list on side A. The result must be a run list of
  // cardinality lowest to highest, with the runs as sent when exact is set.
  task automatic pass_runs(string name, logic [31:0] runs [$], int lowest, int highest, bit exact);
    logic [255:0] beat = '0;
    logic ready_before;
    logic done_before;
    int beats;
    int taken = 0;
    int waited = 0;
    result_desc_t desc;

    foreach (runs[index]) beat[32 * index +: 32] = runs[index];
    key++;
    ready_before = ret_status[0].ready_toggle;
    done_before = ret_status[0].done_toggle;

    head_ctrl = '0;
    head_ctrl.lane = LANE;
    head_ctrl.cmd_valid = 1'b1;
    head_ctrl.cmd.job = JOB_PASS_A;
    head_ctrl.cmd.op = OP_OR;
    head_ctrl.cmd.a_type = TYPE_RUN;
    head_ctrl.cmd.a_count = 13'(runs.size());
    head_ctrl.cmd.key = 16'(key);
    head_ctrl.cmd.tag = 8'h5A;
    head_ctrl.a_valid = 1'b1;
    head_ctrl.a_last = 1'b1;
    head_a = beat;
    @(negedge clk);
    head_ctrl = '0;
    head_a = '0;

    while (ret_status[0].ready_toggle == ready_before && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ret_status[0].ready_toggle == ready_before) begin
      fail(name, "no result ready");
      return;
    end
    beats = int'(ret_status[0].beats);

    if (beats == 0) begin
      fail(name, $sformatf("key %0d left out, the lane reported an empty result", key));
      send_credit(1'b1);
    end else begin
      for (int credit = 0; credit < beats; credit++) send_credit(1'b0);
      waited = 0;
      while (taken < beats && waited < 4 * RETURN_LATENCY) begin
        if (ret_ctrl.valid) begin
          if (ret_ctrl.first != (taken == 0) || ret_ctrl.last != (taken == beats - 1)) begin
            fail(name, $sformatf("beat %0d of %0d: first %b last %b", taken, beats, ret_ctrl.first, ret_ctrl.last));
          end
          if (taken == 0) begin
            desc = ret_ctrl.desc;
            $display("%s: key %0d type %0d cardinality %0d beats %0d", name, desc.key, desc.ctype, desc.cardinality,
                     desc.beats);
            if (desc.cardinality < 17'(lowest) || desc.cardinality > 17'(highest)) begin
              fail(name, $sformatf("cardinality %0d, expected %0d to %0d", desc.cardinality, lowest, highest));
            end
            if (desc.key != 16'(key) || desc.tag != 8'h5A || desc.ctype != TYPE_RUN || desc.beats != 9'(beats)
                || desc.zero_hi != 0 || desc.zero_mid != 0 || desc.zero_lo != 0) begin
              fail(name, $sformatf("descriptor %h for key %0d, %0d beats", desc, key, beats));
            end
          end
          if (exact && taken == 0 && ret_data != beat) begin
            fail(name, $sformatf("runs %h, expected %h", ret_data[63:0], beat[63:0]));
          end
          taken++;
        end
        @(negedge clk);
        waited++;
      end
      if (taken < beats) fail(name, $sformatf("%0d of %0d result beats returned", taken, beats));
    end
    waited = 0;
    while (ret_status[0].done_toggle == done_before && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (ret_status[0].done_toggle == done_before) fail(name, "lane not released");
    repeat (4) @(negedge clk);
  endtask

  initial begin
    logic [31:0] runs [$];

    // Flip-flops hold random values until the reset has reached them
    $assertoff;
    repeat (8) @(negedge clk);
    $asserton;
    rst_n = 1'b1;
    repeat (6) @(negedge clk);

    // Sorted and disjoint, so the result is the list as sent
    runs = '{run(100, 99), run(1000, 0)};
    pass_runs("disjoint", runs, 101, 101, 1'b1);

    // Overlapping runs; the result is not defined beyond its form
    runs = '{run(0, 65535), run(0, 100)};
    pass_runs("full_and_101", runs, 1, 65536, 1'b0);
    runs = '{run(0, 65535), run(0, 65535)};
    pass_runs("full_twice", runs, 1, 65536, 1'b0);
    runs = '{run(60000, 9999), run(60000, 9999)};
    pass_runs("cut_twice", runs, 1, 65536, 1'b0);

    if (failures == 0) begin
      $display("PASS run overlap, 4 passed run lists");
    end else begin
      $display("FAIL run overlap, %0d failures", failures);
    end
    $finish;
  end

endmodule
