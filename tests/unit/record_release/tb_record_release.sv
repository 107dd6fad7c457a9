// Completion records released after results that waited at a low res_ready
module tb_record_release;
  import soe_pkg::*;

  localparam int HOLD_CYCLES = 600;
  localparam int ROUND_CYCLES = 3000;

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
  logic res_desc_ready = 1'b1;
  logic [63:0] res_desc;
  logic res_valid;
  logic res_ready = 1'b1;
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

  // Descriptors and beats
  function automatic logic [31:0] open_marker(logic [1:0] op, int tag);
    marker_desc_t marker = '0;
    marker.marker = 1'b1;
    marker.op = op;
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

  function automatic logic [15:0] value_of(int key);
    return 16'(1000 + 7 * key);
  endfunction

  // Operand streams, each item offered in the cycle after the one before is taken
  logic [31:0] a_descs [$];
  logic [31:0] b_descs [$];
  logic [255:0] a_beats [$];
  int a_desc_next = 0;
  int b_desc_next = 0;
  int a_beat_next = 0;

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

  // Transfers seen at the outputs
  result_desc_t results [$];
  int result_cycles [$];
  logic [255:0] beats [$];
  logic beat_lasts [$];
  int beat_cycles [$];
  completion_t records [$];
  int record_cycles [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (res_desc_valid && res_desc_ready) begin
        results.push_back(res_desc);
        result_cycles.push_back(cycle);
      end
      if (res_valid && res_ready) begin
        beats.push_back(res_data);
        beat_lasts.push_back(res_last);
        beat_cycles.push_back(cycle);
      end
      if (cmp_valid && cmp_ready) begin
        records.push_back(cmp_record);
        record_cycles.push_back(cycle);
      end
    end
  end

  // Expected outputs. results_through holds, for each record, the number of
  // results up to and including its query's last one.
  result_desc_t expected_results [$];
  completion_t expected_records [$];
  int results_through [$];
  string run_name;

  function automatic int check();
    int failures = 0;

    // Result descriptors and beats
    if (results.size() != expected_results.size() || beats.size() != expected_results.size()) begin
      $display("FAIL %s: %0d result descriptors and %0d beats, expected %0d of each", run_name, results.size(),
               beats.size(), expected_results.size());
      failures++;
    end
    foreach (expected_results[index]) begin
      result_desc_t expected = expected_results[index];
      logic [255:0] expected_beat = 256'(value_of(int'(expected.key)));
      if (index < results.size() && results[index] != expected) begin
        $display("FAIL %s: result %0d is tag %0d key %0d type %0d cardinality %0d beats %0d (%h), expected tag %0d key %0d type %0d cardinality %0d beats %0d",
                 run_name, index, results[index].tag, results[index].key, results[index].ctype,
                 results[index].cardinality, results[index].beats, results[index], expected.tag, expected.key,
                 expected.ctype, expected.cardinality, expected.beats);
        failures++;
      end
      if (index < beats.size() && (beats[index] !== expected_beat || beat_lasts[index] !== 1'b1)) begin
        $display("FAIL %s: beat %0d is %h with last %b, expected %h with last 1", run_name, index, beats[index],
                 beat_lasts[index], expected_beat);
        failures++;
      end
    end

    // Completion records
    if (records.size() != expected_records.size()) begin
      $display("FAIL %s: %0d completion records, expected %0d", run_name, records.size(), expected_records.size());
      failures++;
    end
    foreach (expected_records[index]) begin
      completion_t expected = expected_records[index];
      int through = results_through[index];
      if (index >= records.size()) begin
        continue;
      end
      if (records[index] != expected) begin
        $display("FAIL %s: record %0d is tag %0d errors %h containers %0d cardinality %0d (%h), expected tag %0d errors 0 containers %0d cardinality %0d",
                 run_name, index, records[index].tag, records[index].errors, records[index].containers,
                 records[index].cardinality, records[index], expected.tag, expected.containers, expected.cardinality);
        failures++;
      end

      // The record must come after its query's last result on both channels
      if (through > 0 && through <= results.size() && record_cycles[index] <= result_cycles[through - 1]) begin
        $display("FAIL %s: record %0d taken in cycle %0d, not after result descriptor %0d in cycle %0d", run_name,
                 index, record_cycles[index], through - 1, result_cycles[through - 1]);
        failures++;
      end
      if (through > 0 && through <= beats.size() && record_cycles[index] <= beat_cycles[through - 1]) begin
        $display("FAIL %s: record %0d taken in cycle %0d, not after result beat %0d in cycle %0d", run_name, index,
                 record_cycles[index], through - 1, beat_cycles[through - 1]);
        failures++;
      end
    end
    return failures;
  endfunction

  // Watchdog
  int timeout = 0;

  always @(posedge clk) begin
    if (timeout > 0 && cycle == timeout) begin
      void'(check());
      $display("FAIL %s: timeout in cycle %0d with %0d of %0d records", run_name, cycle, records.size(),
               expected_records.size());
      $finish;
    end
  end

  // Rounds of three queries: N one-value containers on A, an empty query, and
  // one container on A. All are OR but the third with +andnot. B carries only
  // markers, so every container passes.
  initial begin
    int first_size;
    int rounds;
    logic [1:0] third_op;
    string third_name;

    if (!$value$plusargs("first=%d", first_size)) first_size = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;
    third_op = OP_OR;
    third_name = "OR";
    if ($test$plusargs("andnot")) begin
      third_op = OP_ANDNOT;
      third_name = "ANDNOT";
    end
    run_name = $sformatf("first=%0d rounds=%0d third=%s", first_size, rounds, third_name);
    timeout = 200 + rounds * ROUND_CYCLES;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (100) @(negedge clk);

    for (int round = 0; round < rounds; round++) begin
      for (int query = 0; query < 3; query++) begin
        automatic int tag = 3 * round + query + 1;
        automatic logic [1:0] op = query == 2 ? third_op : OP_OR;
        automatic int keys [$];
        automatic completion_t record = '0;

        if (query == 0) begin
          for (int index = 0; index < first_size; index++) keys.push_back(10 + index);
        end else if (query == 2) begin
          keys.push_back(50);
        end

        a_descs.push_back(open_marker(op, tag));
        b_descs.push_back(open_marker(op, tag));
        foreach (keys[index]) begin
          automatic result_desc_t result = '0;
          a_descs.push_back(one_value_array(keys[index]));
          a_beats.push_back(256'(value_of(keys[index])));
          result.tag = 8'(tag);
          result.beats = 9'd1;
          result.cardinality = 17'd1;
          result.ctype = TYPE_ARRAY;
          result.key = 16'(keys[index]);
          expected_results.push_back(result);
        end
        a_descs.push_back(close_marker());
        b_descs.push_back(close_marker());

        record.tag = 8'(tag);
        record.containers = 17'(keys.size());
        record.cardinality = 33'(keys.size());
        expected_records.push_back(record);
        results_through.push_back(expected_results.size());
      end

      // Hold the results back, then wait for the round's records
      res_ready = 1'b0;
      repeat (HOLD_CYCLES) @(negedge clk);
      res_ready = 1'b1;
      while (records.size() < expected_records.size()) @(negedge clk);
    end

    // Nothing more may come out
    repeat (300) @(negedge clk);
    if (check() == 0) begin
      $display("PASS record release, %s, %0d results and %0d records", run_name, results.size(), records.size());
    end
    $finish;
  end

endmodule
