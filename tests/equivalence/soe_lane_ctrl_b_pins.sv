// Lane control with B's write pin as the macro takes it, so that a write
// strobe while the buffer is disabled does not count
module soe_lane_ctrl_b_pins
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Forward chain
  input  logic command_arrive,
  input  lane_cmd_t command,
  input  logic a_hit,
  input  logic a_last,
  input  logic a_error,
  input  logic b_hit,
  input  logic b_last,
  input  logic b_error,
  input  logic b_only,
  input  logic [255:0] a_data,
  input  logic [255:0] b_data,
  input  logic credit_take,
  input  logic release_hit,

  // Return chain
  output logic beat_valid,
  output logic beat_first,
  output logic beat_last,
  output result_desc_t beat_desc,
  output logic [255:0] beat_data,
  output lane_status_t status,

  // Buffers
  output logic a_enable,
  output logic a_write,
  output logic [7:0] a_address,
  output logic [255:0] a_write_data,
  input  logic [255:0] a_read_data,
  output logic b_enable,
  output logic [7:0] b_address,
  output logic [255:0] b_write_data,
  input  logic [255:0] b_read_data,
  output logic r_enable,
  output logic r_write,
  output logic [7:0] r_address,
  output logic [255:0] r_write_data,
  input  logic [255:0] r_read_data,

  // Array merge unit
  output logic merge_start,
  output logic [1:0] merge_mode,
  output logic [12:0] merge_count0,
  output logic [12:0] merge_count1,
  input  logic merge_rd0_en,
  input  logic [7:0] merge_rd0_addr,
  output logic [255:0] merge_rd0_data,
  input  logic merge_rd1_en,
  input  logic [7:0] merge_rd1_addr,
  output logic [255:0] merge_rd1_data,
  input  logic merge_wr_en,
  input  logic [7:0] merge_wr_addr,
  input  logic [255:0] merge_wr_data,
  input  logic merge_done,
  input  logic [12:0] merge_cardinality,
  input  logic [8:0] merge_beats,

  // Bitmap and run unit
  output logic unit_load_start,
  output logic unit_load_valid,
  output logic [7:0] unit_load_index,
  output logic [255:0] unit_load_a,
  output logic [255:0] unit_load_b,
  output logic unit_load_write,
  output logic unit_load_last,
  output logic [1:0] unit_load_op,
  output logic unit_load_runs,
  output logic [12:0] unit_load_count,
  output logic unit_stream_start,
  output logic [1:0] unit_op,
  output logic [1:0] unit_a_type,
  output logic [1:0] unit_b_type,
  output logic [12:0] unit_a_count,
  output logic [12:0] unit_b_count,
  input  logic unit_rd_a_en,
  input  logic [7:0] unit_rd_a_addr,
  output logic [255:0] unit_rd_a_data,
  input  logic unit_rd_b_en,
  input  logic [7:0] unit_rd_b_addr,
  output logic [255:0] unit_rd_b_data,
  input  logic unit_wr_en,
  input  logic [7:0] unit_wr_addr,
  input  logic [255:0] unit_wr_data,
  input  logic unit_done,
  input  logic [16:0] unit_cardinality,
  input  logic [15:0] unit_runs,
  input  logic [7:0] unit_first_word,
  input  logic [7:0] unit_last_word,
  input  logic [11:0] unit_value_cycles,
  input  logic [12:0] unit_run_cycles,

  // Type converter
  output logic convert_start,
  output logic convert_to_runs,
  output logic [16:0] convert_cardinality,
  output logic [15:0] convert_runs,
  input  logic convert_rd_en,
  input  logic [7:0] convert_rd_addr,
  output logic [255:0] convert_rd_data,
  input  logic convert_wr_en,
  input  logic [7:0] convert_wr_addr,
  input  logic [255:0] convert_wr_data,
  input  logic convert_done,
  input  logic [8:0] convert_beats,
  output logic b_write_enabled
);

  logic b_write;

  soe_lane_ctrl ctrl (.*);

  assign b_write_enabled = b_write && b_enable;

endmodule
