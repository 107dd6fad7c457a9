// Window thermometer: which segment bounds lie at or below each rank of the step
module soe_convert_window (
  input  logic [16:0][8:0]  bound,
  input  logic [5:0]        window,
  output logic [16:0][16:0] reached
);

  logic [5:0] window_next;
  logic [5:0] window_after;

  assign window_next = window + 6'd1;
  assign window_after = window + 6'd2;

  // Bound s against rank 8 * window + m
  for (genvar s = 0; s < 17; s++) begin : g_bound
    logic [5:0] block;
    logic [2:0] offset;
    logic below;
    logic at_first;
    logic at_second;
    logic at_third;
    logic [7:0] covers;

    assign block = bound[s][8:3];
    assign offset = bound[s][2:0];
    assign below = block < window;
    assign at_first = block == window;
    assign at_second = block == window_next;
    assign at_third = block == window_after;

    for (genvar m = 0; m < 7; m++) begin : g_cover
      assign covers[m] = offset <= 3'(m);
    end
    assign covers[7] = 1'b1;

    for (genvar m = 0; m < 8; m++) begin : g_rank
      assign reached[s][m] = below | (at_first & covers[m]);
      assign reached[s][m + 8] = below | at_first | (at_second & covers[m]);
    end
    assign reached[s][16] = below | at_first | at_second | (at_third & covers[0]);
  end

endmodule
