// Compare stage of the array merge unit: window compare or bitmap probe
// Merge steps compare every pair of the two windows in the cycle they are
// issued. Probe steps wait two cycles in a small delay line until their bitmap
// word has been read and registered, then look up one bit for each value.
module soe_merge_compare #(
  parameter int W = 16
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            andnot,
  input  logic            merge_step,
  input  logic            merge_last,
  input  logic [16*W-1:0] x_values,
  input  logic [W-1:0]    x_valid,
  input  logic [16*W-1:0] b_values,
  input  logic [W-1:0]    b_valid,
  input  logic [16:0]     b_high,
  input  logic            same_x,
  input  logic            probe_step,
  input  logic            probe_last,
  input  logic [8*W-1:0]  probe_low,
  input  logic [W-1:0]    probe_test,
  input  logic [7:0]      probe_word_index,
  input  logic [255:0]    probe_word,
  output logic            step_q,
  output logic            last_q,
  output logic [16*W-1:0] values_q,
  output logic [W-1:0]    keep_q
);

  // Window compare
  logic [W-1:0] hit;
  logic [W-1:0] reached;
  logic [W-1:0] reached_q;
  logic [W-1:0] merge_keep;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      hit[i] = 1'b0;
      for (int j = 0; j < W; j++) begin
        hit[i] = hit[i] | (b_valid[j] & (x_values[16*i +: 16] == b_values[16*j +: 16]));
      end
      reached[i] = {1'b0, x_values[16*i +: 16]} <= b_high;
    end
  end

  // A value of X that B's window has reached is decided in this step unless
  // an earlier step with the same X window had already reached it.
  always_comb begin
    for (int i = 0; i < W; i++) begin
      if (andnot) begin
        merge_keep[i] = x_valid[i] & ~hit[i] & reached[i] & ~(same_x & reached_q[i]);
      end else begin
        merge_keep[i] = x_valid[i] & hit[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_step) begin
      reached_q <= reached;
    end
  end

  // Probe delay line
  logic           probe_step_1_q;
  logic           probe_step_2_q;
  logic           probe_last_1_q;
  logic           probe_last_2_q;
  logic [8*W-1:0] probe_low_1_q;
  logic [8*W-1:0] probe_low_2_q;
  logic [W-1:0]   probe_test_1_q;
  logic [W-1:0]   probe_test_2_q;
  logic [7:0]     probe_word_1_q;
  logic [7:0]     probe_word_2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_step_1_q <= 1'b0;
      probe_step_2_q <= 1'b0;
      probe_last_1_q <= 1'b0;
      probe_last_2_q <= 1'b0;
    end else begin
      probe_step_1_q <= probe_step;
      probe_step_2_q <= probe_step_1_q;
      probe_last_1_q <= probe_step & probe_last;
      probe_last_2_q <= probe_last_1_q;
    end
  end

  always_ff @(posedge clk) begin
    probe_low_1_q <= probe_low;
    probe_low_2_q <= probe_low_1_q;
    probe_test_1_q <= probe_test;
    probe_test_2_q <= probe_test_1_q;
    probe_word_1_q <= probe_word_index;
    probe_word_2_q <= probe_word_1_q;
  end

  // Bit lookup
  logic [W-1:0]    probe_keep;
  logic [16*W-1:0] probe_values;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      probe_keep[i] = probe_test_2_q[i] & (probe_word[probe_low_2_q[8*i +: 8]] ^ andnot);
      probe_values[16*i +: 16] = {probe_word_2_q, probe_low_2_q[8*i +: 8]};
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      step_q <= merge_step | probe_step_2_q;
      last_q <= (merge_step & merge_last) | probe_last_2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_step_2_q) begin
      values_q <= probe_values;
      keep_q <= probe_keep;
    end else begin
      values_q <= x_values;
      keep_q <= merge_keep;
    end
  end

endmodule
