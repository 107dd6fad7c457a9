// Cardinality of a passed run list, one beat at a time. Each run adds its
// length field plus one, cut where the run passes 65,535, and slots beyond
// the count add nothing. The cut test and slot mask come from the beat as it
// arrives. The lengths are summed a cycle later from the held copy of the
// beat, and the total is valid one cycle after that.
module soe_bitmap_runlength (
  input  logic         clk,
  input  logic [255:0] beat,
  input  logic [7:0]   index,
  input  logic [12:0]  count,
  input  logic [255:0] held_beat,
  output logic [16:0]  length,
  output logic [3:0]   run_count
);

  logic [7:0] cut;
  logic [7:0] slot_valid;
  logic [7:0] cut_q;
  logic [7:0] slot_valid_q;
  logic [7:0][15:0] base;
  logic [1:0][17:0] half_sum;
  logic [1:0][16:0] half_sum_q;
  logic [3:0] run_count_next;
  logic [3:0] run_count_q;

  // Cut test and slot mask
  always_comb begin
    for (int run = 0; run < 8; run++) begin
      cut[run] = beat[run * 32 + 16 +: 16] > ~beat[run * 32 +: 16];
      if ({2'b00, index} < count[12:3]) begin
        slot_valid[run] = 1'b1;
      end else if ({2'b00, index} == count[12:3]) begin
        slot_valid[run] = 3'(run) < count[2:0];
      end else begin
        slot_valid[run] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cut_q <= cut;
    slot_valid_q <= slot_valid;
  end

  // Lengths less one, summed in two halves
  always_comb begin
    half_sum = '0;
    run_count_next = '0;
    for (int run = 0; run < 8; run++) begin
      base[run] = cut_q[run] ? ~held_beat[run * 32 +: 16] : held_beat[run * 32 + 16 +: 16];
      if (slot_valid_q[run]) begin
        half_sum[run / 4] = half_sum[run / 4] + 18'(base[run]);
        run_count_next = run_count_next + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    half_sum_q[0] <= half_sum[0][16:0];
    half_sum_q[1] <= half_sum[1][16:0];
    run_count_q <= run_count_next;
  end

  // The sum is taken modulo 2^17, which holds every well-formed total
  assign length = half_sum_q[0] + half_sum_q[1] + 17'(run_count_q);
  assign run_count = run_count_q;

endmodule
