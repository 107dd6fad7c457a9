// Compaction stage of the array merge unit
// Each kept value moves down by the number of dropped values below it. The
// network takes the shift one bit at a time from the least significant end,
// which never sends two kept values to the same slot.
module soe_merge_compact #(
  parameter int W = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 step,
  input  logic                 last,
  input  logic [16*W-1:0]      values,
  input  logic [W-1:0]         keep,
  output logic                 step_q,
  output logic                 last_q,
  output logic [16*W-1:0]      values_q,
  output logic [$clog2(W):0]   count_q
);

  localparam int LW = $clog2(W);

  // Dropped values below each slot
  logic [LW:0] count;
  logic [W-1:0][LW-1:0] shift;

  always_comb begin
    logic [LW:0] dropped;
    dropped = '0;
    count = '0;
    for (int i = 0; i < W; i++) begin
      shift[i] = dropped[LW-1:0];
      dropped = dropped + {{LW{1'b0}}, ~keep[i]};
      count = count + {{LW{1'b0}}, keep[i]};
    end
  end

  // Shift network
  logic [LW:0][W-1:0][15:0]     lane_value;
  logic [LW-1:0][W-1:0]         lane_valid;
  logic [LW-1:0][W-1:0][LW-1:0] lane_shift;

  for (genvar i = 0; i < W; i++) begin : g_input
    assign lane_value[0][i] = values[16*i +: 16];
    assign lane_valid[0][i] = keep[i];
    assign lane_shift[0][i] = shift[i];
  end

  for (genvar k = 0; k < LW; k++) begin : g_stage
    for (genvar p = 0; p < W; p++) begin : g_slot
      if (p + (1 << k) < W) begin : g_pull
        logic pull;
        assign pull = lane_valid[k][p + (1 << k)] & lane_shift[k][p + (1 << k)][k];
        assign lane_value[k+1][p] = pull ? lane_value[k][p + (1 << k)] : lane_value[k][p];
        if (k + 1 < LW) begin : g_track
          assign lane_valid[k+1][p] = pull | (lane_valid[k][p] & ~lane_shift[k][p][k]);
          assign lane_shift[k+1][p] = pull ? lane_shift[k][p + (1 << k)] : lane_shift[k][p];
        end
      end else begin : g_stay
        assign lane_value[k+1][p] = lane_value[k][p];
        if (k + 1 < LW) begin : g_track
          assign lane_valid[k+1][p] = lane_valid[k][p] & ~lane_shift[k][p][k];
          assign lane_shift[k+1][p] = lane_shift[k][p];
        end
      end
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      step_q <= step;
      last_q <= step & last;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < W; p++) begin
      values_q[16*p +: 16] <= lane_value[LW][p];
    end
    count_q <= step ? count : '0;
  end

endmodule
