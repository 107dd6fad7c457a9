// Output packer of the array merge unit
// New values are rotated to follow the values already waiting in the partial
// beat. When the beat fills up it is written to R and the overflow stays
// behind as the start of the next beat. After the last step the partial beat
// is written with its padding slots cleared, then done is raised.
module soe_merge_pack #(
  parameter int W = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               step,
  input  logic               last,
  input  logic [16*W-1:0]    values,
  input  logic [$clog2(W):0] count,
  output logic               wr_en,
  output logic [7:0]         wr_addr,
  output logic [255:0]       wr_data,
  output logic               done,
  output logic [12:0]        cardinality,
  output logic [8:0]         beats
);

  logic [3:0]        fill_q;
  logic [15:0][15:0] partial_q;
  logic              flush_q;
  logic              finish_q;
  logic              finish_write_q;

  // Rotation behind the waiting values
  logic [4:0][15:0][15:0] rotate;
  logic [15:0][15:0]      incoming;

  for (genvar s = 0; s < 16; s++) begin : g_incoming
    assign incoming[s] = (s < W) ? values[16*(s % W) +: 16] : 16'h0000;
  end

  assign rotate[0] = incoming;

  for (genvar k = 0; k < 4; k++) begin : g_rotate
    for (genvar s = 0; s < 16; s++) begin : g_slot
      assign rotate[k+1][s] = fill_q[k] ? rotate[k][(s + 16 - (1 << k)) % 16] : rotate[k][s];
    end
  end

  // Slot masks
  logic [4:0]  fill_sum;
  logic        full;
  logic [15:0] taken;
  logic [15:0] fresh;

  always_comb begin
    fill_sum = {1'b0, fill_q} + 5'(count);
    full = fill_sum[4];
    for (int s = 0; s < 16; s++) begin
      logic [3:0] slot;
      logic [3:0] offset;
      slot = 4'(s);
      offset = slot - fill_q;
      taken[s] = slot < fill_q;
      fresh[s] = {1'b0, offset} < 5'(count);
    end
  end

  // Partial beat
  always_ff @(posedge clk) begin
    if (step) begin
      for (int s = 0; s < 16; s++) begin
        if (fresh[s]) begin
          partial_q[s] <= rotate[4][s];
        end
      end
    end
  end

  // Write port
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (finish_q) begin
        wr_data[16*s +: 16] <= taken[s] ? partial_q[s] : 16'h0000;
      end else begin
        wr_data[16*s +: 16] <= taken[s] ? partial_q[s] : rotate[4][s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      flush_q <= 1'b0;
      finish_q <= 1'b0;
      finish_write_q <= 1'b0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      done <= 1'b0;
      cardinality <= '0;
      beats <= '0;
    end else begin
      wr_en <= 1'b0;
      done <= 1'b0;
      finish_q <= 1'b0;
      finish_write_q <= 1'b0;
      if (clear) begin
        fill_q <= '0;
        wr_addr <= '0;
        cardinality <= '0;
        beats <= '0;
      end else if (step) begin
        fill_q <= fill_sum[3:0];
        cardinality <= cardinality + 13'(count);
        if (full) begin
          wr_en <= 1'b1;
          wr_addr <= beats[7:0];
          beats <= beats + 9'd1;
        end
        finish_q <= last;
        flush_q <= fill_sum[3:0] != 4'd0;
      end
      // Close the job
      if (finish_q) begin
        if (flush_q) begin
          wr_en <= 1'b1;
          wr_addr <= beats[7:0];
          beats <= beats + 9'd1;
          finish_write_q <= 1'b1;
        end else begin
          done <= 1'b1;
        end
      end
      if (finish_write_q) begin
        done <= 1'b1;
      end
    end
  end

endmodule
