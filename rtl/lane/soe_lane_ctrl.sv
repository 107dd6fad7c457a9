// Lane control runs one job at a time through load, compute, convert and
// drain, and steers each buffer to the unit that owns it in the phase. The
// command comes with the first beats, so the cycle that accepts it also
// writes and folds them, with the decoded command standing in for the job
// register. A result is published through the lane's status slot and drained
// one beat for every credit that leaves the chain's delay line. A converted
// result is published while the converter still runs, once a bound on the
// converter's cycles shows that the drain can no longer overtake it.
module soe_lane_ctrl
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Forward chain
  input  logic command_arrive,
  input  lane_cmd_t command,
  input  logic a_hit,
  input  logic a_last,
  input  logic a_error,
  input  logic b_hit,
  input  logic b_last,
  input  logic b_error,
  input  logic b_only,
  input  logic [255:0] a_data,
  input  logic [255:0] b_data,
  input  logic [7:0] a_over,
  input  logic [7:0] b_over,
  input  logic credit_take,
  input  logic release_hit,

  // Return chain
  output logic beat_valid,
  output logic beat_first,
  output logic beat_last,
  output result_desc_t beat_desc,
  output logic [255:0] beat_data,
  output lane_status_t status,

  // Buffers
  output logic a_enable,
  output logic a_write,
  output logic [7:0] a_address,
  output logic [255:0] a_write_data,
  input  logic [255:0] a_read_data,
  output logic b_enable,
  output logic b_write,
  output logic [7:0] b_address,
  output logic [255:0] b_write_data,
  input  logic [255:0] b_read_data,
  output logic r_enable,
  output logic r_write,
  output logic [7:0] r_address,
  output logic [255:0] r_write_data,
  input  logic [255:0] r_read_data,

  // Array merge unit
  output logic merge_start,
  output logic [1:0] merge_mode,
  output logic [12:0] merge_count0,
  output logic [12:0] merge_count1,
  input  logic merge_rd0_en,
  input  logic [7:0] merge_rd0_addr,
  output logic [255:0] merge_rd0_data,
  input  logic merge_rd1_en,
  input  logic [7:0] merge_rd1_addr,
  output logic [255:0] merge_rd1_data,
  input  logic merge_wr_en,
  input  logic [7:0] merge_wr_addr,
  input  logic [255:0] merge_wr_data,
  input  logic merge_done,
  input  logic [12:0] merge_cardinality,
  input  logic [8:0] merge_beats,

  // Bitmap and run unit
  output logic unit_load_start,
  output logic unit_load_valid,
  output logic [7:0] unit_load_index,
  output logic [255:0] unit_load_a,
  output logic [255:0] unit_load_b,
  output logic unit_load_write,
  output logic unit_load_last,
  output logic [1:0] unit_load_op,
  output logic unit_load_runs,
  output logic [12:0] unit_load_count,
  output logic unit_stream_start,
  output logic [1:0] unit_op,
  output logic [1:0] unit_a_type,
  output logic [1:0] unit_b_type,
  output logic [12:0] unit_a_count,
  output logic [12:0] unit_b_count,
  input  logic unit_rd_a_en,
  input  logic [7:0] unit_rd_a_addr,
  output logic [255:0] unit_rd_a_data,
  input  logic unit_rd_b_en,
  input  logic [7:0] unit_rd_b_addr,
  output logic [255:0] unit_rd_b_data,
  input  logic unit_wr_en,
  input  logic [7:0] unit_wr_addr,
  input  logic [255:0] unit_wr_data,
  input  logic unit_done,
  input  logic [16:0] unit_cardinality,
  input  logic [15:0] unit_runs,
  input  logic [7:0] unit_first_word,
  input  logic [7:0] unit_last_word,
  input  logic [11:0] unit_value_cycles,
  input  logic [12:0] unit_run_cycles,

  // Type converter
  output logic convert_start,
  output logic convert_to_runs,
  output logic [16:0] convert_cardinality,
  output logic [15:0] convert_runs,
  input  logic convert_rd_en,
  input  logic [7:0] convert_rd_addr,
  output logic [255:0] convert_rd_data,
  input  logic convert_wr_en,
  input  logic [7:0] convert_wr_addr,
  input  logic [255:0] convert_wr_data,
  input  logic convert_done,
  input  logic [8:0] convert_beats
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    COMPUTE,
    DECIDE,
    CONVERT,
    PUBLISH,
    DRAIN,
    RELEASE
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // Command decode
  logic cmd_pair;
  logic cmd_pass_b;
  logic cmd_a_array;
  logic cmd_a_bitmap;
  logic cmd_b_array;
  logic cmd_b_bitmap;
  logic cmd_merge_arrays;
  logic cmd_probe;
  logic cmd_probe_swapped;
  logic cmd_fold;
  logic cmd_count;
  logic cmd_merge;
  logic cmd_first_in_b;
  logic [1:0] cmd_first_type;
  logic [12:0] cmd_first_count;

  assign cmd_pair = command.job == JOB_PAIR;
  assign cmd_pass_b = command.job == JOB_PASS_B;
  assign cmd_a_array = command.a_type == TYPE_ARRAY;
  assign cmd_a_bitmap = command.a_type == TYPE_BITMAP;
  assign cmd_b_array = command.b_type == TYPE_ARRAY;
  assign cmd_b_bitmap = command.b_type == TYPE_BITMAP;
  assign cmd_merge_arrays = cmd_pair && cmd_a_array && cmd_b_array && command.op != OP_OR;
  assign cmd_probe = cmd_pair && cmd_a_array && cmd_b_bitmap && command.op != OP_OR;
  assign cmd_probe_swapped = cmd_pair && cmd_a_bitmap && cmd_b_array && command.op == OP_AND;
  assign cmd_merge = cmd_merge_arrays || cmd_probe || cmd_probe_swapped;
  assign cmd_fold = cmd_pair && cmd_a_bitmap && cmd_b_bitmap;
  assign cmd_first_in_b = cmd_pass_b || cmd_probe_swapped;
  assign cmd_first_type = cmd_first_in_b ? command.b_type : command.a_type;
  assign cmd_first_count = cmd_first_in_b ? command.b_count : command.a_count;
  assign cmd_count = !cmd_pair && (cmd_first_type == TYPE_BITMAP || cmd_first_type == TYPE_RUN);

  // Beats of a passed container, from its count
  logic [8:0] cmd_pass_beats;

  always_comb begin
    if (cmd_first_type == TYPE_ARRAY) begin
      cmd_pass_beats = cmd_first_count == '0 ? 9'd1 : 9'({cmd_first_count + 13'd15} >> 4);
    end else if (cmd_first_type == TYPE_RUN) begin
      cmd_pass_beats = cmd_first_count == '0 ? 9'd1 : 9'({cmd_first_count + 13'd7} >> 3);
    end else begin
      cmd_pass_beats = 9'd256;
    end
  end

  // Job register
  logic [15:0] job_key;
  logic [7:0] job_tag;
  logic [1:0] job_op;
  logic [1:0] first_type;
  logic [12:0] first_count;
  logic [1:0] second_type;
  logic [12:0] second_count;
  logic [8:0] pass_beats;
  logic first_in_b;
  logic method_pass;
  logic method_fold;
  logic method_count;
  logic method_merge;
  logic method_stream;
  logic [1:0] job_merge_mode;
  logic runs_allowed;
  logic a_runs;
  logic b_runs;
  logic accept;

  assign accept = command_arrive && phase == IDLE;

  always_ff @(posedge clk) begin
    if (accept) begin
      job_key <= command.key;
      job_tag <= command.tag;
      job_op <= command.op;
      first_type <= cmd_first_type;
      first_count <= cmd_first_count;
      second_type <= cmd_first_in_b ? command.a_type : command.b_type;
      second_count <= cmd_first_in_b ? command.a_count : command.b_count;
      pass_beats <= cmd_pass_beats;
      job_merge_mode <= {!cmd_merge_arrays, command.op == OP_ANDNOT};
      runs_allowed <= command.a_type == TYPE_RUN && command.b_type == TYPE_RUN && command.op == OP_AND;
      a_runs <= command.a_type == TYPE_RUN;
      b_runs <= command.b_type == TYPE_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_in_b <= 1'b0;
      method_pass <= 1'b0;
      method_fold <= 1'b0;
      method_count <= 1'b0;
      method_merge <= 1'b0;
      method_stream <= 1'b0;
    end else if (accept) begin
      first_in_b <= cmd_first_in_b;
      method_pass <= !cmd_pair;
      method_fold <= cmd_fold;
      method_count <= cmd_count;
      method_merge <= cmd_merge;
      method_stream <= cmd_pair && !cmd_fold && !cmd_merge;
    end
  end

  // Job view, with the decoded command in the accept cycle
  logic job_first_in_b;
  logic job_pass;
  logic job_fold;
  logic job_count;
  logic job_merge;
  logic job_stream;

  assign job_first_in_b = accept ? cmd_first_in_b : first_in_b;
  assign job_pass = accept ? !cmd_pair : method_pass;
  assign job_fold = accept ? cmd_fold : method_fold;
  assign job_count = accept ? cmd_count : method_count;
  assign job_merge = accept ? cmd_merge : method_merge;
  assign job_stream = accept ? cmd_pair && !cmd_fold && !cmd_merge : method_stream;

  // Load tracking
  // The accept cycle is the first load cycle, so the job's starting state
  // bypasses the registers in it.
  phase_t phase_now;
  logic a_open;
  logic b_open;
  logic a_open_now;
  logic b_open_now;
  logic a_open_next;
  logic b_open_next;
  logic bad;
  logic bad_now;
  logic bad_next;
  logic loading;
  logic loading_now;
  logic [7:0] a_load_address;
  logic [7:0] b_load_address;

  assign phase_now = accept ? LOAD : phase;
  assign a_open_now = accept ? !cmd_pass_b : a_open;
  assign b_open_now = accept ? cmd_pair || cmd_pass_b : b_open;
  assign bad_now = bad && !accept;
  assign loading_now = accept ? cmd_fold || cmd_count : loading;

  assign a_open_next = a_open_now && !(a_hit && a_last);
  assign b_open_next = b_open_now && !(b_hit && b_last);
  // A beat on a closed side, or bitmap beats that leave lockstep, spoil the job
  assign bad_next = bad_now
                  || (a_hit && (a_error || !a_open_now))
                  || (b_hit && (b_error || !b_open_now))
                  || (job_fold && (a_hit != b_hit || (a_hit && a_last != b_last)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_open <= 1'b0;
      b_open <= 1'b0;
      bad <= 1'b0;
      loading <= 1'b0;
      a_load_address <= '0;
      b_load_address <= '0;
    end else begin
      if (phase_now == LOAD) begin
        a_open <= a_open_next;
        b_open <= b_open_next;
        bad <= bad_next;
        loading <= loading_now && !(unit_load_valid && unit_load_last) && phase_next == LOAD;
        if (a_hit) begin
          a_load_address <= a_load_address + 8'd1;
        end
        if (b_hit) begin
          b_load_address <= b_load_address + 8'd1;
        end
      end else begin
        a_load_address <= '0;
        b_load_address <= '0;
      end
    end
  end

  // Engine figures
  logic figures_ready;
  logic small_result;
  logic runs_smaller;
  logic convert_runs_choice;

  assign small_result = unit_cardinality <= 17'd4096;
  assign runs_smaller = small_result ? {unit_runs, 1'b0} < unit_cardinality : unit_runs < 16'd2048;
  assign convert_runs_choice = runs_allowed && runs_smaller;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      figures_ready <= 1'b0;
    end else if (accept) begin
      figures_ready <= 1'b0;
    end else if (merge_done || unit_done) begin
      figures_ready <= 1'b1;
    end
  end

  // Converted result
  // The converter writes at most one beat a cycle, so the drain stays behind
  // it if the last beat does. Its cycles are bounded by the unit's word
  // figures, and the allowance covers the converter's pipeline and the
  // holding register, less the six cycles that a credit takes at least.
  localparam int PUBLISH_ALLOWANCE = 8;

  logic [8:0] plan_beats;
  logic [13:0] plan_bound;
  logic [13:0] plan_wait;
  logic [13:0] publish_wait;
  logic [8:0] converted_beats;

  always_comb begin
    if (convert_runs_choice) begin
      plan_beats = 9'((17'(unit_runs) + 17'd7) >> 3);
      plan_bound = 14'(unit_last_word - unit_first_word) + 14'd1 + 14'(unit_run_cycles);
    end else begin
      plan_beats = 9'((unit_cardinality + 17'd15) >> 4);
      plan_bound = 14'(unit_last_word - unit_first_word) + 14'd1 + 14'(unit_value_cycles);
    end
    plan_wait = plan_bound + 14'(PUBLISH_ALLOWANCE) - 14'(plan_beats);
    if (plan_bound + 14'(PUBLISH_ALLOWANCE) < 14'(plan_beats)) begin
      plan_wait = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      publish_wait <= '0;
    end else if (phase == DECIDE) begin
      publish_wait <= plan_wait;
    end else if (phase == CONVERT && publish_wait != '0) begin
      publish_wait <= publish_wait - 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DECIDE) begin
      converted_beats <= plan_beats;
    end
  end

  // Result
  logic converted;
  logic to_runs;
  logic [1:0] result_type;
  logic [16:0] result_cardinality;
  logic [8:0] result_beats;
  logic [1:0] publish_type;
  logic [16:0] publish_cardinality;
  logic [8:0] publish_beats;
  logic publish_empty;
  logic [15:0] publish_last_mask;
  logic [15:0] last_mask;
  logic [4:0] pass_last_slots;

  always_comb begin
    if (method_pass) begin
      publish_type = first_type;
      if (first_type == TYPE_ARRAY) begin
        publish_cardinality = {4'd0, first_count};
      end else if (method_count) begin
        publish_cardinality = unit_cardinality;
      end else begin
        publish_cardinality = '0;
      end
      publish_beats = pass_beats;
    end else if (method_merge) begin
      publish_type = TYPE_ARRAY;
      publish_cardinality = {4'd0, merge_cardinality};
      publish_beats = merge_beats;
    end else if (converted) begin
      publish_type = to_runs ? TYPE_RUN : TYPE_ARRAY;
      publish_cardinality = unit_cardinality;
      publish_beats = converted_beats;
    end else begin
      publish_type = TYPE_BITMAP;
      publish_cardinality = unit_cardinality;
      publish_beats = 9'd256;
    end
    publish_empty = bad || publish_cardinality == '0;
  end

  // Padding slots of a passed array or run list are cleared on the way out
  always_comb begin
    pass_last_slots = 5'd16;
    if (method_pass && first_type == TYPE_ARRAY && first_count[3:0] != 4'd0) begin
      pass_last_slots = {1'b0, first_count[3:0]};
    end else if (method_pass && first_type == TYPE_RUN && first_count[2:0] != 3'd0) begin
      pass_last_slots = {1'b0, first_count[2:0], 1'b0};
    end
    for (int slot = 0; slot < 16; slot++) begin
      publish_last_mask[slot] = 5'(slot) < pass_last_slots;
    end
  end

  // R words written in this job
  // The word stream leaves the words that no operand meets unwritten, so
  // the drain and the converter read those as zero.
  logic [255:0] r_written;
  logic convert_word_written;

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      r_written <= '0;
    end else if (r_write) begin
      r_written[r_address] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    convert_word_written <= r_written[convert_rd_addr];
  end

  // Drain state
  logic drain_open;
  logic drain_a;
  logic drain_b;
  logic drain_r;
  logic drain_converted;
  logic take;
  logic take_last;
  logic first_pending;
  logic [7:0] drain_address;
  logic [8:0] remaining;
  logic [15:0] select_a;
  logic [15:0] select_b;
  logic select_r;
  logic loaded_last;

  // Phase sequencing
  logic load_complete;
  logic job_done;

  assign load_complete = !a_open_next && !b_open_next;
  assign job_done = (phase == DRAIN && (loaded_last || release_hit)) || (phase == RELEASE && release_hit);

  always_comb begin
    phase_next = phase_now;
    case (phase_now)
      LOAD: begin
        if (load_complete) begin
          if (bad_next || (job_pass && !job_count)) begin
            phase_next = PUBLISH;
          end else begin
            phase_next = COMPUTE;
          end
        end
      end
      COMPUTE: begin
        if (figures_ready || merge_done || unit_done) begin
          if (method_fold || method_stream) begin
            phase_next = DECIDE;
          end else begin
            phase_next = PUBLISH;
          end
        end
      end
      DECIDE: begin
        if (unit_cardinality != '0 && (small_result || convert_runs_choice)) begin
          phase_next = CONVERT;
        end else begin
          phase_next = PUBLISH;
        end
      end
      CONVERT: begin
        if (publish_wait == '0) begin
          phase_next = PUBLISH;
        end
      end
      PUBLISH: begin
        if (publish_empty) begin
          phase_next = RELEASE;
        end else begin
          phase_next = DRAIN;
        end
      end
      default: begin
        phase_next = phase_now;
      end
    endcase
    if (job_done) begin
      phase_next = IDLE;
    end
  end

  // Start pulses
  logic merge_start_pulse;
  logic stream_start_pulse;
  logic convert_start_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      merge_start_pulse <= 1'b0;
      stream_start_pulse <= 1'b0;
      convert_start_pulse <= 1'b0;
      converted <= 1'b0;
      to_runs <= 1'b0;
    end else begin
      phase <= phase_next;
      merge_start_pulse <= phase_now == LOAD && phase_next == COMPUTE && job_merge;
      stream_start_pulse <= phase_now == LOAD && phase_next == COMPUTE && job_stream;
      convert_start_pulse <= phase == DECIDE && phase_next == CONVERT;
      if (accept) begin
        converted <= 1'b0;
      end else if (phase == DECIDE) begin
        converted <= phase_next == CONVERT;
        to_runs <= convert_runs_choice;
      end
    end
  end

  // Buffer owners
  logic own_load;
  logic own_merge;
  logic own_merge_ab;
  logic own_merge_ba;
  logic own_stream;
  logic own_unit_r;
  logic own_convert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_load <= 1'b1;
      own_merge <= 1'b0;
      own_merge_ab <= 1'b0;
      own_merge_ba <= 1'b0;
      own_stream <= 1'b0;
      own_unit_r <= 1'b1;
      own_convert <= 1'b0;
    end else begin
      own_load <= phase_next == IDLE || phase_next == LOAD;
      own_merge <= phase_next == COMPUTE && job_merge;
      own_merge_ab <= phase_next == COMPUTE && job_merge && !job_first_in_b;
      own_merge_ba <= phase_next == COMPUTE && job_merge && job_first_in_b;
      own_stream <= phase_next == COMPUTE && job_stream;
      own_unit_r <= phase_next == IDLE || phase_next == LOAD || phase_next == DECIDE
                    || (phase_next == COMPUTE && !job_merge);
      own_convert <= phase_next == CONVERT || (own_convert && !convert_done);
    end
  end

  // Drain
  assign take = credit_take && drain_open;
  assign take_last = remaining == 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_open <= 1'b0;
      drain_a <= 1'b0;
      drain_b <= 1'b0;
      drain_r <= 1'b0;
      drain_converted <= 1'b0;
      first_pending <= 1'b0;
      drain_address <= '0;
      remaining <= '0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      select_a <= '0;
      select_b <= '0;
      select_r <= 1'b0;
      loaded_last <= 1'b0;
    end else begin
      if (phase == PUBLISH) begin
        drain_open <= !publish_empty;
        drain_a <= !publish_empty && method_pass && !first_in_b;
        drain_b <= !publish_empty && method_pass && first_in_b;
        drain_r <= !publish_empty && !converted && !method_pass;
        drain_converted <= !publish_empty && converted;
        first_pending <= 1'b1;
        drain_address <= '0;
        remaining <= publish_beats;
      end else if ((take && take_last) || release_hit) begin
        drain_open <= 1'b0;
        drain_a <= 1'b0;
        drain_b <= 1'b0;
        drain_r <= 1'b0;
        drain_converted <= 1'b0;
      end
      if (take) begin
        first_pending <= 1'b0;
        drain_address <= drain_address + 8'd1;
        remaining <= remaining - 9'd1;
      end

      // Read stage, aligned with the buffer's output
      beat_valid <= take;
      beat_first <= take && first_pending;
      beat_last <= take && take_last;
      select_a <= {16{take && (drain_a || (drain_converted && !drain_address[0]))}} & (take_last ? last_mask : '1);
      select_b <= {16{take && (drain_b || (drain_converted && drain_address[0]))}} & (take_last ? last_mask : '1);
      select_r <= take && drain_r && r_written[drain_address];
      loaded_last <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PUBLISH) begin
      result_type <= publish_type;
      result_cardinality <= publish_cardinality;
      last_mask <= publish_last_mask;
    end
  end

  assign beat_desc.tag = job_tag;
  assign beat_desc.zero_hi = '0;
  assign beat_desc.beats = result_beats;
  assign beat_desc.zero_mid = '0;
  assign beat_desc.cardinality = result_cardinality;
  assign beat_desc.zero_lo = '0;
  assign beat_desc.ctype = result_type;
  assign beat_desc.key = job_key;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      beat_data[16 * slot +: 16] = (a_read_data[16 * slot +: 16] & {16{select_a[slot]}})
                                 | (b_read_data[16 * slot +: 16] & {16{select_b[slot]}})
                                 | (r_read_data[16 * slot +: 16] & {16{select_r}});
    end
  end

  // Status slot
  logic write_toggle;
  logic done_toggle;
  logic ready_toggle;

  assign status.write_toggle = write_toggle ^ accept;
  assign status.done_toggle = done_toggle ^ job_done;
  assign status.ready_toggle = ready_toggle ^ (phase == PUBLISH);
  assign status.beats = phase == PUBLISH ? (publish_empty ? 9'd0 : publish_beats) : result_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_toggle <= 1'b0;
      done_toggle <= 1'b0;
      ready_toggle <= 1'b0;
      result_beats <= '0;
    end else begin
      write_toggle <= status.write_toggle;
      done_toggle <= status.done_toggle;
      ready_toggle <= status.ready_toggle;
      result_beats <= status.beats;
    end
  end

  // Engine controls
  assign merge_start = merge_start_pulse;
  assign merge_mode = job_merge_mode;
  assign merge_count0 = first_count;
  assign merge_count1 = second_count;

  assign unit_load_start = accept && (cmd_fold || cmd_count);
  assign unit_load_valid = loading_now && (job_fold ? a_hit && b_hit : (job_first_in_b ? b_hit : a_hit));
  assign unit_load_last = job_fold ? a_last || b_last : (job_first_in_b ? b_last : a_last);
  assign unit_load_index = job_first_in_b ? b_load_address : a_load_address;
  // The beat's own valid bits pick the side, which is the job's for every
  // well-formed job, so that the wide select does not wait for the lane
  // decode
  assign unit_load_a = b_only ? b_data : a_data;
  assign unit_load_b = b_data;
  assign unit_load_write = job_fold;
  assign unit_stream_start = stream_start_pulse;
  assign unit_load_op = cmd_pair ? command.op : 2'd3;
  assign unit_load_runs = !cmd_pair && cmd_first_type == TYPE_RUN;
  assign unit_load_count = cmd_first_count;
  assign unit_op = method_pass ? 2'd3 : job_op;
  assign unit_a_type = first_type;
  assign unit_b_type = second_type;
  assign unit_a_count = first_count;
  assign unit_b_count = second_count;

  assign convert_start = convert_start_pulse;
  assign convert_to_runs = to_runs;
  assign convert_cardinality = unit_cardinality;
  assign convert_runs = unit_runs;

  // Converted beats
  // Beat k goes to A when k is even and to B when odd, at address k / 2,
  // while the drain reads behind it. A beat that meets a drain read of its
  // buffer waits one cycle in that buffer's holding register. The drain
  // reads beats in order, so its next read, and the converter's next beat,
  // use the other buffer. Each buffer has its own register, so that the
  // held beat stays beside the buffer's pins.
  logic convert_to_a;
  logic convert_to_b;
  logic drain_read_a;
  logic drain_read_b;
  logic convert_write_a;
  logic convert_write_b;
  logic hold_write_a;
  logic hold_write_b;
  logic [7:0] hold_a_address;
  logic [7:0] hold_b_address;
  logic [255:0] hold_a_data;
  logic [255:0] hold_b_data;
  logic [7:0] convert_address;
  logic [7:0] drain_half_address;

  assign convert_to_a = convert_wr_en && own_convert && !convert_wr_addr[0];
  assign convert_to_b = convert_wr_en && own_convert && convert_wr_addr[0];
  assign drain_read_a = credit_take && drain_converted && !drain_address[0];
  assign drain_read_b = credit_take && drain_converted && drain_address[0];
  assign convert_write_a = convert_to_a && !drain_read_a;
  assign convert_write_b = convert_to_b && !drain_read_b;
  assign convert_address = {1'b0, convert_wr_addr[7:1]};
  assign drain_half_address = {1'b0, drain_address[7:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_write_a <= 1'b0;
      hold_write_b <= 1'b0;
    end else begin
      hold_write_a <= convert_to_a && drain_read_a;
      hold_write_b <= convert_to_b && drain_read_b;
    end
  end

  always_ff @(posedge clk) begin
    if (convert_to_a) begin
      hold_a_address <= convert_address;
      hold_a_data <= convert_wr_data;
    end
    if (convert_to_b) begin
      hold_b_address <= convert_address;
      hold_b_data <= convert_wr_data;
    end
  end

  // Run lists are stored with every run cut at 65,535, so that a passed run
  // list leaves as a result must. The chain register flags the runs that
  // pass 65,535 a cycle ahead, so that only a select sits in front of the
  // buffers' data pins.
  function automatic logic [255:0] cut_runs(input logic [255:0] beat, input logic [7:0] over);
    for (int run = 0; run < 8; run++) begin
      cut_runs[32 * run +: 16] = beat[32 * run +: 16];
      cut_runs[32 * run + 16 +: 16] = over[run] ? ~beat[32 * run +: 16] : beat[32 * run + 16 +: 16];
    end
  endfunction

  logic a_runs_now;
  logic b_runs_now;
  logic [255:0] a_load_data;
  logic [255:0] b_load_data;

  assign a_runs_now = accept ? command.a_type == TYPE_RUN : a_runs;
  assign b_runs_now = accept ? command.b_type == TYPE_RUN : b_runs;
  assign a_load_data = cut_runs(a_data, a_over & {8{a_runs_now}});
  assign b_load_data = cut_runs(b_data, b_over & {8{b_runs_now}});

  // Buffer steering
  // Every port is an AND-OR of the owners' flip-flops, one level in front of
  // the macro pins. During a converted drain the converter, the holding
  // register and the drain take turns, one of them a cycle on each buffer.
  assign a_enable = (a_hit && own_load)
                  || (merge_rd0_en && own_merge_ab)
                  || (merge_rd1_en && own_merge_ba)
                  || (unit_rd_a_en && own_stream)
                  || convert_write_a
                  || hold_write_a
                  || drain_read_a
                  || (credit_take && drain_a);
  assign a_write = (a_hit && own_load) || convert_write_a || hold_write_a;
  assign a_address = (a_load_address & {8{own_load}})
                   | (merge_rd0_addr & {8{own_merge_ab}})
                   | (merge_rd1_addr & {8{own_merge_ba}})
                   | (unit_rd_a_addr & {8{own_stream}})
                   | (convert_address & {8{convert_write_a}})
                   | (hold_a_address & {8{hold_write_a}})
                   | (drain_half_address & {8{drain_read_a}})
                   | (drain_address & {8{drain_a}});
  assign a_write_data = own_convert ? (hold_write_a ? hold_a_data : convert_wr_data) : a_load_data;

  assign b_enable = (b_hit && own_load)
                  || (merge_rd1_en && own_merge_ab)
                  || (merge_rd0_en && own_merge_ba)
                  || (unit_rd_b_en && own_stream)
                  || convert_write_b
                  || hold_write_b
                  || drain_read_b
                  || (credit_take && drain_b);
  assign b_write = (b_hit && own_load) || convert_write_b || hold_write_b;
  assign b_address = (b_load_address & {8{own_load}})
                   | (merge_rd1_addr & {8{own_merge_ab}})
                   | (merge_rd0_addr & {8{own_merge_ba}})
                   | (unit_rd_b_addr & {8{own_stream}})
                   | (convert_address & {8{convert_write_b}})
                   | (hold_b_address & {8{hold_write_b}})
                   | (drain_half_address & {8{drain_read_b}})
                   | (drain_address & {8{drain_b}});
  assign b_write_data = own_convert ? (hold_write_b ? hold_b_data : convert_wr_data) : b_load_data;

  assign r_enable = (unit_wr_en && own_unit_r)
                  || (merge_wr_en && own_merge)
                  || (convert_rd_en && own_convert)
                  || (credit_take && drain_r);
  assign r_write = (unit_wr_en && own_unit_r) || (merge_wr_en && own_merge);
  assign r_address = (unit_wr_addr & {8{own_unit_r}})
                   | (merge_wr_addr & {8{own_merge}})
                   | (convert_rd_addr & {8{own_convert}})
                   | (drain_address & {8{drain_r}});
  assign r_write_data = own_merge ? merge_wr_data : unit_wr_data;

  assign merge_rd0_data = first_in_b ? b_read_data : a_read_data;
  assign merge_rd1_data = first_in_b ? a_read_data : b_read_data;
  assign unit_rd_a_data = a_read_data;
  assign unit_rd_b_data = b_read_data;
  assign convert_rd_data = r_read_data & {256{convert_word_written}};

  // Protocol checks
  // The dispatcher sends a job only to a free lane, and the collector
  // credits only a published result.
  job_only_when_free: assert property (@(posedge clk) disable iff (!rst_n)
    command_arrive |-> phase == IDLE);
  beats_only_while_loading: assert property (@(posedge clk) disable iff (!rst_n)
    (a_hit || b_hit) |-> phase_now == LOAD);
  credit_only_while_draining: assert property (@(posedge clk) disable iff (!rst_n)
    credit_take |-> drain_open);
  release_only_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    release_hit |-> phase == RELEASE);

  // The drain of a converted result reads only beats that are written, and
  // the converter ends before the job does, with the beats that were planned
  logic [8:0] converted_written;

  always_ff @(posedge clk) begin
    if (!rst_n || phase == DECIDE) begin
      converted_written <= '0;
    end else begin
      converted_written <= converted_written + 9'(convert_write_a || convert_write_b) + 9'(hold_write_a || hold_write_b);
    end
  end

  drain_behind_converter: assert property (@(posedge clk) disable iff (!rst_n)
    (drain_read_a || drain_read_b) |-> {1'b0, drain_address} < converted_written);
  converter_ends_first: assert property (@(posedge clk) disable iff (!rst_n)
    job_done |-> !own_convert);
  converted_beats_planned: assert property (@(posedge clk) disable iff (!rst_n)
    convert_done |-> convert_beats == converted_beats);

endmodule
