// Lane partition: chain registers, lane control, three buffers and the engines
module soe_lane
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic rst_out_n,
  input  logic [2:0] lane_id,

  input  logic [$bits(fwd_ctrl_t)-1:0] fwd_in_ctrl,
  input  logic [255:0] fwd_in_a_data,
  input  logic [255:0] fwd_in_b_data,
  output logic [$bits(fwd_ctrl_t)-1:0] fwd_out_ctrl,
  output logic [255:0] fwd_out_a_data,
  output logic [255:0] fwd_out_b_data,

  input  logic [$bits(ret_ctrl_t)-1:0] ret_in_ctrl,
  input  logic [255:0] ret_in_data,
  input  logic [3*$bits(lane_status_t)-1:0] ret_in_status,
  output logic [$bits(ret_ctrl_t)-1:0] ret_out_ctrl,
  output logic [255:0] ret_out_data,
  output logic [3*$bits(lane_status_t)-1:0] ret_out_status,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  logic ctrl_rst_n;
  logic merge_rst_n;
  logic bitmap_rst_n;
  logic convert_rst_n;

  // Chain to control
  logic command_arrive;
  lane_cmd_t command;
  logic a_hit;
  logic a_last;
  logic a_error;
  logic b_hit;
  logic b_last;
  logic b_error;
  logic b_only;
  logic credit_take;
  logic release_hit;
  logic beat_valid;
  logic beat_first;
  logic beat_last;
  result_desc_t beat_desc;
  logic [255:0] beat_data;
  logic [7:0] a_over;
  logic [7:0] b_over;
  lane_status_t status;
  fwd_ctrl_t fwd_ctrl_in;
  fwd_ctrl_t fwd_ctrl_out;
  ret_ctrl_t ret_ctrl_in;
  ret_ctrl_t ret_ctrl_out;
  lane_status_t [ROWS-1:0] ret_status_in;
  lane_status_t [ROWS-1:0] ret_status_out;

  assign fwd_ctrl_in = fwd_in_ctrl;
  assign fwd_out_ctrl = fwd_ctrl_out;
  assign ret_ctrl_in = ret_in_ctrl;
  assign ret_out_ctrl = ret_ctrl_out;
  assign ret_status_in = ret_in_status;
  assign ret_out_status = ret_status_out;

  soe_lane_chain chain (
    .clk(clk),
    .rst_n(rst_n),
    .rst_out_n(rst_out_n),
    .ctrl_rst_n(ctrl_rst_n),
    .merge_rst_n(merge_rst_n),
    .bitmap_rst_n(bitmap_rst_n),
    .convert_rst_n(convert_rst_n),
    .lane_id(lane_id),
    .scan_en(scan_en),
    .fwd_in_ctrl(fwd_ctrl_in),
    .fwd_in_a_data(fwd_in_a_data),
    .fwd_in_b_data(fwd_in_b_data),
    .fwd_out_ctrl(fwd_ctrl_out),
    .fwd_out_a_data(fwd_out_a_data),
    .fwd_out_b_data(fwd_out_b_data),
    .a_over(a_over),
    .b_over(b_over),
    .ret_in_ctrl(ret_ctrl_in),
    .ret_in_data(ret_in_data),
    .ret_in_status(ret_status_in),
    .ret_out_ctrl(ret_ctrl_out),
    .ret_out_data(ret_out_data),
    .ret_out_status(ret_status_out),
    .command_arrive(command_arrive),
    .command(command),
    .a_hit(a_hit),
    .a_last(a_last),
    .a_error(a_error),
    .b_hit(b_hit),
    .b_last(b_last),
    .b_error(b_error),
    .b_only(b_only),
    .credit_take(credit_take),
    .release_hit(release_hit),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_desc(beat_desc),
    .beat_data(beat_data),
    .status(status)
  );

  // Buffers
  logic a_enable;
  logic a_write;
  logic [7:0] a_address;
  logic [255:0] a_write_data;
  logic [255:0] a_read_data;
  logic b_enable;
  logic b_write;
  logic [7:0] b_address;
  logic [255:0] b_write_data;
  logic [255:0] b_read_data;
  logic r_enable;
  logic r_write;
  logic [7:0] r_address;
  logic [255:0] r_write_data;
  logic [255:0] r_read_data;

  soe_lane_buffer buffer_a (
    .clk(clk),
    .enable(a_enable),
    .write(a_write),
    .address(a_address),
    .write_data(a_write_data),
    .read_data(a_read_data)
  );

  soe_lane_buffer buffer_b (
    .clk(clk),
    .enable(b_enable),
    .write(b_write),
    .address(b_address),
    .write_data(b_write_data),
    .read_data(b_read_data)
  );

  soe_lane_buffer buffer_r (
    .clk(clk),
    .enable(r_enable),
    .write(r_write),
    .address(r_address),
    .write_data(r_write_data),
    .read_data(r_read_data)
  );

  // Array merge unit
  logic merge_start;
  logic [1:0] merge_mode;
  logic [12:0] merge_count0;
  logic [12:0] merge_count1;
  logic merge_rd0_en;
  logic [7:0] merge_rd0_addr;
  logic [255:0] merge_rd0_data;
  logic merge_rd1_en;
  logic [7:0] merge_rd1_addr;
  logic [255:0] merge_rd1_data;
  logic merge_wr_en;
  logic [7:0] merge_wr_addr;
  logic [255:0] merge_wr_data;
  logic merge_done;
  logic [12:0] merge_cardinality;
  logic [8:0] merge_beats;

  soe_array_merge #(
    .WINDOW(MERGE_WINDOW)
  ) merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .start(merge_start),
    .mode(merge_mode),
    .count0(merge_count0),
    .count1(merge_count1),
    .rd0_en(merge_rd0_en),
    .rd0_addr(merge_rd0_addr),
    .rd0_data(merge_rd0_data),
    .rd1_en(merge_rd1_en),
    .rd1_addr(merge_rd1_addr),
    .rd1_data(merge_rd1_data),
    .wr_en(merge_wr_en),
    .wr_addr(merge_wr_addr),
    .wr_data(merge_wr_data),
    .done(merge_done),
    .cardinality(merge_cardinality),
    .beats(merge_beats)
  );

  // Bitmap and run unit
  logic unit_load_start;
  logic unit_load_valid;
  logic [7:0] unit_load_index;
  logic [255:0] unit_load_a;
  logic [255:0] unit_load_b;
  logic unit_load_write;
  logic unit_load_last;
  logic [1:0] unit_load_op;
  logic unit_load_runs;
  logic [12:0] unit_load_count;
  logic unit_stream_start;
  logic [1:0] unit_op;
  logic [1:0] unit_a_type;
  logic [1:0] unit_b_type;
  logic [12:0] unit_a_count;
  logic [12:0] unit_b_count;
  logic unit_rd_a_en;
  logic [7:0] unit_rd_a_addr;
  logic [255:0] unit_rd_a_data;
  logic unit_rd_b_en;
  logic [7:0] unit_rd_b_addr;
  logic [255:0] unit_rd_b_data;
  logic unit_wr_en;
  logic [7:0] unit_wr_addr;
  logic [255:0] unit_wr_data;
  logic unit_done;
  logic [16:0] unit_cardinality;
  logic [15:0] unit_runs;
  logic [7:0] unit_first_word;
  logic [7:0] unit_last_word;
  logic [11:0] unit_value_cycles;
  logic [12:0] unit_run_cycles;

  soe_bitmap_unit bitmap_unit (
    .clk(clk),
    .rst_n(bitmap_rst_n),
    .load_start(unit_load_start),
    .load_valid(unit_load_valid),
    .load_index(unit_load_index),
    .load_a(unit_load_a),
    .load_b(unit_load_b),
    .load_write(unit_load_write),
    .load_last(unit_load_last),
    .load_op(unit_load_op),
    .load_runs(unit_load_runs),
    .load_count(unit_load_count),
    .stream_start(unit_stream_start),
    .op(unit_op),
    .a_type(unit_a_type),
    .b_type(unit_b_type),
    .a_count(unit_a_count),
    .b_count(unit_b_count),
    .rd_a_en(unit_rd_a_en),
    .rd_a_addr(unit_rd_a_addr),
    .rd_a_data(unit_rd_a_data),
    .rd_b_en(unit_rd_b_en),
    .rd_b_addr(unit_rd_b_addr),
    .rd_b_data(unit_rd_b_data),
    .wr_en(unit_wr_en),
    .wr_addr(unit_wr_addr),
    .wr_data(unit_wr_data),
    .done(unit_done),
    .cardinality(unit_cardinality),
    .runs(unit_runs),
    .first_word(unit_first_word),
    .last_word(unit_last_word),
    .value_cycles(unit_value_cycles),
    .run_cycles(unit_run_cycles)
  );

  // Type converter
  logic convert_start;
  logic convert_to_runs;
  logic [16:0] convert_cardinality;
  logic [15:0] convert_runs;
  logic convert_rd_en;
  logic [7:0] convert_rd_addr;
  logic [255:0] convert_rd_data;
  logic convert_wr_en;
  logic [7:0] convert_wr_addr;
  logic [255:0] convert_wr_data;
  logic convert_done;
  logic [8:0] convert_beats;

  soe_type_convert type_convert (
    .clk(clk),
    .rst_n(convert_rst_n),
    .start(convert_start),
    .to_runs(convert_to_runs),
    .cardinality(convert_cardinality),
    .runs(convert_runs),
    .first_word(unit_first_word),
    .rd_en(convert_rd_en),
    .rd_addr(convert_rd_addr),
    .rd_data(convert_rd_data),
    .wr_en(convert_wr_en),
    .wr_addr(convert_wr_addr),
    .wr_data(convert_wr_data),
    .done(convert_done),
    .beats(convert_beats)
  );

  // Lane control
  soe_lane_ctrl ctrl (
    .clk(clk),
    .rst_n(ctrl_rst_n),
    .command_arrive(command_arrive),
    .command(command),
    .a_hit(a_hit),
    .a_last(a_last),
    .a_error(a_error),
    .b_hit(b_hit),
    .b_last(b_last),
    .b_error(b_error),
    .b_only(b_only),
    .a_data(fwd_out_a_data),
    .b_data(fwd_out_b_data),
    .a_over(a_over),
    .b_over(b_over),
    .credit_take(credit_take),
    .release_hit(release_hit),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_desc(beat_desc),
    .beat_data(beat_data),
    .status(status),
    .a_enable(a_enable),
    .a_write(a_write),
    .a_address(a_address),
    .a_write_data(a_write_data),
    .a_read_data(a_read_data),
    .b_enable(b_enable),
    .b_write(b_write),
    .b_address(b_address),
    .b_write_data(b_write_data),
    .b_read_data(b_read_data),
    .r_enable(r_enable),
    .r_write(r_write),
    .r_address(r_address),
    .r_write_data(r_write_data),
    .r_read_data(r_read_data),
    .merge_start(merge_start),
    .merge_mode(merge_mode),
    .merge_count0(merge_count0),
    .merge_count1(merge_count1),
    .merge_rd0_en(merge_rd0_en),
    .merge_rd0_addr(merge_rd0_addr),
    .merge_rd0_data(merge_rd0_data),
    .merge_rd1_en(merge_rd1_en),
    .merge_rd1_addr(merge_rd1_addr),
    .merge_rd1_data(merge_rd1_data),
    .merge_wr_en(merge_wr_en),
    .merge_wr_addr(merge_wr_addr),
    .merge_wr_data(merge_wr_data),
    .merge_done(merge_done),
    .merge_cardinality(merge_cardinality),
    .merge_beats(merge_beats),
    .unit_load_start(unit_load_start),
    .unit_load_valid(unit_load_valid),
    .unit_load_index(unit_load_index),
    .unit_load_a(unit_load_a),
    .unit_load_b(unit_load_b),
    .unit_load_write(unit_load_write),
    .unit_load_last(unit_load_last),
    .unit_load_op(unit_load_op),
    .unit_load_runs(unit_load_runs),
    .unit_load_count(unit_load_count),
    .unit_stream_start(unit_stream_start),
    .unit_op(unit_op),
    .unit_a_type(unit_a_type),
    .unit_b_type(unit_b_type),
    .unit_a_count(unit_a_count),
    .unit_b_count(unit_b_count),
    .unit_rd_a_en(unit_rd_a_en),
    .unit_rd_a_addr(unit_rd_a_addr),
    .unit_rd_a_data(unit_rd_a_data),
    .unit_rd_b_en(unit_rd_b_en),
    .unit_rd_b_addr(unit_rd_b_addr),
    .unit_rd_b_data(unit_rd_b_data),
    .unit_wr_en(unit_wr_en),
    .unit_wr_addr(unit_wr_addr),
    .unit_wr_data(unit_wr_data),
    .unit_done(unit_done),
    .unit_cardinality(unit_cardinality),
    .unit_runs(unit_runs),
    .unit_first_word(unit_first_word),
    .unit_last_word(unit_last_word),
    .unit_value_cycles(unit_value_cycles),
    .unit_run_cycles(unit_run_cycles),
    .convert_start(convert_start),
    .convert_to_runs(convert_to_runs),
    .convert_cardinality(convert_cardinality),
    .convert_runs(convert_runs),
    .convert_rd_en(convert_rd_en),
    .convert_rd_addr(convert_rd_addr),
    .convert_rd_data(convert_rd_data),
    .convert_wr_en(convert_wr_en),
    .convert_wr_addr(convert_wr_addr),
    .convert_wr_data(convert_wr_data),
    .convert_done(convert_done),
    .convert_beats(convert_beats)
  );

endmodule
