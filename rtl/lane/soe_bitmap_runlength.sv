// Cardinality of a passed run list, one beat at a time. Each run adds its
// length field plus one, cut where the run passes 65,535, and slots beyond
// the count add nothing. The cut test and slot mask come from the beat as it
// arrives. The lengths are summed in two halves a cycle later from the held
// copy of the beat, and the halves and the run count, which stands for the
// ones, are valid one cycle after that for the caller to add. A half above
// 65,536 can only come from runs that overlap, and is held at 65,536 so that
// the caller's total can stop there.
module soe_bitmap_runlength (
  input  logic         clk,
  input  logic [255:0] beat,
  input  logic [7:0]   index,
  input  logic [12:0]  count,
  input  logic [255:0] held_beat,
  output logic [1:0][16:0] half_length,
  output logic [3:0]   run_count
);

  logic [7:0] cut;
  logic [7:0] slot_valid;
  logic [7:0] cut_q;
  logic [7:0] slot_valid_q;
  logic [7:0][15:0] base;
  logic [1:0][17:0] half_sum;
  logic [3:0] run_count_next;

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
    run_count_next = '0;
    for (int run = 0; run < 8; run++) begin
      base[run] = '0;
      if (slot_valid_q[run]) begin
        base[run] = cut_q[run] ? ~held_beat[run * 32 +: 16] : held_beat[run * 32 + 16 +: 16];
        run_count_next = run_count_next + 4'd1;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [3:0][17:0] term;

    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        term[slot] = 18'(base[4 * half + slot]);
      end
    end

    soe_sum_tree #(
      .WIDTH(18),
      .TERMS(4)
    ) half_adder (
      .terms(term),
      .carry_in(1'b0),
      .sum(half_sum[half])
    );
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      half_length[half] <= half_sum[half] > 18'd65536 ? 17'd65536 : half_sum[half][16:0];
    end
    run_count <= run_count_next;
  end

endmodule
