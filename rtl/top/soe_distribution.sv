// Column head registers of the forward chains, and the reset stage of each column
module soe_distribution
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Forward word from the dispatcher
  input  logic [2:0] lane,
  input  logic cmd_valid,
  input  lane_cmd_t cmd,
  input  logic a_valid,
  input  logic a_last,
  input  logic a_error,
  input  logic b_valid,
  input  logic b_last,
  input  logic b_error,
  input  logic [BEAT_BITS-1:0] a_data,
  input  logic [BEAT_BITS-1:0] b_data,

  // Credit from the collector
  input  logic credit_valid,
  input  logic [2:0] credit_lane,
  input  logic credit_release,

  // Column heads, 0 left and 1 right
  output logic [1:0] column_rst_n,
  output fwd_ctrl_t [1:0] head_ctrl,
  output logic [1:0][BEAT_BITS-1:0] head_a_data,
  output logic [1:0][BEAT_BITS-1:0] head_b_data
);

  // The core reset climbs each column through the lanes
  always_ff @(posedge clk) begin
    column_rst_n <= {rst_n, rst_n};
  end

  for (genvar column = 0; column < 2; column++) begin : gen_column
    logic hit;
    logic credit_hit;
    logic a_load;
    logic b_load;
    logic a_clk;
    logic b_clk;

    assign hit = lane[2] == column[0];
    assign credit_hit = credit_valid && credit_lane[2] == column[0];
    assign a_load = a_valid && hit;
    assign b_load = b_valid && hit;

    // Control part, on the free-running clock
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_ctrl[column] <= '0;
      end else begin
        if (a_load || b_load || (cmd_valid && hit)) begin
          head_ctrl[column].lane <= lane;
        end
        head_ctrl[column].cmd_valid <= cmd_valid && hit;
        if (cmd_valid && hit) begin
          head_ctrl[column].cmd <= cmd;
        end
        head_ctrl[column].a_valid <= a_load;
        head_ctrl[column].a_last <= a_load && a_last;
        head_ctrl[column].a_error <= a_load && a_error;
        head_ctrl[column].b_valid <= b_load;
        head_ctrl[column].b_last <= b_load && b_last;
        head_ctrl[column].b_error <= b_load && b_error;
        head_ctrl[column].credit_valid <= credit_hit;
        if (credit_hit) begin
          head_ctrl[column].credit_lane <= credit_lane;
          head_ctrl[column].credit_release <= credit_release;
        end
      end
    end

    // Data part, clocked only for a beat of this column
    soe_clock_gate a_gate (
      .clk(clk),
      .enable(a_load || !rst_n),
      .test_enable(scan_en),
      .gated_clk(a_clk)
    );

    soe_clock_gate b_gate (
      .clk(clk),
      .enable(b_load || !rst_n),
      .test_enable(scan_en),
      .gated_clk(b_clk)
    );

    logic [BEAT_BITS-1:0] a_head;
    logic [BEAT_BITS-1:0] b_head;

    always_ff @(posedge a_clk) begin
      a_head <= a_data;
    end

    always_ff @(posedge b_clk) begin
      b_head <= b_data;
    end

    assign head_a_data[column] = a_head;
    assign head_b_data[column] = b_head;
  end

endmodule
