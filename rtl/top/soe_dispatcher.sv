// Key dispatcher. The pairing loop looks at both descriptor heads once a
// cycle, frames queries, pairs equal keys or takes the smaller key alone, and
// picks the lane from the registered free-lane vector. Each decision queues
// a job and a send or drop action per stream, so that one stream can drop
// beats while the other sends. A query's token goes to the collector once
// both streams have consumed its beats, when its count flag is known.
module soe_dispatcher
  import soe_pkg::*;
#(
  parameter int TIME_BITS = 10
) (
  input  logic clk,
  input  logic rst_n,

  // Descriptor heads
  input  logic a_head_valid,
  input  logic [31:0] a_head_desc,
  input  logic a_head_bad,
  input  logic [TIME_BITS-1:0] a_head_age,
  output logic a_head_pop,
  input  logic b_head_valid,
  input  logic [31:0] b_head_desc,
  input  logic b_head_bad,
  input  logic [TIME_BITS-1:0] b_head_age,
  output logic b_head_pop,

  // Beat heads
  input  logic a_beat_valid,
  input  logic a_beat_last,
  input  logic a_beat_error,
  output logic a_beat_pop,
  input  logic b_beat_valid,
  input  logic b_beat_last,
  input  logic b_beat_error,
  output logic b_beat_pop,

  // Lanes
  input  logic [LANES-1:0] lane_enable,
  input  logic [LANES-1:0] done_toggle,
  output logic [LANES-1:0] lane_busy,

  // Forward word
  output logic [2:0] fwd_lane,
  output logic fwd_cmd_valid,
  output lane_cmd_t fwd_cmd,
  output logic fwd_a_valid,
  output logic fwd_a_last,
  output logic fwd_a_error,
  output logic fwd_b_valid,
  output logic fwd_b_last,
  output logic fwd_b_error,

  // Collector
  output logic order_push,
  output logic [5:0] order_entry,
  output logic token_push,
  output logic [15:0] token,
  input  logic token_ready,

  // Performance monitor
  output logic job_valid,
  output logic [2:0] job_lane,
  output logic [TIME_BITS-1:0] job_age,

  // Status and counter events
  output logic query_open,
  output logic pair_event,
  output logic pass_event,
  output logic drop_event
);

  typedef struct packed {
    logic [2:0] lane;
    logic a_bad;
    logic b_bad;
    lane_cmd_t cmd;
  } job_t;

  typedef struct packed {
    logic drop;
    logic [2:0] query;
  } action_t;

  typedef struct packed {
    logic [2:0] query;
    logic [3:0] jobs_before;
    logic [3:0] errors;
    logic [7:0] tag;
  } close_t;

  function automatic logic [2:0] lane_id_of(input logic [2:0] lane);
    lane_id_of = lane >= 3'd3 ? {1'b1, 2'(lane - 3'd3)} : {1'b0, lane[1:0]};
  endfunction

  // Registered state of the pairing loop
  logic room;
  logic [LANES-1:0] free;
  logic [2:0] previous_lane;
  logic [LANES-1:0] sent_toggle;
  logic [1:0] operation;
  logic [7:0] query_tag;
  logic [2:0] pair_query;
  logic [3:0] order_count;
  logic key_fault;
  logic tag_fault;
  logic desc_fault;
  logic a_seen;
  logic b_seen;
  logic [15:0] a_previous_key;
  logic [15:0] b_previous_key;

  // Heads
  logic a_marker;
  logic a_close;
  logic a_open;
  logic b_marker;
  logic b_close;
  logic b_open;
  logic [15:0] a_key;
  logic [15:0] b_key;
  logic keys_equal;
  logic a_below;
  logic both_valid;

  assign a_marker = a_head_desc[31];
  assign a_close = a_marker && a_head_desc[30];
  assign a_open = a_marker && !a_head_desc[30];
  assign b_marker = b_head_desc[31];
  assign b_close = b_marker && b_head_desc[30];
  assign b_open = b_marker && !b_head_desc[30];
  assign a_key = a_head_desc[15:0];
  assign b_key = b_head_desc[15:0];
  assign keys_equal = a_key == b_key;
  assign a_below = a_key < b_key;
  assign both_valid = a_head_valid && b_head_valid;

  // Pairing decision
  logic pair_case;
  logic a_alone;
  logic b_alone;
  logic close_case;
  logic open_case;
  logic a_discard;
  logic b_discard;
  logic a_passes;
  logic b_passes;
  logic job_case;
  logic lane_available;
  logic go;
  logic job_go;
  logic close_go;
  logic open_go;

  assign pair_case = query_open && both_valid && !a_marker && !b_marker && keys_equal;
  assign a_alone = query_open && both_valid && !a_marker && (b_marker || a_below);
  assign b_alone = query_open && both_valid && !b_marker && (a_marker || (!a_below && !keys_equal));
  assign close_case = query_open && both_valid && a_marker && b_marker;
  assign open_case = !query_open && both_valid && a_open && b_open;
  assign a_discard = !query_open && a_head_valid && !a_open;
  assign b_discard = !query_open && b_head_valid && !b_open;

  assign a_passes = operation == OP_OR || operation == OP_ANDNOT;
  assign b_passes = operation == OP_OR;
  assign job_case = pair_case || (a_alone && a_passes) || (b_alone && b_passes);
  assign lane_available = |free;
  assign go = room && (lane_available || !job_case);
  assign job_go = go && job_case;
  assign close_go = go && close_case;
  assign open_go = go && open_case;

  assign a_head_pop = go && (pair_case || a_alone || (close_case && a_close) || a_discard || open_case);
  assign b_head_pop = go && (pair_case || b_alone || (close_case && b_close) || b_discard || open_case);

  // Lane choice, round robin after the previous lane
  logic [2:0] choice;
  logic [LANES-1:0] choice_onehot;

  always_comb begin
    logic found;
    logic [2:0] candidate;
    found = 1'b0;
    choice = '0;
    for (int step = 1; step <= LANES; step++) begin
      candidate = 3'((32'(previous_lane) + step) % LANES);
      if (!found && free[candidate]) begin
        found = 1'b1;
        choice = candidate;
      end
    end
  end

  always_comb begin
    choice_onehot = '0;
    choice_onehot[choice] = 1'b1;
  end

  logic [LANES-1:0] sent_next;

  assign sent_next = sent_toggle ^ (choice_onehot & {LANES{job_go}});
  assign lane_busy = sent_toggle ^ done_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_toggle <= '0;
      free <= '0;
      previous_lane <= 3'(LANES - 1);
    end else begin
      sent_toggle <= sent_next;
      free <= lane_enable & ~(sent_next ^ done_toggle);
      if (job_go) begin
        previous_lane <= choice;
      end
    end
  end

  // Query framing and flags
  logic [1:0] a_operation;
  logic [1:0] b_operation;
  logic a_key_fault;
  logic b_key_fault;
  logic a_taken;
  logic b_taken;
  logic key_fault_now;
  logic tag_fault_now;
  logic desc_fault_now;

  assign a_operation = a_head_desc[29:28];
  assign b_operation = b_head_desc[29:28];
  assign a_taken = go && (pair_case || a_alone);
  assign b_taken = go && (pair_case || b_alone);
  assign a_key_fault = a_seen && a_key <= a_previous_key;
  assign b_key_fault = b_seen && b_key <= b_previous_key;

  assign key_fault_now = (a_taken && a_key_fault) || (b_taken && b_key_fault);
  assign tag_fault_now = open_go && (a_operation != b_operation || a_head_desc[7:0] != b_head_desc[7:0]);
  assign desc_fault_now = (go && (a_discard || b_discard))
    || (open_go && (a_operation == 2'd3 || b_operation == 2'd3))
    || (close_go && (a_open || b_open))
    || (a_taken && a_head_bad)
    || (b_taken && b_head_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_open <= 1'b0;
      operation <= OP_AND;
      query_tag <= '0;
      pair_query <= '0;
      key_fault <= 1'b0;
      tag_fault <= 1'b0;
      desc_fault <= 1'b0;
      a_seen <= 1'b0;
      b_seen <= 1'b0;
      a_previous_key <= '0;
      b_previous_key <= '0;
      order_count <= '0;
    end else begin
      if (open_go) begin
        query_open <= 1'b1;
        operation <= a_operation == 2'd3 ? OP_AND : a_operation;
        query_tag <= a_head_desc[7:0];
      end else if (close_go) begin
        query_open <= 1'b0;
        pair_query <= pair_query + 1'b1;
      end

      if (close_go) begin
        key_fault <= 1'b0;
        tag_fault <= 1'b0;
        desc_fault <= 1'b0;
      end else begin
        key_fault <= key_fault || key_fault_now;
        tag_fault <= tag_fault || tag_fault_now;
        desc_fault <= desc_fault || desc_fault_now;
      end

      if (open_go) begin
        a_seen <= 1'b0;
        b_seen <= 1'b0;
      end else begin
        if (a_taken) begin
          a_seen <= 1'b1;
          a_previous_key <= a_key;
        end
        if (b_taken) begin
          b_seen <= 1'b1;
          b_previous_key <= b_key;
        end
      end

      if (job_go) begin
        order_count <= order_count + 1'b1;
      end
    end
  end

  // Job queue, the head is the job register
  job_t job_entry;
  job_t job_head;
  logic job_head_valid;
  logic job_pop;
  logic [1:0] job_level;

  // Both heads go into the command as they are; the lane reads only the
  // side that its job names
  always_comb begin
    job_entry.lane = lane_id_of(choice);
    job_entry.a_bad = a_head_bad;
    job_entry.b_bad = b_head_bad;
    job_entry.cmd.job = pair_case ? JOB_PAIR : (a_alone ? JOB_PASS_A : JOB_PASS_B);
    job_entry.cmd.op = operation;
    job_entry.cmd.a_type = a_head_desc[30:29];
    job_entry.cmd.a_count = a_head_desc[28:16];
    job_entry.cmd.b_type = b_head_desc[30:29];
    job_entry.cmd.b_count = b_head_desc[28:16];
    job_entry.cmd.key = b_alone ? b_key : a_key;
    job_entry.cmd.tag = query_tag;
  end

  soe_fifo #(
    .WIDTH($bits(job_t)),
    .DEPTH(1)
  ) job_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(job_go),
    .push_data(job_entry),
    .pop(job_pop),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(job_head_valid),
    .head_data(job_head),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level(job_level)
  );

  // Stream actions, in stream order
  logic a_action_push;
  logic b_action_push;
  action_t a_action_entry;
  action_t b_action_entry;
  action_t a_action;
  action_t b_action;
  logic a_action_valid;
  logic b_action_valid;
  logic a_action_pop;
  logic b_action_pop;
  logic [2:0] a_action_level;
  logic [2:0] b_action_level;

  assign a_action_push = go && (pair_case || a_alone || (a_discard && !a_marker));
  assign b_action_push = go && (pair_case || b_alone || (b_discard && !b_marker));
  assign a_action_entry.drop = !(pair_case || (a_alone && a_passes));
  assign a_action_entry.query = pair_query;
  assign b_action_entry.drop = !(pair_case || (b_alone && b_passes));
  assign b_action_entry.query = pair_query;

  soe_fifo #(
    .WIDTH($bits(action_t)),
    .DEPTH(3)
  ) a_action_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(a_action_push),
    .push_data(a_action_entry),
    .pop(a_action_pop),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(a_action_valid),
    .head_data(a_action),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level(a_action_level)
  );

  soe_fifo #(
    .WIDTH($bits(action_t)),
    .DEPTH(3)
  ) b_action_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(b_action_push),
    .push_data(b_action_entry),
    .pop(b_action_pop),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(b_action_valid),
    .head_data(b_action),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level(b_action_level)
  );

  // Closed queries waiting for their beats
  close_t close_entry;
  close_t close_head;
  logic close_valid;
  logic close_pop;
  logic [1:0] close_level;

  assign close_entry.query = pair_query;
  assign close_entry.jobs_before = order_count;
  assign close_entry.errors[ERR_KEY_ORDER] = key_fault || key_fault_now;
  assign close_entry.errors[ERR_COUNT] = 1'b0;
  assign close_entry.errors[ERR_TAG] = tag_fault;
  assign close_entry.errors[ERR_FRAMING] = desc_fault || desc_fault_now;
  assign close_entry.tag = query_tag;

  soe_fifo #(
    .WIDTH($bits(close_t)),
    .DEPTH(1)
  ) close_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(close_go),
    .push_data(close_entry),
    .pop(close_pop),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(close_valid),
    .head_data(close_head),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level(close_level)
  );

  // Room for one more decision in every queue at the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= 3'(job_level) + 3'(job_go) < 3'd2
        && a_action_level + 3'(a_action_push) < 3'd4
        && b_action_level + 3'(b_action_push) < 3'd4
        && 3'(close_level) + 3'(close_go) < 3'd2;
    end
  end

  // A stream may run at most one query ahead of the oldest unclosed query,
  // so that each count flag collects the beats of one query only
  logic [2:0] closing_query;
  logic [2:0] following_query;
  logic a_allowed;
  logic b_allowed;

  assign closing_query = close_valid ? close_head.query : pair_query;
  assign following_query = close_valid ? close_head.query + 1'b1 : pair_query + 1'b1;
  assign a_allowed = a_action_valid && (a_action.query == closing_query || a_action.query == following_query);
  assign b_allowed = b_action_valid && (b_action.query == closing_query || b_action.query == following_query);

  // Sender
  logic started;
  logic a_done;
  logic b_done;
  logic a_needed;
  logic b_needed;
  logic a_ready;
  logic b_ready;
  logic start;
  logic a_wait;
  logic b_wait;
  logic a_send;
  logic b_send;
  logic a_finish;
  logic b_finish;
  logic a_complete;
  logic b_complete;
  logic job_end;
  logic a_drop;
  logic b_drop;

  assign a_needed = job_head.cmd.job != JOB_PASS_B;
  assign b_needed = job_head.cmd.job != JOB_PASS_A;
  assign a_ready = !a_needed || (a_allowed && !a_action.drop && a_beat_valid);
  assign b_ready = !b_needed || (b_allowed && !b_action.drop && b_beat_valid);
  assign start = job_head_valid && !started && a_ready && b_ready;

  // While both sides of a pair have beats left, they go only together, since
  // a bitmap pair is combined beat by beat as it is written
  assign a_wait = b_needed && !b_done && !b_beat_valid;
  assign b_wait = a_needed && !a_done && !a_beat_valid;
  assign a_send = a_needed && (start || (started && !a_done && a_beat_valid && !a_wait));
  assign b_send = b_needed && (start || (started && !b_done && b_beat_valid && !b_wait));
  assign a_finish = a_send && a_beat_last;
  assign b_finish = b_send && b_beat_last;
  assign a_complete = !a_needed || a_done || a_finish;
  assign b_complete = !b_needed || b_done || b_finish;
  assign job_end = (started || start) && a_complete && b_complete;
  assign job_pop = job_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      a_done <= 1'b0;
      b_done <= 1'b0;
    end else if (job_end) begin
      started <= 1'b0;
      a_done <= 1'b0;
      b_done <= 1'b0;
    end else begin
      started <= started || start;
      a_done <= a_done || a_finish;
      b_done <= b_done || b_finish;
    end
  end

  // Drops
  assign a_drop = a_allowed && a_action.drop && a_beat_valid;
  assign b_drop = b_allowed && b_action.drop && b_beat_valid;

  assign a_beat_pop = a_send || a_drop;
  assign b_beat_pop = b_send || b_drop;
  assign a_action_pop = a_finish || (a_drop && a_beat_last);
  assign b_action_pop = b_finish || (b_drop && b_beat_last);

  // Forward word
  assign fwd_lane = job_head.lane;
  assign fwd_cmd_valid = start;
  assign fwd_cmd = job_head.cmd;
  assign fwd_a_valid = a_send;
  assign fwd_a_last = a_beat_last;
  assign fwd_a_error = a_beat_last && (a_beat_error || job_head.a_bad);
  assign fwd_b_valid = b_send;
  assign fwd_b_last = b_beat_last;
  assign fwd_b_error = b_beat_last && (b_beat_error || job_head.b_bad);

  // Count flags, one for each query parity
  logic [1:0] count_fault;
  logic a_count_fault;
  logic b_count_fault;
  logic a_clear;
  logic b_clear;
  logic close_now;

  assign a_count_fault = a_beat_pop && a_beat_error;
  assign b_count_fault = b_beat_pop && b_beat_error;
  assign a_clear = !a_action_valid || a_action.query != close_head.query;
  assign b_clear = !b_action_valid || b_action.query != close_head.query;
  assign close_now = close_valid && token_ready && a_clear && b_clear;
  assign close_pop = close_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_fault <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (close_now && close_head.query[0] == parity[0]) begin
          count_fault[parity] <= 1'b0;
        end else begin
          count_fault[parity] <= count_fault[parity]
            || (a_count_fault && a_action.query[0] == parity[0])
            || (b_count_fault && b_action.query[0] == parity[0]);
        end
      end
    end
  end

  always_comb begin
    token = {close_head.jobs_before, close_head.errors, close_head.tag};
    token[8 + ERR_COUNT] = count_fault[close_head.query[0]];
  end

  assign token_push = close_now;
  assign order_push = job_go;
  assign order_entry = {pair_query, choice};

  // Performance monitor: age of the later descriptor of each job
  logic [TIME_BITS-1:0] a_age;
  logic [TIME_BITS-1:0] b_age;
  logic [TIME_BITS-1:0] age;

  assign a_age = a_head_age;
  assign b_age = b_head_age;
  assign age = pair_case ? (a_age < b_age ? a_age : b_age) : (a_alone ? a_age : b_age);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= job_go;
    end
  end

  always_ff @(posedge clk) begin
    job_lane <= choice;
    job_age <= age;
  end

  // Counter events
  assign pair_event = go && pair_case;
  assign pass_event = job_go && !pair_case;
  assign drop_event = go && ((a_alone && !a_passes) || (b_alone && !b_passes));

  no_lost_close: assert property (@(posedge clk) disable iff (!rst_n)
    !(close_go && close_level == 2'd2));

endmodule
