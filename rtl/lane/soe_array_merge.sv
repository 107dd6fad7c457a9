// Array merge unit: AND and ANDNOT of two arrays, or of an array and a bitmap
// Each side keeps its current window and the next one in registers, and the
// step loop decides one step ahead which sides move, so the read for the
// window after next can leave in time and a side can move every cycle. Every
// step goes down the compare, compaction and packer stages to R. A side whose
// windows lie below the other side's first value gallops ahead with probe
// reads at doubling distances, but only while the cycles saved so far cover
// the loss of a failed probe.
module soe_array_merge
  import soe_pkg::*;
#(
  parameter int WINDOW = MERGE_WINDOW
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic [12:0]  count0,
  input  logic [12:0]  count1,
  output logic         rd0_en,
  output logic [7:0]   rd0_addr,
  input  logic [255:0] rd0_data,
  output logic         rd1_en,
  output logic [7:0]   rd1_addr,
  input  logic [255:0] rd1_data,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic         done,
  output logic [12:0]  cardinality,
  output logic [8:0]   beats
);

  localparam int W = WINDOW;
  localparam int WB = 16 * W;
  localparam int LW = $clog2(W);
  localparam int SPLIT = 16 / W;
  localparam int LS = $clog2(SPLIT);
  localparam int IW = $clog2(4096 / W) + 2;
  localparam logic [16:0] INF = 17'h10000;

  // A gallop whose first probe fails costs four cycles, so one starts only
  // with that much credit. A job starts with six of the nine spare cycles
  // that the merge cycle bound leaves.
  localparam int GALLOP_LOSS = 4;
  localparam int CREDIT_START = 6;

  localparam int X = 0;
  localparam int B = 1;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    RUN,
    GALLOP,
    DRAIN
  } state_t;

  state_t state_q;
  logic [1:0] load_cycle_q;
  logic [1:0] load_side_q;
  logic       probe_q;
  logic       andnot_q;
  logic       empty_q;
  logic       same_x_q;
  logic [5:0] credit_q;

  logic [1:0][IW-1:0] last_index_q;
  logic [1:0][W-1:0]  final_valid_q;

  logic [1:0][WB-1:0] cur_q;
  logic [1:0][WB-1:0] next_q;
  logic [1:0][IW-1:0] pos_q;
  logic [1:0]         cur_final_q;
  logic [1:0]         next_final_q;
  logic [1:0]         advance_q;

  logic [1:0][IW-1:0] read_index_q;
  logic [1:0][IW-1:0] arrive_index_q;
  logic [1:0]         read_en_q;
  logic [1:0][7:0]    read_addr_q;

  logic [7:0]   word_q;
  logic [W-1:0] untested_q;
  logic [W-1:0] bounds_cur_q;

  logic           gallop_side_q;
  logic [IW-1:0]  gallop_base_q;
  logic [IW-1:0]  gallop_offset_q;
  logic           gallop_more_q;
  logic [IW-1:0]  gallop_good_q;
  logic           gallop_arrive_q;
  logic           gallop_check_q;
  logic [16:0]    gallop_last_q;
  logic [IW-1:0]  gallop_last_index_q;
  logic [3:0]     gallop_cycles_q;

  logic run;
  logic loading;
  logic load_end;

  logic job_start;
  logic job_empty;

  assign job_start = state_q == IDLE && start;
  assign job_empty = count0 == 13'd0 || (!mode[1] && !mode[0] && count1 == 13'd0);
  assign run = state_q == RUN;
  assign loading = state_q == LOAD;
  assign load_end = loading && load_cycle_q == 2'd2;

  // Job sizes
  function automatic logic [IW-1:0] last_window(input logic [12:0] count);
    return (count == 13'd0) ? '0 : IW'((count - 13'd1) >> LW);
  endfunction

  function automatic logic [W-1:0] final_mask(input logic [12:0] count);
    logic [LW:0] used;
    used = (count == 13'd0) ? '0 : {1'b0, LW'(count - 13'd1)} + 1'b1;
    for (int i = 0; i < W; i++) begin
      final_mask[i] = i < int'(used);
    end
  endfunction

  // Windows arriving from the buffers
  logic [1:0][WB-1:0] arrive;
  logic [255:0]       read_data [2];

  assign read_data[X] = rd0_data;
  assign read_data[B] = rd1_data;

  if (SPLIT == 1) begin : g_whole
    always_comb begin
      for (int s = 0; s < 2; s++) begin
        arrive[s] = read_data[s];
      end
    end
  end else begin : g_part
    always_comb begin
      for (int s = 0; s < 2; s++) begin
        arrive[s] = read_data[s][WB * int'(arrive_index_q[s][LS-1:0]) +: WB];
      end
    end
  end

  // Window bounds
  // A final window counts as ending above every value. B's final window
  // then stays until X's final window goes, and the last step moves both.
  logic [1:0][16:0] last_cur;
  logic [1:0][16:0] last_next;
  logic [1:0][16:0] last_step;
  logic [1:0]       use_next;
  logic [1:0][W-1:0] valid_cur;

  // The last load cycle moves the first window from next to current, as a
  // step would, so current is only ever loaded from next
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      use_next[s] = (run & advance_q[s]) | (load_end & load_side_q[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      last_cur[s] = cur_final_q[s] ? INF : {1'b0, cur_q[s][WB-1 -: 16]};
      last_next[s] = next_final_q[s] ? INF : {1'b0, next_q[s][WB-1 -: 16]};
      last_step[s] = use_next[s] ? last_next[s] : last_cur[s];
      valid_cur[s] = cur_final_q[s] ? final_valid_q[s] : '1;
    end
  end

  // Merge decision for the next step
  logic [1:0] merge_advance;

  assign merge_advance[X] = ~(last_step[B] < last_step[X]);
  assign merge_advance[B] = ~(last_step[X] < last_step[B]);

  // Probe schedule
  // Each step tests the run of X values that share one bitmap word. A bound
  // bit marks a value whose word differs from the value before it, and
  // untested_q marks the values from the current run on.
  function automatic logic [W-1:0] word_bounds(input logic [WB-1:0] window, input logic [W-1:0] valid);
    word_bounds[0] = 1'b0;
    for (int i = 1; i < W; i++) begin
      word_bounds[i] = valid[i] & (window[16*i+8 +: 8] != window[16*i-8 +: 8]);
    end
  endfunction

  function automatic logic [W-1:0] prefix_or(input logic [W-1:0] bits);
    prefix_or[0] = bits[0];
    for (int i = 1; i < W; i++) begin
      prefix_or[i] = prefix_or[i-1] | bits[i];
    end
  endfunction

  logic [W-1:0] valid_next_x;
  logic [W-1:0] bounds_next;
  logic [W-1:0] later;
  logic [W-1:0] beyond;
  logic [W-1:0] first_later;
  logic [7:0]   word_stay;
  logic [W-1:0] probe_test;
  logic         probe_advance;
  logic [7:0]   probe_word;
  logic [W-1:0] probe_untested;

  always_comb begin
    valid_next_x = next_final_q[X] ? final_valid_q[X] : '1;
    bounds_next = word_bounds(next_q[X], valid_next_x);
    later = bounds_cur_q & (untested_q << 1);
    beyond = prefix_or(later);
    first_later = later & ~(beyond << 1);
    word_stay = '0;
    for (int i = 0; i < W; i++) begin
      word_stay = word_stay | ({8{first_later[i]}} & cur_q[X][16*i+8 +: 8]);
    end
    probe_test = untested_q & ~beyond & valid_cur[X];
    if (use_next[X]) begin
      probe_advance = bounds_next == '0;
      probe_word = next_q[X][15:8];
      probe_untested = '1;
    end else begin
      probe_advance = (later & ~first_later) == '0;
      probe_word = word_stay;
      probe_untested = beyond;
    end
  end

  logic [1:0] next_advance;

  assign next_advance[X] = probe_q ? probe_advance : merge_advance[X];
  assign next_advance[B] = ~probe_q & merge_advance[B];

  // Step issue
  logic final_step;
  logic merge_step;
  logic probe_step;

  assign final_step = run & advance_q[X] & cur_final_q[X];
  assign merge_step = (run & ~probe_q) | empty_q;
  assign probe_step = run & probe_q;

  // Gallop start
  // A side may gallop when its next window lies below the first value of the
  // other side. In ANDNOT only B gallops, because X's values are all output.
  logic [1:0] skip;
  logic       gallop_start;
  logic       gallop_side;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      skip[s] = advance_q[s] & ~advance_q[1-s] & ~next_final_q[s] & (next_q[s][WB-1 -: 16] < cur_q[1-s][15:0]);
    end
    skip[X] = skip[X] & ~andnot_q;
    gallop_start = run & ~probe_q & ~final_step & (credit_q >= 6'(GALLOP_LOSS)) & (|skip);
    gallop_side = ~skip[X];
  end

  // Gallop probes
  // The probe two windows ahead is the read already under way when the
  // gallop starts. Probes follow at four, eight and so on, capped at the
  // final window, which always fails. The first failure restarts the side
  // after the last window known to lie below, and the credit is charged
  // with the gallop's cycles and the three load cycles, less the windows it
  // skipped.
  logic [IW-1:0] gallop_first_index;
  logic [IW-1:0] gallop_next_index;
  logic [16:0]   gallop_arrive_last;
  logic          gallop_below;
  logic          gallop_fail;
  logic [IW-1:0] restart_index;
  logic [IW+1:0] credit_sum;
  logic [5:0]    credit_restart;

  always_comb begin
    gallop_first_index = pos_q[gallop_side] + IW'(5);
    gallop_next_index = gallop_base_q + (gallop_offset_q << 1);
    if (arrive_index_q[gallop_side_q] >= last_index_q[gallop_side_q]) begin
      gallop_arrive_last = INF;
    end else begin
      gallop_arrive_last = {1'b0, arrive[gallop_side_q][WB-1 -: 16]};
    end
    gallop_below = gallop_last_q < {1'b0, cur_q[~gallop_side_q][15:0]};
    gallop_fail = state_q == GALLOP && gallop_check_q && !gallop_below;
    restart_index = gallop_good_q + IW'(1);
    credit_sum = (IW+2)'(credit_q) + (IW+2)'(gallop_good_q - gallop_base_q) + (IW+2)'(1)
               - (IW+2)'(gallop_cycles_q) - (IW+2)'(3);
    if (credit_sum[IW+1]) begin
      credit_restart = '0;
    end else if (credit_sum > (IW+2)'(63)) begin
      credit_restart = 6'd63;
    end else begin
      credit_restart = credit_sum[5:0];
    end
  end

  // Read addresses for the next cycle
  logic [1:0][IW-1:0] read_index;
  logic [1:0]         read_en;
  logic [1:0][7:0]    read_addr;
  logic [1:0][IW-1:0] step_index;
  logic [1:0]         step_in_range;
  logic [1:0][IW-1:0] other_index;
  logic [1:0]         other_en;
  logic               stepping;

  // Both candidates of a stepping read are ranged before the decision, so
  // the step loop ends in a two-way select
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [IW-1:0] stay;
      logic [IW-1:0] move;
      stay = pos_q[s] + IW'(2) + IW'(use_next[s]);
      move = stay + IW'(1);
      step_index[s] = next_advance[s] ? move : stay;
      step_in_range[s] = next_advance[s] ? move <= last_index_q[s] : stay <= last_index_q[s];
    end
  end

  // Each candidate is ranged on its own, so that the gallop's pass or fail
  // only selects
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [IW-1:0] ahead;
      logic [IW-1:0] load_next;
      ahead = pos_q[s] + IW'(2);
      load_next = read_index_q[s] + IW'(1);
      other_index[s] = ahead;
      other_en[s] = 1'b0;
      if (state_q == IDLE) begin
        other_index[s] = '0;
        other_en[s] = start & ~job_empty & (~mode[1] | (s == X));
      end else if (loading && load_side_q[s]) begin
        other_index[s] = load_next;
        other_en[s] = load_next <= last_index_q[s];
      end else if (loading) begin
        other_en[s] = ~probe_q & (ahead <= last_index_q[s]);
      end else if (gallop_fail && s == int'(gallop_side_q)) begin
        other_index[s] = restart_index;
        other_en[s] = restart_index <= last_index_q[s];
      end else if (gallop_fail) begin
        other_en[s] = ahead <= last_index_q[s];
      end else if (state_q == GALLOP && s == int'(gallop_side_q)) begin
        other_index[s] = (gallop_next_index < last_index_q[s]) ? gallop_next_index : last_index_q[s];
        other_en[s] = gallop_more_q;
      end else if (gallop_start && s == int'(gallop_side)) begin
        other_index[s] = (gallop_first_index < last_index_q[s]) ? gallop_first_index : last_index_q[s];
        other_en[s] = 1'b1;
      end
    end
  end

  assign stepping = (run && !final_step && !gallop_start) || load_end;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      read_index[s] = stepping ? step_index[s] : other_index[s];
      read_en[s] = stepping ? step_in_range[s] : other_en[s];
      read_addr[s] = 8'(read_index[s] >> LS);
      if (s == B && probe_q && state_q != IDLE) begin
        read_addr[s] = probe_word;
        read_en[s] = (run && !final_step) || load_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_en_q <= '0;
    end else begin
      read_en_q <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q <= read_index;
    read_addr_q <= read_addr;
    arrive_index_q <= read_index_q;
  end

  assign rd0_en = read_en_q[X];
  assign rd0_addr = read_addr_q[X];
  assign rd1_en = read_en_q[B];
  assign rd1_addr = read_addr_q[B];

  // Control
  logic pack_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      load_cycle_q <= '0;
      load_side_q <= '0;
      probe_q <= 1'b0;
      andnot_q <= 1'b0;
      empty_q <= 1'b0;
      same_x_q <= 1'b0;
      credit_q <= '0;
      advance_q <= '0;
      gallop_side_q <= 1'b0;
      gallop_more_q <= 1'b0;
      gallop_arrive_q <= 1'b0;
      gallop_check_q <= 1'b0;
      gallop_cycles_q <= '0;
    end else begin
      empty_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            probe_q <= mode[1];
            andnot_q <= mode[0];
            same_x_q <= 1'b0;
            credit_q <= 6'(CREDIT_START);
            load_cycle_q <= '0;
            load_side_q <= mode[1] ? 2'b01 : 2'b11;
            if (job_empty) begin
              empty_q <= 1'b1;
              state_q <= DRAIN;
            end else begin
              state_q <= LOAD;
            end
          end
        end
        LOAD: begin
          load_cycle_q <= load_cycle_q + 2'd1;
          if (load_end) begin
            advance_q <= next_advance;
            state_q <= RUN;
          end
        end
        RUN: begin
          advance_q <= next_advance;
          same_x_q <= ~advance_q[X];
          if (advance_q == 2'b11 && !final_step && credit_q != 6'd63) begin
            credit_q <= credit_q + 6'd1;
          end
          if (final_step) begin
            state_q <= DRAIN;
          end else if (gallop_start) begin
            state_q <= GALLOP;
            gallop_side_q <= gallop_side;
            gallop_more_q <= gallop_first_index < last_index_q[gallop_side];
            gallop_arrive_q <= 1'b1;
            gallop_check_q <= 1'b0;
            gallop_cycles_q <= 4'd1;
          end
        end
        GALLOP: begin
          gallop_arrive_q <= read_en_q[gallop_side_q];
          gallop_check_q <= gallop_arrive_q;
          gallop_more_q <= gallop_more_q & (gallop_next_index < last_index_q[gallop_side_q]);
          gallop_cycles_q <= gallop_cycles_q + 4'd1;
          if (gallop_fail) begin
            state_q <= LOAD;
            load_cycle_q <= '0;
            load_side_q <= gallop_side_q ? 2'b10 : 2'b01;
            credit_q <= credit_restart;
            if (!gallop_side_q) begin
              same_x_q <= 1'b0;
            end
          end
        end
        DRAIN: begin
          if (pack_done) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Gallop registers
  always_ff @(posedge clk) begin
    if (gallop_start) begin
      gallop_base_q <= pos_q[gallop_side] + IW'(1);
      gallop_good_q <= pos_q[gallop_side] + IW'(1);
      gallop_offset_q <= IW'(4);
    end else if (state_q == GALLOP) begin
      gallop_offset_q <= gallop_offset_q << 1;
      if (gallop_check_q && gallop_below) begin
        gallop_good_q <= gallop_last_index_q;
      end
    end
    gallop_last_q <= gallop_arrive_last;
    gallop_last_index_q <= arrive_index_q[gallop_side_q];
  end

  // Job sizes
  always_ff @(posedge clk) begin
    if (job_start) begin
      last_index_q[X] <= last_window(count0);
      last_index_q[B] <= last_window(count1);
      final_valid_q[X] <= final_mask(count0);
      final_valid_q[B] <= final_mask(count1);
    end
  end

  // Windows
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (job_start) begin
        pos_q[s] <= '1;
        next_final_q[s] <= last_window(s == X ? count0 : count1) == '0;
      end else if (gallop_fail && s == int'(gallop_side_q)) begin
        pos_q[s] <= gallop_good_q;
        next_final_q[s] <= restart_index >= last_index_q[s];
      end else if (use_next[s]) begin
        pos_q[s] <= pos_q[s] + IW'(1);
        cur_final_q[s] <= next_final_q[s];
        next_final_q[s] <= pos_q[s] + IW'(2) >= last_index_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (use_next[s]) begin
        cur_q[s] <= next_q[s];
      end
      if ((loading && load_side_q[s] && load_cycle_q == 2'd1) || use_next[s]) begin
        next_q[s] <= arrive[s];
      end
    end
    // In probe mode the bitmap word of every step lands in B's registers
    if (probe_q) begin
      next_q[B] <= rd1_data[255 -: WB];
      if (SPLIT > 1) begin
        cur_q[B] <= rd1_data[WB-1:0];
      end
    end
  end

  // Probe state
  always_ff @(posedge clk) begin
    if (load_end || run) begin
      word_q <= probe_word;
      untested_q <= probe_untested;
    end
    if (use_next[X]) begin
      bounds_cur_q <= bounds_next;
    end
  end

  // Compare stage
  logic            compare_step;
  logic            compare_last;
  logic [16*W-1:0] compare_values;
  logic [W-1:0]    compare_keep;
  logic [255:0]    bitmap_word;
  logic [8*W-1:0]  probe_low;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      probe_low[8*i +: 8] = cur_q[X][16*i +: 8];
    end
    bitmap_word = 256'({next_q[B], cur_q[B]} >> (2*WB-256));
  end

  soe_merge_compare #(
    .W(W)
  ) u_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .andnot           (andnot_q),
    .merge_step       (merge_step),
    .merge_last       (final_step | empty_q),
    .x_values         (cur_q[X]),
    .x_valid          (empty_q ? '0 : valid_cur[X]),
    .b_values         (cur_q[B]),
    .b_valid          (valid_cur[B]),
    .b_high           (last_cur[B]),
    .same_x           (same_x_q),
    .probe_step       (probe_step),
    .probe_last       (final_step),
    .probe_low        (probe_low),
    .probe_test       (probe_test),
    .probe_word_index (word_q),
    .probe_word       (bitmap_word),
    .step_q           (compare_step),
    .last_q           (compare_last),
    .values_q         (compare_values),
    .keep_q           (compare_keep)
  );

  // Compaction stage
  logic            compact_step;
  logic            compact_last;
  logic [16*W-1:0] compact_values;
  logic [LW:0]     compact_count;

  soe_merge_compact #(
    .W(W)
  ) u_compact (
    .clk      (clk),
    .rst_n    (rst_n),
    .step     (compare_step),
    .last     (compare_last),
    .values   (compare_values),
    .keep     (compare_keep),
    .step_q   (compact_step),
    .last_q   (compact_last),
    .values_q (compact_values),
    .count_q  (compact_count)
  );

  // Output packer
  soe_merge_pack #(
    .W(W)
  ) u_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (job_start),
    .step        (compact_step),
    .last        (compact_last),
    .values      (compact_values),
    .count       (compact_count),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .done        (pack_done),
    .cardinality (cardinality),
    .beats       (beats)
  );

  assign done = pack_done;

endmodule
