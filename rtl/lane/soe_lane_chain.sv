// Lane end of the forward and return chains. The forward register passes
// every command, beat and credit on to the lane above, and the lane decodes
// the ones addressed to it from that register. Credits then wait
// 2 x (2 - row) cycles so that all rows answer in the same number of edges.
// The return register takes the lane's own beat in place of the chain's when
// a credit comes due, and the lane's status slot every cycle.
module soe_lane_chain
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic rst_out_n,
  output logic ctrl_rst_n,
  output logic merge_rst_n,
  output logic bitmap_rst_n,
  output logic convert_rst_n,
  input  logic [2:0] lane_id,
  input  logic scan_en,

  input  fwd_ctrl_t fwd_in_ctrl,
  input  logic [255:0] fwd_in_a_data,
  input  logic [255:0] fwd_in_b_data,
  output fwd_ctrl_t fwd_out_ctrl,
  output logic [255:0] fwd_out_a_data,
  output logic [255:0] fwd_out_b_data,
  output logic [7:0] a_over,
  output logic [7:0] b_over,

  input  ret_ctrl_t ret_in_ctrl,
  input  logic [255:0] ret_in_data,
  input  lane_status_t [ROWS-1:0] ret_in_status,
  output ret_ctrl_t ret_out_ctrl,
  output logic [255:0] ret_out_data,
  output lane_status_t [ROWS-1:0] ret_out_status,

  output logic command_arrive,
  output lane_cmd_t command,
  output logic a_hit,
  output logic a_last,
  output logic a_error,
  output logic b_hit,
  output logic b_last,
  output logic b_error,
  output logic b_only,
  output logic credit_take,
  output logic release_hit,

  input  logic beat_valid,
  input  logic beat_first,
  input  logic beat_last,
  input  result_desc_t beat_desc,
  input  logic [255:0] beat_data,
  input  lane_status_t status
);

  logic lane_rst_n;
  logic [2:0] lane_number;
  logic [1:0] row;
  logic lane_match;
  logic credit_match;
  logic credit_now;
  logic [3:1] credit_delay;
  logic credit_due;
  logic forward_clk;
  logic return_clk;

  // Reset pipeline and lane number
  // The chain, each unit of the lane and the lane above take their reset
  // from flip-flops of their own, all loaded at the same edge, so that no
  // one flip-flop drives every control register. The lane number is tied
  // at the top, so it needs no reset.
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
    rst_out_n <= rst_n;
    ctrl_rst_n <= rst_n;
    merge_rst_n <= rst_n;
    bitmap_rst_n <= rst_n;
    convert_rst_n <= rst_n;
    lane_number <= lane_id;
  end

  assign row = lane_number[1:0];

  // Forward register, control part
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      fwd_out_ctrl <= '0;
    end else begin
      fwd_out_ctrl <= fwd_in_ctrl;
    end
  end

  // Lane select
  assign lane_match = fwd_out_ctrl.lane == lane_number;
  assign credit_match = fwd_out_ctrl.credit_valid && fwd_out_ctrl.credit_lane == lane_number;
  assign credit_now = credit_match && !fwd_out_ctrl.credit_release;
  assign release_hit = credit_match && fwd_out_ctrl.credit_release;
  assign command_arrive = fwd_out_ctrl.cmd_valid && lane_match;
  assign command = fwd_out_ctrl.cmd;
  assign a_hit = fwd_out_ctrl.a_valid && lane_match;
  assign b_hit = fwd_out_ctrl.b_valid && lane_match;
  assign b_only = fwd_out_ctrl.b_valid && !fwd_out_ctrl.a_valid;

  assign a_last = fwd_out_ctrl.a_last;
  assign a_error = fwd_out_ctrl.a_error;
  assign b_last = fwd_out_ctrl.b_last;
  assign b_error = fwd_out_ctrl.b_error;

  // Forward register, data part
  soe_clock_gate forward_gate (
    .clk(clk),
    .enable(fwd_in_ctrl.a_valid || fwd_in_ctrl.b_valid || !lane_rst_n),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    fwd_out_a_data <= fwd_in_a_data;
    fwd_out_b_data <= fwd_in_b_data;
  end

  // Runs that pass 65,535, for the cut on the buffers' write side. A run
  // (s, m) passes where s + m carries out of 16 bits, and the carry is taken
  // from a prefix tree, since a compare maps to a ripple chain.
  function automatic logic run_over(input logic [15:0] start, input logic [15:0] length);
    logic [15:0] group_generate;
    logic [15:0] group_propagate;
    group_generate = start & length;
    group_propagate = start | length;
    for (int level = 0; level < 4; level++) begin
      group_generate = group_generate | (group_propagate & (group_generate << (1 << level)));
      group_propagate = group_propagate & ((group_propagate << (1 << level)) | 16'((1 << (1 << level)) - 1));
    end
    return group_generate[15];
  endfunction

  always_ff @(posedge forward_clk) begin
    for (int run = 0; run < 8; run++) begin
      a_over[run] <= run_over(fwd_in_a_data[32 * run +: 16], fwd_in_a_data[32 * run + 16 +: 16]);
      b_over[run] <= run_over(fwd_in_b_data[32 * run +: 16], fwd_in_b_data[32 * run + 16 +: 16]);
    end
  end

  // Credit delay line
  // The forward register is the first stage of the delay. A credit enters
  // the line at stage 1 in row 0 and at stage 3 in row 1. Row 2 has no delay,
  // so its credit is taken straight from the forward register.
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      credit_delay <= '0;
      credit_due <= 1'b0;
    end else begin
      credit_delay[1] <= credit_now && row == 2'd0;
      credit_delay[2] <= credit_delay[1];
      credit_delay[3] <= credit_delay[2] || (credit_now && row == 2'd1);
      credit_due <= credit_delay[3];
    end
  end

  assign credit_take = credit_due || (credit_now && row[1]);

  // Return register, control and status
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      ret_out_ctrl <= '0;
      ret_out_status <= '0;
    end else begin
      if (beat_valid) begin
        ret_out_ctrl.valid <= 1'b1;
        ret_out_ctrl.first <= beat_first;
        ret_out_ctrl.last <= beat_last;
        ret_out_ctrl.desc <= beat_desc;
      end else begin
        ret_out_ctrl <= ret_in_ctrl;
      end
      for (int slot = 0; slot < ROWS; slot++) begin
        if (row == slot[1:0]) begin
          ret_out_status[slot] <= status;
        end else begin
          ret_out_status[slot] <= ret_in_status[slot];
        end
      end
    end
  end

  // Return register, data
  soe_clock_gate return_gate (
    .clk(clk),
    .enable(ret_in_ctrl.valid || beat_valid || !lane_rst_n),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (beat_valid) begin
      ret_out_data <= beat_data;
    end else begin
      ret_out_data <= ret_in_data;
    end
  end

  // The collector's credit timing keeps the return chain free for our beat
  beat_slot_free: assert property (@(posedge clk) disable iff (!lane_rst_n)
    !(beat_valid && ret_in_ctrl.valid));

endmodule
