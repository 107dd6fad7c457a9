`timescale 1ns/1ps

// Operand stream source, descriptor and data channels driven independently
module soe_tb_source (
  input  logic         clk,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [31:0]  desc,
  output logic         valid,
  input  logic         ready,
  output logic [255:0] data,
  output logic         last
);

  logic [31:0] desc_queue[$];
  logic [256:0] beat_queue[$];

  int gap_percent = 0;
  longint desc_sent = 0;
  longint beats_sent = 0;
  bit withdraw = 0;

  initial begin
    desc_valid = 1'b0;
    desc = '0;
    valid = 1'b0;
    data = '0;
    last = 1'b0;
  end

  function automatic void push_desc(logic [31:0] value);
    desc_queue.push_back(value);
  endfunction

  function automatic void push_beat(logic [255:0] value, logic is_last);
    beat_queue.push_back({is_last, value});
  endfunction

  // Queues empty at once, valids drop after the next edge
  function automatic void flush();
    desc_queue.delete();
    beat_queue.delete();
    withdraw = 1'b1;
  endfunction

  function automatic bit idle();
    return desc_queue.size() == 0 && beat_queue.size() == 0 && !desc_valid && !valid && !desc_valid_next
           && !valid_next;
  endfunction

  function automatic bit beats_idle();
    return beat_queue.size() == 0 && !valid && !valid_next;
  endfunction

  function automatic bit offer_now();
    return gap_percent == 0 || $urandom_range(99) >= gap_percent;
  endfunction

  // Handshakes are judged at the rising edge and the next offer is applied at
  // the falling edge. Inputs that change on the rising edge would race the
  // engine's gated clocks, which rise a delta later.
  logic desc_valid_next = 1'b0;
  logic [31:0] desc_next = '0;
  logic valid_next = 1'b0;
  logic [255:0] data_next = '0;
  logic last_next = 1'b0;

  always @(posedge clk) begin
    if (withdraw) begin
      desc_valid_next = 1'b0;
      valid_next = 1'b0;
      last_next = 1'b0;
      withdraw = 1'b0;
    end else begin
      // Descriptor channel
      if (desc_valid && desc_ready)
        desc_sent++;
      if (!desc_valid || desc_ready) begin
        if (desc_queue.size() != 0 && offer_now()) begin
          desc_valid_next = 1'b1;
          desc_next = desc_queue.pop_front();
        end else begin
          desc_valid_next = 1'b0;
        end
      end

      // Data channel
      if (valid && ready)
        beats_sent++;
      if (!valid || ready) begin
        if (beat_queue.size() != 0 && offer_now()) begin
          logic [256:0] beat;
          beat = beat_queue.pop_front();
          valid_next = 1'b1;
          data_next = beat[255:0];
          last_next = beat[256];
        end else begin
          valid_next = 1'b0;
          last_next = 1'b0;
        end
      end
    end
  end

  always @(negedge clk) begin
    desc_valid <= desc_valid_next;
    desc <= desc_next;
    valid <= valid_next;
    data <= data_next;
    last <= last_next;
  end

endmodule
