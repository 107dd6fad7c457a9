// Completion records held back by cmp_ready, with the stand-in lanes
module tb_record_hold;
  import soe_pkg::*;

  localparam int TIMEOUT = 20000;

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
  logic cmp_ready = 1'b0;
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

  // Results and records
  result_desc_t results [$];
  completion_t records [$];
  int beats_taken = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (res_desc_valid && res_desc_ready) results.push_back(res_desc);
      if (res_valid && res_ready) beats_taken++;
      if (cmp_valid && cmp_ready) records.push_back(cmp_record);
    end
  end

  // Three OR queries of 1, 1 and N one-value containers on A, with B
  // carrying only its markers, so that every container is passed
  int sizes [3];
  int expected_results = 0;

  initial begin
    int last_size;
    int failures = 0;
    if (!$value$plusargs("last=%d", last_size)) last_size = 20;
    sizes = '{1, 1, last_size};
    for (int query = 0; query < 3; query++) begin
      a_descs.push_back(open_marker(OP_OR, query + 1));
      b_descs.push_back(open_marker(OP_OR, query + 1));
      for (int index = 0; index < sizes[query]; index++) begin
        a_descs.push_back(one_value_array(100 * (query + 1) + index));
        a_beats.push_back(256'(16'd7));
      end
      a_descs.push_back(close_marker());
      b_descs.push_back(close_marker());
      expected_results += sizes[query];
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Take every result with cmp_ready low, then let the records go
    while ((results.size() < expected_results || beats_taken < expected_results) && cycle < TIMEOUT) begin
      @(negedge clk);
    end
    repeat (200) @(negedge clk);
    cmp_ready = 1'b1;
    repeat (2000) @(negedge clk);

    if (results.size() != expected_results || beats_taken != expected_results) begin
      $display("FAIL last=%0d: %0d result descriptors and %0d beats taken, expected %0d", last_size,
               results.size(), beats_taken, expected_results);
      failures++;
    end
    if (records.size() != 3) begin
      $display("FAIL last=%0d: %0d of 3 completion records after cmp_ready rose", last_size, records.size());
      failures++;
    end
    foreach (records[index]) begin
      completion_t record;
      record = records[index];
      $display("record %0d: tag %0d errors %h containers %0d cardinality %0d", index, record.tag, record.errors,
               record.containers, record.cardinality);
      if (index < 3 && (record.tag != 8'(index + 1) || record.errors != 0 || record.zero != 0
                        || record.containers != 17'(sizes[index]) || record.cardinality != 33'(sizes[index]))) begin
        $display("FAIL last=%0d: record %0d is tag %0d with %0d containers, expected tag %0d with %0d", last_size,
                 index, record.tag, record.containers, index + 1, sizes[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS record hold, queries of 1, 1 and %0d containers", last_size);
    end
    $finish;
  end

endmodule
