`timescale 1ns/1ps

// Result and completion sink with in-order scoreboard
module soe_tb_sink (
  input  logic         clk,
  input  logic         active,
  input  logic         res_desc_valid,
  output logic         res_desc_ready,
  input  logic [63:0]  res_desc,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [255:0] res_data,
  input  logic         res_last,
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [63:0]  cmp_record
);

  // Expected traffic
  logic [63:0] expect_desc[$];
  int expect_length[$];
  logic [255:0] expect_data[$];
  logic [63:0] expect_cmp[$];
  int expect_before_cmp[$];
  int expected_results = 0;

  // Progress
  int desc_count = 0;
  int container = 0;
  int beat_in_container = 0;
  int beat_count = 0;
  int cmp_count = 0;
  longint cycle = 0;
  longint last_beat_cycle[$];
  longint last_transfer = 0;

  int stall_percent = 0;
  int burst = 0;
  int fails = 0;

  // Held-offer tracking for the valid and payload rules
  bit desc_held = 1'b0;
  logic [63:0] desc_seen;
  bit beat_held = 1'b0;
  logic [256:0] beat_seen;
  bit cmp_held = 1'b0;
  logic [63:0] cmp_seen;

  initial begin
    res_desc_ready = 1'b1;
    res_ready = 1'b1;
    cmp_ready = 1'b1;
  end

  function automatic string describe(logic [63:0] value);
    return $sformatf("%016h (key %04h type %0d card %0d beats %0d tag %02h)", value, value[15:0],
                     value[17:16], value[36:20], value[48:40], value[63:56]);
  endfunction

  function automatic string describe_cmp(logic [63:0] value);
    return $sformatf("%016h (tag %02h flags %1h containers %0d card %0d)", value, value[7:0],
                     value[11:8], value[30:14], value[63:31]);
  endfunction

  function automatic void fail(string message);
    fails++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void expect_result(logic [63:0] value, int length);
    expect_desc.push_back(value);
    expect_length.push_back(length);
    expected_results++;
  endfunction

  function automatic void expect_beat(logic [255:0] value);
    expect_data.push_back(value);
  endfunction

  // The record may only be offered after the results counted so far
  function automatic void expect_completion(logic [63:0] value);
    expect_cmp.push_back(value);
    expect_before_cmp.push_back(expected_results);
  endfunction

  function automatic bit done();
    return desc_count == expect_desc.size() && container == expect_length.size() && cmp_count == expect_cmp.size();
  endfunction

  function automatic longint progress();
    return longint'(desc_count) + longint'(beat_count) + longint'(cmp_count);
  endfunction

  function automatic void flush();
    expect_desc.delete();
    expect_length.delete();
    expect_data.delete();
    expect_cmp.delete();
    expect_before_cmp.delete();
    last_beat_cycle.delete();
    expected_results = 0;
    desc_count = 0;
    container = 0;
    beat_in_container = 0;
    beat_count = 0;
    cmp_count = 0;
    desc_held = 1'b0;
    beat_held = 1'b0;
    cmp_held = 1'b0;
  endfunction

  function automatic logic take_now();
    if (stall_percent == 0)
      return 1'b1;
    return $urandom_range(99) >= stall_percent;
  endfunction

  // Back-pressure, applied at the falling edge like every bench input
  always @(negedge clk) begin
    if (stall_percent == 0) begin
      res_desc_ready <= 1'b1;
      res_ready <= 1'b1;
      cmp_ready <= 1'b1;
    end else if (burst > 0) begin
      burst--;
      res_desc_ready <= take_now();
      res_ready <= 1'b0;
      cmp_ready <= 1'b0;
    end else begin
      if ($urandom_range(199) == 0)
        burst = $urandom_range(60, 10);
      res_desc_ready <= take_now();
      res_ready <= take_now();
      cmp_ready <= take_now();
    end
  end

  // Scoreboard
  always @(posedge clk) begin
    cycle++;
    if (!active) begin
      desc_held = 1'b0;
      beat_held = 1'b0;
      cmp_held = 1'b0;
    end else begin
      int desc_offered;
      int last_offered;

      // A source holds valid and payload until the transfer
      if (desc_held && !(res_desc_valid && res_desc == desc_seen))
        fail($sformatf("res_desc withdrawn or changed before its transfer: was %s", describe(desc_seen)));
      if (beat_held && !(res_valid && {res_last, res_data} == beat_seen))
        fail("res beat withdrawn or changed before its transfer");
      if (cmp_held && !(cmp_valid && cmp_record == cmp_seen))
        fail($sformatf("cmp_record withdrawn or changed before its transfer: was %s", describe_cmp(cmp_seen)));
      desc_held = res_desc_valid && !res_desc_ready;
      desc_seen = res_desc;
      beat_held = res_valid && !res_ready;
      beat_seen = {res_last, res_data};
      cmp_held = cmp_valid && !cmp_ready;
      cmp_seen = cmp_record;

      // A result's descriptor is offered no later than its first beat
      desc_offered = desc_count + (res_desc_valid ? 1 : 0);
      if (res_valid && beat_in_container == 0 && desc_offered <= container)
        fail($sformatf("first beat of result %0d offered before its descriptor", container));

      // The completion record follows the query's last result
      last_offered = container + ((res_valid && res_last) ? 1 : 0);
      if (cmp_valid && cmp_count < expect_cmp.size())
        if (desc_offered < expect_before_cmp[cmp_count] || last_offered < expect_before_cmp[cmp_count])
          fail($sformatf("completion record %0d offered before the last of its %0d results (%0d descriptors, %0d last beats)",
                         cmp_count, expect_before_cmp[cmp_count], desc_offered, last_offered));

      if ((res_desc_valid && res_desc_ready) || (res_valid && res_ready) || (cmp_valid && cmp_ready))
        last_transfer = cycle;

      // Result descriptor
      if (res_desc_valid && res_desc_ready) begin
        if (desc_count >= expect_desc.size())
          fail($sformatf("unexpected result descriptor %s", describe(res_desc)));
        else if (res_desc !== expect_desc[desc_count])
          fail($sformatf("result %0d descriptor %s, expected %s", desc_count, describe(res_desc),
                         describe(expect_desc[desc_count])));
        desc_count++;
      end

      // Result beat; each container's beats must arrive together
      if (res_valid && res_ready) begin
        if (container >= expect_length.size()) begin
          fail($sformatf("unexpected result beat %h last %0d", res_data, res_last));
        end else begin
          bit final_beat;
          final_beat = beat_in_container == expect_length[container] - 1;
          if (res_data !== expect_data[beat_count])
            fail($sformatf("result %0d beat %0d data\n  got      %h\n  expected %h", container, beat_in_container,
                           res_data, expect_data[beat_count]));
          if (res_last !== final_beat)
            fail($sformatf("result %0d beat %0d of %0d has last = %0d", container, beat_in_container,
                           expect_length[container], res_last));
          beat_count++;
          if (final_beat) begin
            last_beat_cycle.push_back(cycle);
            container++;
            beat_in_container = 0;
          end else begin
            beat_in_container++;
          end
        end
      end

      // Completion record
      if (cmp_valid && cmp_ready) begin
        if (cmp_count >= expect_cmp.size())
          fail($sformatf("unexpected completion record %s", describe_cmp(cmp_record)));
        else if (cmp_record !== expect_cmp[cmp_count])
          fail($sformatf("completion record %0d %s, expected %s", cmp_count, describe_cmp(cmp_record),
                         describe_cmp(expect_cmp[cmp_count])));
        cmp_count++;
      end
    end
  end

endmodule
