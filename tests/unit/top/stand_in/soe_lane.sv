// Behavioural stand-in for the lane partition, for the top smoke test. It keeps
// the chain timing of the specification (forward and return registers, the
// credit delay of 2 x (2 - row), status slots) and computes each result at
// once from the operand beats, publishing it after a delay that depends on
// the key so that lanes finish out of order.
module soe_lane
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic rst_out_n,
  input  logic [2:0] lane_id,
  input  logic [$bits(fwd_ctrl_t)-1:0] fwd_in_ctrl,
  input  logic [255:0] fwd_in_a_data,
  input  logic [255:0] fwd_in_b_data,
  output logic [$bits(fwd_ctrl_t)-1:0] fwd_out_ctrl,
  output logic [255:0] fwd_out_a_data,
  output logic [255:0] fwd_out_b_data,
  input  logic [$bits(ret_ctrl_t)-1:0] ret_in_ctrl,
  input  logic [255:0] ret_in_data,
  input  logic [3*$bits(lane_status_t)-1:0] ret_in_status,
  output logic [$bits(ret_ctrl_t)-1:0] ret_out_ctrl,
  output logic [255:0] ret_out_data,
  output logic [3*$bits(lane_status_t)-1:0] ret_out_status,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  assign scan_out = '0;

  logic lane_rst_n;
  logic [1:0] row;
  fwd_ctrl_t fin;
  fwd_ctrl_t freg;
  ret_ctrl_t rin;
  ret_ctrl_t rout;
  lane_status_t [2:0] status_in;
  lane_status_t [2:0] status_out;
  lane_status_t [2:0] status_passed;

  assign row = lane_id[1:0];
  assign fin = fwd_in_ctrl;
  assign fwd_out_ctrl = freg;
  assign rin = ret_in_ctrl;
  assign ret_out_ctrl = rout;
  assign status_in = ret_in_status;
  assign ret_out_status = status_out;
  assign rst_out_n = lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // A fixed publish delay keeps the result stream free of lane jitter
  bit fixed_delay;

  initial begin
    fixed_delay = $test$plusargs("fixed_lane_delay");
  end

  // Checks start after the first reset
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      checking <= 1'b1;
    end
  end

  // Forward register and hits
  logic command_hit;
  logic a_hit;
  logic b_hit;
  logic credit_hit;
  logic release_hit;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      freg <= '0;
      command_hit <= 1'b0;
      a_hit <= 1'b0;
      b_hit <= 1'b0;
      credit_hit <= 1'b0;
      release_hit <= 1'b0;
    end else begin
      freg <= fin;
      command_hit <= fin.cmd_valid && fin.lane == lane_id;
      a_hit <= fin.a_valid && fin.lane == lane_id;
      b_hit <= fin.b_valid && fin.lane == lane_id;
      credit_hit <= fin.credit_valid && fin.credit_lane == lane_id && !fin.credit_release;
      release_hit <= fin.credit_valid && fin.credit_lane == lane_id && fin.credit_release;
    end
    fwd_out_a_data <= fwd_in_a_data;
    fwd_out_b_data <= fwd_in_b_data;
  end

  // Job state
  logic [255:0] a_buffer [256];
  logic [255:0] b_buffer [256];
  logic [255:0] r_buffer [256];
  lane_cmd_t command;
  logic busy;
  logic a_need;
  logic b_need;
  logic a_end;
  logic b_end;
  logic bad;
  int a_beats;
  int b_beats;
  logic first_written;
  logic write_toggle;
  logic done_toggle;
  logic ready_toggle;
  logic [8:0] result_beats;
  result_desc_t result;
  int publish_wait;
  logic computed;
  logic published;
  int drain_index;
  logic [7:0] credit_pipe;
  logic done_pending;

  bit [65535:0] a_set;
  bit [65535:0] b_set;
  bit [65535:0] r_set;

  function automatic bit [65535:0] decode(input logic [1:0] ctype, input int count, input bit is_a);
    bit [65535:0] set;
    logic [255:0] beat;
    int start;
    int length;
    int last;
    set = '0;
    if (ctype == TYPE_BITMAP) begin
      for (int n = 0; n < 256; n++) begin
        beat = is_a ? a_buffer[n] : b_buffer[n];
        set[256*n +: 256] = beat;
      end
    end else if (ctype == TYPE_ARRAY) begin
      for (int i = 0; i < count; i++) begin
        beat = is_a ? a_buffer[i / 16] : b_buffer[i / 16];
        set[beat[16*(i%16) +: 16]] = 1'b1;
      end
    end else begin
      for (int i = 0; i < count; i++) begin
        beat = is_a ? a_buffer[i / 8] : b_buffer[i / 8];
        start = int'(beat[32*(i%8) +: 16]);
        length = int'(beat[32*(i%8) + 16 +: 16]);
        last = start + length > 65535 ? 65535 : start + length;
        for (int v = start; v <= last; v++) begin
          set[v] = 1'b1;
        end
      end
    end
    return set;
  endfunction

  function automatic int count_runs(input bit [65535:0] set);
    int runs;
    runs = 0;
    for (int v = 0; v < 65536; v++) begin
      if (set[v] && (v == 0 || !set[v-1])) begin
        runs++;
      end
    end
    return runs;
  endfunction

  task automatic encode(input logic [1:0] ctype, input bit [65535:0] set);
    int slot;
    int start;
    logic [255:0] beat;
    for (int n = 0; n < 256; n++) begin
      r_buffer[n] = '0;
    end
    if (ctype == TYPE_BITMAP) begin
      for (int n = 0; n < 256; n++) begin
        r_buffer[n] = set[256*n +: 256];
      end
      result_beats = 9'd256;
    end else if (ctype == TYPE_ARRAY) begin
      slot = 0;
      for (int v = 0; v < 65536; v++) begin
        if (set[v]) begin
          r_buffer[slot / 16][16*(slot%16) +: 16] = 16'(v);
          slot++;
        end
      end
      result_beats = 9'((slot + 15) / 16);
    end else begin
      slot = 0;
      start = 0;
      for (int v = 0; v < 65536; v++) begin
        if (set[v] && (v == 0 || !set[v-1])) begin
          start = v;
        end
        if (set[v] && (v == 65535 || !set[v+1])) begin
          r_buffer[slot / 8][32*(slot%8) +: 32] = {16'(v - start), 16'(start)};
          slot++;
        end
      end
      result_beats = 9'((slot + 7) / 8);
    end
  endtask

  task automatic compute();
    int cardinality;
    int runs;
    logic [1:0] ctype;
    bit run_form;
    result_beats = 9'd0;
    if (bad) begin
      return;
    end
    if (command.job == JOB_PAIR) begin
      a_set = decode(command.a_type, int'(command.a_count), 1'b1);
      b_set = decode(command.b_type, int'(command.b_count), 1'b0);
      case (command.op)
        OP_AND: r_set = a_set & b_set;
        OP_OR: r_set = a_set | b_set;
        default: r_set = a_set & ~b_set;
      endcase
      cardinality = $countones(r_set);
      if (cardinality == 0) begin
        return;
      end
      run_form = command.op == OP_AND && command.a_type == TYPE_RUN && command.b_type == TYPE_RUN;
      runs = run_form ? count_runs(r_set) : 0;
      if (run_form && 4 * runs < (cardinality <= 4096 ? 2 * cardinality : 8192)) begin
        ctype = TYPE_RUN;
      end else begin
        ctype = cardinality <= 4096 ? TYPE_ARRAY : TYPE_BITMAP;
      end
    end else begin
      if (command.job == JOB_PASS_A) begin
        ctype = command.a_type;
        r_set = decode(command.a_type, int'(command.a_count), 1'b1);
      end else begin
        ctype = command.b_type;
        r_set = decode(command.b_type, int'(command.b_count), 1'b0);
      end
      cardinality = $countones(r_set);
      if (cardinality == 0) begin
        return;
      end
    end
    if (ctype == TYPE_ARRAY && command.job != JOB_PAIR) begin
      // a passed array keeps its values and order as sent
      for (int n = 0; n < 256; n++) begin
        r_buffer[n] = '0;
      end
      for (int i = 0; i < cardinality; i++) begin
        r_buffer[i / 16][16*(i%16) +: 16] = command.job == JOB_PASS_A
          ? a_buffer[i / 16][16*(i%16) +: 16] : b_buffer[i / 16][16*(i%16) +: 16];
      end
      result_beats = 9'((cardinality + 15) / 16);
    end else begin
      encode(ctype, r_set);
    end
    result = '0;
    result.key = command.key;
    result.ctype = ctype;
    result.cardinality = 17'(cardinality);
    result.beats = result_beats;
    result.tag = command.tag;
  endtask

  // The credit comes out 6 - 2 x row edges after the forward register took it
  logic own_beat;
  int credit_stage;

  assign credit_stage = 4 - 2 * int'(row);
  assign own_beat = credit_pipe[credit_stage];

  logic [255:0] a_write_data;
  logic [255:0] b_write_data;

  assign a_write_data = fwd_out_a_data;
  assign b_write_data = fwd_out_b_data;

  always_ff @(posedge clk) begin
    int a_index;
    int b_index;
    if (!lane_rst_n) begin
      busy <= 1'b0;
      write_toggle <= 1'b0;
      done_toggle <= 1'b0;
      ready_toggle <= 1'b0;
      computed <= 1'b0;
      published <= 1'b0;
      first_written <= 1'b0;
      credit_pipe <= '0;
      done_pending <= 1'b0;
      drain_index <= 0;
      rout <= '0;
      status_passed <= '0;
    end else begin
      if (command_hit) begin
        if (busy && checking) begin
          $error("lane %0d: command while busy", lane_id);
        end
        busy <= 1'b1;
        command <= freg.cmd;
        a_need <= freg.cmd.job != JOB_PASS_B;
        b_need <= freg.cmd.job != JOB_PASS_A;
        a_end <= 1'b0;
        b_end <= 1'b0;
        bad <= 1'b0;
        a_beats <= 0;
        b_beats <= 0;
        first_written <= 1'b0;
        computed <= 1'b0;
        published <= 1'b0;
        drain_index <= 0;
      end
      a_index = command_hit ? 0 : a_beats;
      b_index = command_hit ? 0 : b_beats;
      if ((a_hit || b_hit) && (!first_written || command_hit)) begin
        write_toggle <= !write_toggle;
        first_written <= 1'b1;
      end
      if (a_hit) begin
        if (a_index < 256) begin
          a_buffer[a_index] <= a_write_data;
        end
        a_beats <= a_index + 1;
        if (freg.a_last) begin
          a_end <= 1'b1;
          if (freg.a_error) begin
            bad <= 1'b1;
          end
        end
      end
      if (b_hit) begin
        if (b_index < 256) begin
          b_buffer[b_index] <= b_write_data;
        end
        b_beats <= b_index + 1;
        if (freg.b_last) begin
          b_end <= 1'b1;
          if (freg.b_error) begin
            bad <= 1'b1;
          end
        end
      end

      if (busy && !computed && (a_end || !a_need) && (b_end || !b_need) && !a_hit && !b_hit) begin
        compute();
        computed <= 1'b1;
        publish_wait <= fixed_delay ? 40 : 8 + int'(command.key % 16'd23) * 3 + a_beats / 4;
      end
      if (computed && !published) begin
        if (publish_wait == 0) begin
          published <= 1'b1;
          ready_toggle <= !ready_toggle;
        end else begin
          publish_wait <= publish_wait - 1;
        end
      end

      // Drain
      credit_pipe <= {credit_pipe[6:0], credit_hit};
      if (release_hit) begin
        if (checking && (!published || result_beats != 0)) begin
          $error("lane %0d: release without an empty result", lane_id);
        end
        done_toggle <= !done_toggle;
        busy <= 1'b0;
      end
      if (done_pending) begin
        done_pending <= 1'b0;
        done_toggle <= !done_toggle;
        busy <= 1'b0;
      end

      // Return register
      if (own_beat) begin
        if (rin.valid && checking) begin
          $error("lane %0d: return slot taken", lane_id);
        end
        rout.valid <= 1'b1;
        rout.first <= drain_index == 0;
        rout.last <= drain_index == int'(result_beats) - 1;
        rout.desc <= result;
        ret_out_data <= r_buffer[drain_index];
        drain_index <= drain_index + 1;
        if (drain_index == int'(result_beats) - 1) begin
          done_pending <= 1'b1;
        end
      end else begin
        rout <= rin;
        ret_out_data <= ret_in_data;
      end
      status_passed <= status_in;
    end
  end

  // The own slot is the toggle registers themselves, so that a toggle leaves
  // this lane in the edge at which it flips
  always_comb begin
    status_out = status_passed;
    status_out[row] = {write_toggle, done_toggle, ready_toggle, result_beats};
  end

endmodule
