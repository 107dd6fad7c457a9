// Result collector. Lanes are drained in job order: once the head lane's
// ready toggle differs from our drained toggle, we send one credit a cycle
// while the result FIFO has room for every beat in flight, or one release
// credit for an empty result. A completion token follows its query's last
// credit down a delay line as long as the return trip, so the record counts
// close right after that query's last beat arrives.
module soe_collector
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Return chains, row 0 of each column
  input  ret_ctrl_t [1:0] return_ctrl,
  input  logic [1:0][BEAT_BITS-1:0] return_data,
  input  lane_status_t [1:0][ROWS-1:0] return_status,

  // Dispatcher
  input  logic order_push,
  input  logic [5:0] order_entry,
  input  logic token_push,
  input  logic [15:0] token,
  output logic token_ready,

  // Credits into the column heads
  output logic credit_valid,
  output logic [2:0] credit_lane,
  output logic credit_release,

  // Lane status as it arrives
  output logic [LANES-1:0] write_toggle,
  output logic [LANES-1:0] done_toggle,

  // Pins
  output logic res_desc_valid,
  input  logic res_desc_ready,
  output logic [63:0] res_desc,
  output logic res_valid,
  input  logic res_ready,
  output logic [BEAT_BITS-1:0] res_data,
  output logic res_last,
  output logic cmp_valid,
  input  logic cmp_ready,
  output logic [63:0] cmp_record,

  // Counter events
  output logic result_event,
  output logic query_event,
  output logic error_event
);

  localparam int DATA_DEPTH = RETURN_LATENCY + 1;
  localparam int DATA_SPACE = DATA_DEPTH + 1;
  localparam int DESC_DEPTH = 2;
  localparam int DESC_SPACE = DESC_DEPTH + 1;
  localparam int RECORD_DEPTH = 2;
  localparam int RECORD_SPACE = RECORD_DEPTH;
  localparam int TOKEN_DEPTH = 3;
  localparam int ORDER_DEPTH = 7;
  localparam int SEQUENCE_BITS = 5;
  localparam int SEQUENCE_LIMIT = 2 ** (SEQUENCE_BITS - 1) - 1;

  function automatic logic [2:0] lane_id_of(input logic [2:0] lane);
    lane_id_of = lane >= 3'd3 ? {1'b1, 2'(lane - 3'd3)} : {1'b0, lane[1:0]};
  endfunction

  // Status arrival registers
  lane_status_t [1:0][ROWS-1:0] status;
  logic [LANES-1:0] ready_toggle;
  logic [LANES-1:0][8:0] result_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= return_status;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_toggle[lane] = status[lane / ROWS][lane % ROWS].write_toggle;
      done_toggle[lane] = status[lane / ROWS][lane % ROWS].done_toggle;
      ready_toggle[lane] = status[lane / ROWS][lane % ROWS].ready_toggle;
      result_beats[lane] = status[lane / ROWS][lane % ROWS].beats;
    end
  end

  // Beats from the chains. At most one column carries a beat in a cycle, and
  // the FIFO entries it is written into are the collector's return register.
  // A beat arrives exactly RETURN_LATENCY cycles after its credit, so its
  // valid, first and last bits and its column are taken from a delay line of
  // the credits. Only the descriptor and the data come from the lanes, whose
  // outputs reach the band from the far ends of the columns.
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic right;
  } arrival_t;

  arrival_t [RETURN_LATENCY-1:0] beat_moving;
  arrival_t credit_beat;
  logic chain_valid;
  logic chain_first;
  logic chain_last;
  result_desc_t chain_desc;
  logic [BEAT_BITS-1:0] chain_beat;
  logic from_right;

  assign chain_valid = beat_moving[RETURN_LATENCY-1].valid;
  assign chain_first = beat_moving[RETURN_LATENCY-1].first;
  assign chain_last = beat_moving[RETURN_LATENCY-1].last;
  assign from_right = beat_moving[RETURN_LATENCY-1].right;
  assign chain_desc = from_right ? return_ctrl[1].desc : return_ctrl[0].desc;
  assign chain_beat = from_right ? return_data[1] : return_data[0];

  chain_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    (return_ctrl[0].valid || return_ctrl[1].valid) == chain_valid
    && (!chain_valid || return_ctrl[from_right].first == chain_first)
    && (!chain_valid || return_ctrl[from_right].last == chain_last));

  // Lane order FIFO
  logic order_valid;
  logic [2:0] order_query;
  logic [2:0] order_head;
  logic order_pop;
  logic [$clog2(ORDER_DEPTH + 2)-1:0] order_level;

  soe_fifo #(
    .WIDTH(6),
    .DEPTH(ORDER_DEPTH)
  ) order_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(order_push),
    .push_data(order_entry),
    .pop(order_pop),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(order_valid),
    .head_data({order_query, order_head}),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level(order_level)
  );

  // Completion tokens
  logic token_valid;
  logic [15:0] token_head;
  logic token_pop;
  logic [$clog2(TOKEN_DEPTH + 2)-1:0] token_level;

  soe_fifo #(
    .WIDTH(16),
    .DEPTH(TOKEN_DEPTH)
  ) token_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(token_push),
    .push_data(token),
    .pop(token_pop),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(token_valid),
    .head_data(token_head),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level(token_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_ready <= 1'b0;
    end else begin
      token_ready <= 32'(token_level) + 32'(token_push) < TOKEN_DEPTH + 1;
    end
  end

  // Credits
  logic [LANES-1:0] drained;
  logic active;
  logic [8:0] remaining;
  logic [3:0] beats_out;
  logic [2:0] results_out;
  logic [1:0] records_out;
  logic [3:0] popped;
  logic head_waiting;
  logic [8:0] head_beats;
  logic first_ok;
  logic release_credit;
  logic first_credit;
  logic next_credit;
  logic beat_credit;
  logic last_credit;
  logic beats_room;
  logic results_room;
  logic token_issue;
  logic [2:0] draining_query;
  logic head_in_turn;

  // Transfers at the pins, one edge late. The ready inputs reach only the
  // output registers and these flip-flops, so the counts of beats, results
  // and records out lag by one transfer, which the room checks take back.
  // Each pin is captured as it is, since a gate in front of the flip-flop
  // would let placement pull it away from the pin.
  logic beat_valid_seen;
  logic beat_ready_seen;
  logic beat_last_seen;
  logic desc_valid_seen;
  logic desc_ready_seen;
  logic record_valid_seen;
  logic record_ready_seen;
  logic record_error_seen;
  logic beat_taken;
  logic last_taken;
  logic desc_taken;
  logic record_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_seen <= 1'b0;
      beat_ready_seen <= 1'b0;
      beat_last_seen <= 1'b0;
      desc_valid_seen <= 1'b0;
      desc_ready_seen <= 1'b0;
      record_valid_seen <= 1'b0;
      record_ready_seen <= 1'b0;
      record_error_seen <= 1'b0;
    end else begin
      beat_valid_seen <= res_valid;
      beat_ready_seen <= res_ready;
      beat_last_seen <= res_last;
      desc_valid_seen <= res_desc_valid;
      desc_ready_seen <= res_desc_ready;
      record_valid_seen <= cmp_valid;
      record_ready_seen <= cmp_ready;
      record_error_seen <= cmp_record[11:8] != 4'd0;
    end
  end

  assign beat_taken = beat_valid_seen && beat_ready_seen;
  assign last_taken = beat_taken && beat_last_seen;
  assign desc_taken = desc_valid_seen && desc_ready_seen;
  assign record_taken = record_valid_seen && record_ready_seen;

  assign head_waiting = ready_toggle[order_head] != drained[order_head];
  assign head_beats = result_beats[order_head];
  assign beats_room = 32'(beats_out) < DATA_SPACE + 32'(beat_taken);
  assign results_room = 32'(results_out) < DESC_SPACE + 32'(desc_taken);

  // Lanes of the next query wait for the token of the one before; the token
  // may share a credit slot with the first credit after it
  assign head_in_turn = order_query == draining_query || (token_issue && order_query == draining_query + 1'b1);
  assign first_ok = order_valid && !active && head_waiting && head_in_turn;
  assign release_credit = first_ok && head_beats == 9'd0;
  assign first_credit = first_ok && head_beats != 9'd0 && beats_room && results_room;
  assign next_credit = active && beats_room;
  assign beat_credit = first_credit || next_credit;
  assign last_credit = release_credit
    || (first_credit && head_beats == 9'd1)
    || (next_credit && remaining == 9'd1);
  assign order_pop = last_credit;

  assign credit_valid = release_credit || beat_credit;
  assign credit_lane = lane_id_of(order_head);
  assign credit_release = release_credit;

  // A token leaves once every lane of its query has had its last credit. A
  // record may wait in storage behind an empty head register, so only the
  // storage counts as room for records.
  assign token_issue = token_valid && popped == token_head[15:12]
    && 32'(records_out) < RECORD_SPACE + 32'(record_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_query <= '0;
    end else if (token_issue) begin
      draining_query <= draining_query + 1'b1;
    end
  end

  assign token_pop = token_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
      active <= 1'b0;
      remaining <= '0;
      beats_out <= '0;
      results_out <= '0;
      records_out <= '0;
      popped <= '0;
    end else begin
      if (last_credit) begin
        drained[order_head] <= !drained[order_head];
      end
      if (first_credit) begin
        active <= head_beats != 9'd1;
        remaining <= head_beats - 9'd1;
      end else if (next_credit) begin
        active <= remaining != 9'd1;
        remaining <= remaining - 9'd1;
      end
      beats_out <= beats_out + 4'(beat_credit) - 4'(beat_taken);
      results_out <= results_out + 3'(first_credit) - 3'(desc_taken);
      records_out <= records_out + 2'(token_issue) - 2'(record_taken);
      popped <= popped + 4'(order_pop);
    end
  end

  // Beat credits in flight
  assign credit_beat.valid = beat_credit;
  assign credit_beat.first = first_credit;
  assign credit_beat.last = beat_credit && last_credit;
  assign credit_beat.right = credit_lane[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_moving <= '0;
    end else begin
      beat_moving <= {beat_moving[RETURN_LATENCY-2:0], credit_beat};
    end
  end

  // Token delay line, in step with the credits. Only the valid bit moves;
  // tag and flags wait in a FIFO that holds every token between issue and
  // record, since records_out bounds them.
  logic [RETURN_LATENCY:0] token_moving;
  logic token_here;
  logic [11:0] token_here_data;

  assign token_here = token_moving[RETURN_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_moving <= '0;
    end else begin
      token_moving <= {token_moving[RETURN_LATENCY-1:0], token_issue};
    end
  end

  soe_fifo #(
    .WIDTH(12),
    .DEPTH(RECORD_SPACE - 1)
  ) moving_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(token_issue),
    .push_data(token_head[11:0]),
    .pop(token_here),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(),
    .head_data(token_here_data),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level()
  );

  // Record counts; a token in the same slot as a beat comes before the beat
  logic result_here;
  logic [16:0] containers;
  logic [32:0] cardinality;
  logic [16:0] containers_sum;
  logic [32:0] cardinality_sum;
  logic [32:0] cardinality_here;
  logic [SEQUENCE_BITS-1:0] arrived;
  logic [16:0] result_cardinality;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_here <= 1'b0;
    end else begin
      result_here <= chain_valid && chain_first;
    end
  end

  always_ff @(posedge clk) begin
    result_cardinality <= chain_desc.cardinality;
  end

  assign cardinality_here = result_here ? 33'(result_cardinality) : 33'd0;
  assign containers_sum = containers + 17'(result_here);
  assign cardinality_sum = cardinality + cardinality_here;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      containers <= '0;
      cardinality <= '0;
      arrived <= '0;
    end else begin
      containers <= token_here ? 17'(result_here) : containers_sum;
      cardinality <= token_here ? cardinality_here : cardinality_sum;
      arrived <= arrived + SEQUENCE_BITS'(result_here);
    end
  end

  // Result descriptor output
  logic desc_peek_valid;

  soe_fifo #(
    .WIDTH(64),
    .DEPTH(DESC_DEPTH),
    .GATED(1'b1)
  ) desc_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(chain_valid && chain_first),
    .push_data(chain_desc),
    .pop(res_desc_valid),
    .pop_ready(res_desc_ready),
    .hold(1'b0),
    .head_valid(res_desc_valid),
    .head_data(res_desc),
    .head_load(),
    .peek_valid(desc_peek_valid),
    .peek_data(),
    .level()
  );

  // Result data output. The head register takes every beat, but res_valid
  // stays low on a first beat until its descriptor has been offered, so the
  // head counts as FIFO room even while it waits. desc_lead is the number of
  // descriptors offered less the first beats taken into the head. A
  // descriptor enters its FIFO with its first beat, so the lead is at most
  // the first beats in the data FIFO's storage, and a first beat waits in the
  // head only while the lead is -1.
  localparam int LEAD_BITS = $clog2(DATA_DEPTH + 1) + 1;

  logic data_head_valid;
  logic data_head_first;
  logic [BEAT_BITS+1:0] data_peek;
  logic data_peek_valid;
  logic signed [LEAD_BITS-1:0] desc_lead;

  soe_fifo #(
    .WIDTH(BEAT_BITS + 2),
    .DEPTH(DATA_DEPTH),
    .GATED(1'b1)
  ) data_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(chain_valid),
    .push_data({chain_first, chain_last, chain_beat}),
    .pop(res_valid),
    .pop_ready(res_ready),
    .hold(1'b0),
    .head_valid(data_head_valid),
    .head_data({data_head_first, res_last, res_data}),
    .head_load(),
    .peek_valid(data_peek_valid),
    .peek_data(data_peek),
    .level()
  );

  // Next state for each value of the two ready pins, which select between
  // them last, since they come late
  logic [1:0][1:0] valid_choice;
  logic [1:0][1:0][LEAD_BITS-1:0] lead_choice;

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      for (int desc_ready = 0; desc_ready < 2; desc_ready++) begin
        logic pop;
        logic load;
        logic desc_load;
        logic next_valid;
        logic next_first;
        logic signed [LEAD_BITS-1:0] lead;
        pop = res_valid && ready[0];
        load = (!data_head_valid || pop) && data_peek_valid;
        desc_load = (!res_desc_valid || desc_ready[0]) && desc_peek_valid;
        next_valid = load || (data_head_valid && !pop);
        next_first = load ? data_peek[BEAT_BITS + 1] : data_head_first;
        lead = desc_lead + LEAD_BITS'(desc_load) - LEAD_BITS'(load && data_peek[BEAT_BITS + 1]);
        lead_choice[ready][desc_ready] = lead;
        valid_choice[ready][desc_ready] = next_valid && !(next_first && lead < 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_lead <= '0;
      res_valid <= 1'b0;
    end else begin
      desc_lead <= lead_choice[res_ready][res_desc_ready];
      res_valid <= valid_choice[res_ready][res_desc_ready];
    end
  end

  // Completion record output, held until its query's results have left
  logic [SEQUENCE_BITS-1:0] descs_sent;
  logic [SEQUENCE_BITS-1:0] results_sent;
  completion_t record_entry;
  logic [SEQUENCE_BITS+63:0] record_peek;
  logic [SEQUENCE_BITS-1:0] record_after;
  logic [SEQUENCE_BITS-1:0] desc_distance;
  logic [SEQUENCE_BITS-1:0] result_distance;
  logic record_hold;
  logic record_peek_valid;
  logic [SEQUENCE_BITS-1:0] record_sequence_unused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descs_sent <= '0;
      results_sent <= '0;
    end else begin
      if (desc_taken) begin
        descs_sent <= descs_sent + 1'b1;
      end
      if (last_taken) begin
        results_sent <= results_sent + 1'b1;
      end
    end
  end

  assign record_entry.cardinality = cardinality;
  assign record_entry.containers = containers;
  assign record_entry.zero = '0;
  assign record_entry.errors = token_here_data[11:8];
  assign record_entry.tag = token_here_data[7:0];

  // A stored record is released once the counts of results sent reach its
  // own. It may then wait behind a record that the consumer has not taken
  // while later queries' results go on, so the counts run on past it without
  // bound. The release is kept in a flip-flop from the first cycle the
  // record is due, before the distances could wrap, until it is taken.
  logic record_load;
  logic record_released;
  logic record_due;

  assign record_after = record_peek[SEQUENCE_BITS+63:64];
  assign desc_distance = descs_sent - record_after;
  assign result_distance = results_sent - record_after;
  assign record_due = !desc_distance[SEQUENCE_BITS-1] && !result_distance[SEQUENCE_BITS-1];
  assign record_hold = !record_released && !record_due;

  always_ff @(posedge clk) begin
    if (!rst_n || record_load) begin
      record_released <= 1'b0;
    end else if (record_peek_valid && record_due) begin
      record_released <= 1'b1;
    end
  end

  soe_fifo #(
    .WIDTH(SEQUENCE_BITS + 64),
    .DEPTH(RECORD_DEPTH)
  ) record_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(token_here),
    .push_data({arrived, record_entry}),
    .pop(cmp_valid),
    .pop_ready(cmp_ready),
    .hold(record_hold),
    .head_valid(cmp_valid),
    .head_data({record_sequence_unused, cmp_record}),
    .head_load(record_load),
    .peek_valid(record_peek_valid),
    .peek_data(record_peek),
    .level()
  );

  // Counter events
  assign result_event = desc_taken;
  assign query_event = record_taken;
  assign error_event = record_taken && record_error_seen;

  lead_range: assert property (@(posedge clk) disable iff (!rst_n)
    desc_lead >= -1 && desc_lead <= DATA_DEPTH);

  // A record reaches the peek as it is stored, with neither count past it,
  // or behind one loaded in the cycle it fell due, when each count may have
  // moved one further. It is released in its first cycle due, so it waits
  // unreleased at most one past zero on the nearer count. With the two
  // counts at most SEQUENCE_LIMIT - 1 apart, the farther one can't wrap.
  record_release_window: assert property (@(posedge clk) disable iff (!rst_n)
    record_peek_valid && !record_released
    |-> $signed(result_distance) <= 1 || $signed(desc_distance) <= 1);

  counts_apart: assert property (@(posedge clk) disable iff (!rst_n)
    $signed(descs_sent - results_sent) <= SEQUENCE_LIMIT - 1
    && $signed(results_sent - descs_sent) <= SEQUENCE_LIMIT - 1);

  order_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(order_push && !order_pop && 32'(order_level) == ORDER_DEPTH + 1));

endmodule
