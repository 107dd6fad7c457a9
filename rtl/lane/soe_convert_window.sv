// Window thermometer: which segment bounds lie at or below each rank of the step
module soe_convert_window (
  input  logic [16:0][8:0]  bound,
  input  logic [5:0]        window,
  output logic [16:0][32:0] reached
);

  // Bound s against rank 8 * window + m
  for (genvar s = 0; s < 17; s++) begin : g_bound
    logic [5:0] block;
    logic [2:0] offset;
    logic below;
    logic [4:0] at;
    logic [7:0] covers;

    assign block = bound[s][8:3];
    assign offset = bound[s][2:0];
    assign below = block < window;

    for (genvar k = 0; k < 5; k++) begin : g_block
      assign at[k] = block == window + 6'(k);
    end

    for (genvar m = 0; m < 7; m++) begin : g_cover
      assign covers[m] = offset <= 3'(m);
    end
    assign covers[7] = 1'b1;

    for (genvar k = 0; k < 4; k++) begin : g_span
      for (genvar m = 0; m < 8; m++) begin : g_rank
        logic earlier;
        if (k == 0) begin : g_none
          assign earlier = 1'b0;
        end else begin : g_some
          assign earlier = |at[k - 1:0];
        end
        assign reached[s][8 * k + m] = below | earlier | (at[k] & covers[m]);
      end
    end
    assign reached[s][32] = below | (|at[3:0]) | (at[4] & covers[0]);
  end

endmodule
