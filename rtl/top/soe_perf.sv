// Performance monitor for DESC_LATENCY and TURNAROUND. Each lane has two
// saturating counters: one runs from its job's later descriptor acceptance to
// the arrival of its write toggle, the other from that arrival to the arrival
// of its done toggle. A stopped counter is marked pending, and a sweep over
// the lanes compares one lane a cycle against the maximum registers.
module soe_perf
  import soe_pkg::*;
#(
  parameter int TIME_BITS = 10
) (
  input  logic clk,
  input  logic rst_n,

  // Job decisions
  input  logic job_valid,
  input  logic [2:0] job_lane,
  input  logic [TIME_BITS-1:0] job_age,

  // Toggles as they arrive at the top
  input  logic [LANES-1:0] write_toggle,
  input  logic [LANES-1:0] done_toggle,

  input  logic clear,
  output logic [7:0] desc_latency,
  output logic [15:0] turnaround
);

  // Toggle edges
  logic [LANES-1:0] write_seen;
  logic [LANES-1:0] done_seen;
  logic [LANES-1:0] write_arrival;
  logic [LANES-1:0] done_arrival;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_seen <= '0;
      done_seen <= '0;
    end else begin
      write_seen <= write_toggle;
      done_seen <= done_toggle;
    end
  end

  assign write_arrival = write_toggle ^ write_seen;
  assign done_arrival = done_toggle ^ done_seen;

  // Per-lane counters. At the arrival cycle the latency counter holds the
  // cycles since the acceptance edge, the age having been taken one cycle
  // before the job register edge.
  logic [LANES-1:0][TIME_BITS-1:0] latency_count;
  logic [LANES-1:0][15:0] turnaround_count;
  logic [LANES-1:0] latency_running;
  logic [LANES-1:0] turnaround_running;
  logic [LANES-1:0] latency_pending;
  logic [LANES-1:0] turnaround_pending;
  logic [2:0] sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_running <= '0;
      turnaround_running <= '0;
      latency_pending <= '0;
      turnaround_pending <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (job_valid && job_lane == 3'(lane)) begin
          latency_running[lane] <= 1'b1;
        end else if (write_arrival[lane]) begin
          latency_running[lane] <= 1'b0;
        end
        if (write_arrival[lane]) begin
          turnaround_running[lane] <= 1'b1;
        end else if (done_arrival[lane]) begin
          turnaround_running[lane] <= 1'b0;
        end

        if (clear || (sweep == 3'(lane))) begin
          latency_pending[lane] <= 1'b0;
          turnaround_pending[lane] <= 1'b0;
        end
        if (!clear && write_arrival[lane] && latency_running[lane]) begin
          latency_pending[lane] <= 1'b1;
        end
        if (!clear && done_arrival[lane] && turnaround_running[lane]) begin
          turnaround_pending[lane] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (job_valid && job_lane == 3'(lane)) begin
        latency_count[lane] <= job_age == '1 ? job_age : job_age + 1'b1;
      end else if (latency_running[lane] && !write_arrival[lane] && latency_count[lane] != '1) begin
        latency_count[lane] <= latency_count[lane] + 1'b1;
      end
      if (write_arrival[lane]) begin
        turnaround_count[lane] <= 16'd1;
      end else if (turnaround_running[lane] && !done_arrival[lane] && turnaround_count[lane] != '1) begin
        turnaround_count[lane] <= turnaround_count[lane] + 1'b1;
      end
    end
  end

  // Sweep, one lane a cycle. A pending flag set in the swept cycle waits
  // for the next round.
  logic sample_latency_valid;
  logic sample_turnaround_valid;
  logic [TIME_BITS-1:0] sample_latency;
  logic [15:0] sample_turnaround;
  logic [1:0] sample_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
      sample_latency_valid <= 1'b0;
      sample_turnaround_valid <= 1'b0;
    end else begin
      sweep <= sweep == 3'(LANES - 1) ? '0 : sweep + 1'b1;
      sample_latency_valid <= !clear && latency_pending[sweep];
      sample_turnaround_valid <= !clear && turnaround_pending[sweep];
    end
  end

  always_ff @(posedge clk) begin
    sample_latency <= latency_count[sweep];
    sample_turnaround <= turnaround_count[sweep];
    sample_row <= 2'(sweep % ROWS);
  end

  // Status of row r takes r + 1 edges to arrive
  logic [TIME_BITS-1:0] latency_less_path;
  logic [7:0] latency_value;

  assign latency_less_path = sample_latency - TIME_BITS'(sample_row) - 1'b1;
  assign latency_value = latency_less_path[TIME_BITS-1:8] != '0 ? 8'hFF : latency_less_path[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      desc_latency <= '0;
      turnaround <= '0;
    end else begin
      if (sample_latency_valid && latency_value > desc_latency) begin
        desc_latency <= latency_value;
      end
      if (sample_turnaround_valid && sample_turnaround > turnaround) begin
        turnaround <= sample_turnaround;
      end
    end
  end

endmodule
