// Lantaura-SOE top level: two ingress units, the key dispatcher, the column
// heads, the result collector and the register port around six lanes that
// stand in two columns of three
module soe_top
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Operand A
  input  logic opa_desc_valid,
  output logic opa_desc_ready,
  input  logic [31:0] opa_desc,
  input  logic opa_valid,
  output logic opa_ready,
  input  logic [255:0] opa_data,
  input  logic opa_last,

  // Operand B
  input  logic opb_desc_valid,
  output logic opb_desc_ready,
  input  logic [31:0] opb_desc,
  input  logic opb_valid,
  output logic opb_ready,
  input  logic [255:0] opb_data,
  input  logic opb_last,

  // Results
  output logic res_desc_valid,
  input  logic res_desc_ready,
  output logic [63:0] res_desc,
  output logic res_valid,
  input  logic res_ready,
  output logic [255:0] res_data,
  output logic res_last,

  // Completion records
  output logic cmp_valid,
  input  logic cmp_ready,
  output logic [63:0] cmp_record,

  // Register port
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int TIME_BITS = 10;

  // Core reset
  logic core_rst_n;

  soe_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[31:24] = '0;


  // Ingress
  logic a_head_valid;
  logic [31:0] a_head_desc;
  logic a_head_bad;
  logic [TIME_BITS-1:0] a_head_age;
  logic a_head_pop;
  logic a_beat_valid;
  logic [BEAT_BITS-1:0] a_beat_data;
  logic a_beat_last;
  logic a_beat_error;
  logic a_beat_pop;
  logic b_head_valid;
  logic [31:0] b_head_desc;
  logic b_head_bad;
  logic [TIME_BITS-1:0] b_head_age;
  logic b_head_pop;
  logic b_beat_valid;
  logic [BEAT_BITS-1:0] b_beat_data;
  logic b_beat_last;
  logic b_beat_error;
  logic b_beat_pop;
  logic [1:0] ingress_waiting;

  soe_ingress #(
    .TIME_BITS(TIME_BITS)
  ) u_ingress_a (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_valid(opa_desc_valid),
    .desc_ready(opa_desc_ready),
    .desc(opa_desc),
    .data_valid(opa_valid),
    .data_ready(opa_ready),
    .data(opa_data),
    .data_last(opa_last),
    .head_valid(a_head_valid),
    .head_desc(a_head_desc),
    .head_bad(a_head_bad),
    .head_age(a_head_age),
    .head_pop(a_head_pop),
    .beat_valid(a_beat_valid),
    .beat_data(a_beat_data),
    .beat_last(a_beat_last),
    .beat_error(a_beat_error),
    .beat_pop(a_beat_pop),
    .waiting(ingress_waiting[0])
  );

  soe_ingress #(
    .TIME_BITS(TIME_BITS)
  ) u_ingress_b (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .desc_valid(opb_desc_valid),
    .desc_ready(opb_desc_ready),
    .desc(opb_desc),
    .data_valid(opb_valid),
    .data_ready(opb_ready),
    .data(opb_data),
    .data_last(opb_last),
    .head_valid(b_head_valid),
    .head_desc(b_head_desc),
    .head_bad(b_head_bad),
    .head_age(b_head_age),
    .head_pop(b_head_pop),
    .beat_valid(b_beat_valid),
    .beat_data(b_beat_data),
    .beat_last(b_beat_last),
    .beat_error(b_beat_error),
    .beat_pop(b_beat_pop),
    .waiting(ingress_waiting[1])
  );

  // Dispatcher
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] write_toggle;
  logic [LANES-1:0] done_toggle;
  logic [2:0] fwd_lane;
  logic fwd_cmd_valid;
  lane_cmd_t fwd_cmd;
  logic fwd_a_valid;
  logic fwd_a_last;
  logic fwd_a_error;
  logic fwd_b_valid;
  logic fwd_b_last;
  logic fwd_b_error;
  logic order_push;
  logic [5:0] order_entry;
  logic token_push;
  logic [15:0] token;
  logic token_ready;
  logic job_valid;
  logic [2:0] job_lane;
  logic [TIME_BITS-1:0] job_age;
  logic query_open;
  logic pair_event;
  logic pass_event;
  logic drop_event;

  soe_dispatcher #(
    .TIME_BITS(TIME_BITS)
  ) u_dispatcher (
    .clk(clk),
    .rst_n(core_rst_n),
    .a_head_valid(a_head_valid),
    .a_head_desc(a_head_desc),
    .a_head_bad(a_head_bad),
    .a_head_age(a_head_age),
    .a_head_pop(a_head_pop),
    .b_head_valid(b_head_valid),
    .b_head_desc(b_head_desc),
    .b_head_bad(b_head_bad),
    .b_head_age(b_head_age),
    .b_head_pop(b_head_pop),
    .a_beat_valid(a_beat_valid),
    .a_beat_last(a_beat_last),
    .a_beat_error(a_beat_error),
    .a_beat_pop(a_beat_pop),
    .b_beat_valid(b_beat_valid),
    .b_beat_last(b_beat_last),
    .b_beat_error(b_beat_error),
    .b_beat_pop(b_beat_pop),
    .lane_enable(lane_enable),
    .done_toggle(done_toggle),
    .lane_busy(lane_busy),
    .fwd_lane(fwd_lane),
    .fwd_cmd_valid(fwd_cmd_valid),
    .fwd_cmd(fwd_cmd),
    .fwd_a_valid(fwd_a_valid),
    .fwd_a_last(fwd_a_last),
    .fwd_a_error(fwd_a_error),
    .fwd_b_valid(fwd_b_valid),
    .fwd_b_last(fwd_b_last),
    .fwd_b_error(fwd_b_error),
    .order_push(order_push),
    .order_entry(order_entry),
    .token_push(token_push),
    .token(token),
    .token_ready(token_ready),
    .job_valid(job_valid),
    .job_lane(job_lane),
    .job_age(job_age),
    .query_open(query_open),
    .pair_event(pair_event),
    .pass_event(pass_event),
    .drop_event(drop_event)
  );

  // Column heads
  logic credit_valid;
  logic [2:0] credit_lane;
  logic credit_release;
  logic [1:0] column_rst_n;
  fwd_ctrl_t [1:0] head_ctrl;
  logic [1:0][BEAT_BITS-1:0] head_a_data;
  logic [1:0][BEAT_BITS-1:0] head_b_data;

  soe_distribution u_distribution (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane(fwd_lane),
    .cmd_valid(fwd_cmd_valid),
    .cmd(fwd_cmd),
    .a_valid(fwd_a_valid),
    .a_last(fwd_a_last),
    .a_error(fwd_a_error),
    .b_valid(fwd_b_valid),
    .b_last(fwd_b_last),
    .b_error(fwd_b_error),
    .a_data(a_beat_data),
    .b_data(b_beat_data),
    .credit_valid(credit_valid),
    .credit_lane(credit_lane),
    .credit_release(credit_release),
    .column_rst_n(column_rst_n),
    .head_ctrl(head_ctrl),
    .head_a_data(head_a_data),
    .head_b_data(head_b_data)
  );

  // Lanes, lane i in column i / 3 and row i % 3
  logic [LANES-1:0] lane_rst_out_n;
  logic [LANES-1:0][$bits(fwd_ctrl_t)-1:0] fwd_ctrl;
  logic [LANES-1:0][BEAT_BITS-1:0] fwd_a_data;
  logic [LANES-1:0][BEAT_BITS-1:0] fwd_b_data;
  logic [LANES-1:0][$bits(ret_ctrl_t)-1:0] ret_ctrl;
  logic [LANES-1:0][BEAT_BITS-1:0] ret_data;
  logic [LANES-1:0][3*$bits(lane_status_t)-1:0] ret_status;

  soe_lane u_lane_0 (
    .clk(clk),
    .rst_n(column_rst_n[0]),
    .rst_out_n(lane_rst_out_n[0]),
    .lane_id(3'b000),
    .fwd_in_ctrl(head_ctrl[0]),
    .fwd_in_a_data(head_a_data[0]),
    .fwd_in_b_data(head_b_data[0]),
    .fwd_out_ctrl(fwd_ctrl[0]),
    .fwd_out_a_data(fwd_a_data[0]),
    .fwd_out_b_data(fwd_b_data[0]),
    .ret_in_ctrl(ret_ctrl[1]),
    .ret_in_data(ret_data[1]),
    .ret_in_status(ret_status[1]),
    .ret_out_ctrl(ret_ctrl[0]),
    .ret_out_data(ret_data[0]),
    .ret_out_status(ret_status[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  soe_lane u_lane_1 (
    .clk(clk),
    .rst_n(lane_rst_out_n[0]),
    .rst_out_n(lane_rst_out_n[1]),
    .lane_id(3'b001),
    .fwd_in_ctrl(fwd_ctrl[0]),
    .fwd_in_a_data(fwd_a_data[0]),
    .fwd_in_b_data(fwd_b_data[0]),
    .fwd_out_ctrl(fwd_ctrl[1]),
    .fwd_out_a_data(fwd_a_data[1]),
    .fwd_out_b_data(fwd_b_data[1]),
    .ret_in_ctrl(ret_ctrl[2]),
    .ret_in_data(ret_data[2]),
    .ret_in_status(ret_status[2]),
    .ret_out_ctrl(ret_ctrl[1]),
    .ret_out_data(ret_data[1]),
    .ret_out_status(ret_status[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  soe_lane u_lane_2 (
    .clk(clk),
    .rst_n(lane_rst_out_n[1]),
    .rst_out_n(lane_rst_out_n[2]),
    .lane_id(3'b010),
    .fwd_in_ctrl(fwd_ctrl[1]),
    .fwd_in_a_data(fwd_a_data[1]),
    .fwd_in_b_data(fwd_b_data[1]),
    .fwd_out_ctrl(fwd_ctrl[2]),
    .fwd_out_a_data(fwd_a_data[2]),
    .fwd_out_b_data(fwd_b_data[2]),
    .ret_in_ctrl('0),
    .ret_in_data('0),
    .ret_in_status('0),
    .ret_out_ctrl(ret_ctrl[2]),
    .ret_out_data(ret_data[2]),
    .ret_out_status(ret_status[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  soe_lane u_lane_3 (
    .clk(clk),
    .rst_n(column_rst_n[1]),
    .rst_out_n(lane_rst_out_n[3]),
    .lane_id(3'b100),
    .fwd_in_ctrl(head_ctrl[1]),
    .fwd_in_a_data(head_a_data[1]),
    .fwd_in_b_data(head_b_data[1]),
    .fwd_out_ctrl(fwd_ctrl[3]),
    .fwd_out_a_data(fwd_a_data[3]),
    .fwd_out_b_data(fwd_b_data[3]),
    .ret_in_ctrl(ret_ctrl[4]),
    .ret_in_data(ret_data[4]),
    .ret_in_status(ret_status[4]),
    .ret_out_ctrl(ret_ctrl[3]),
    .ret_out_data(ret_data[3]),
    .ret_out_status(ret_status[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  soe_lane u_lane_4 (
    .clk(clk),
    .rst_n(lane_rst_out_n[3]),
    .rst_out_n(lane_rst_out_n[4]),
    .lane_id(3'b101),
    .fwd_in_ctrl(fwd_ctrl[3]),
    .fwd_in_a_data(fwd_a_data[3]),
    .fwd_in_b_data(fwd_b_data[3]),
    .fwd_out_ctrl(fwd_ctrl[4]),
    .fwd_out_a_data(fwd_a_data[4]),
    .fwd_out_b_data(fwd_b_data[4]),
    .ret_in_ctrl(ret_ctrl[5]),
    .ret_in_data(ret_data[5]),
    .ret_in_status(ret_status[5]),
    .ret_out_ctrl(ret_ctrl[4]),
    .ret_out_data(ret_data[4]),
    .ret_out_status(ret_status[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  soe_lane u_lane_5 (
    .clk(clk),
    .rst_n(lane_rst_out_n[4]),
    .rst_out_n(lane_rst_out_n[5]),
    .lane_id(3'b110),
    .fwd_in_ctrl(fwd_ctrl[4]),
    .fwd_in_a_data(fwd_a_data[4]),
    .fwd_in_b_data(fwd_b_data[4]),
    .fwd_out_ctrl(fwd_ctrl[5]),
    .fwd_out_a_data(fwd_a_data[5]),
    .fwd_out_b_data(fwd_b_data[5]),
    .ret_in_ctrl('0),
    .ret_in_data('0),
    .ret_in_status('0),
    .ret_out_ctrl(ret_ctrl[5]),
    .ret_out_data(ret_data[5]),
    .ret_out_status(ret_status[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );
  // Collector
  logic result_event;
  logic query_event;
  logic error_event;

  soe_collector u_collector (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .return_ctrl({ret_ctrl[3], ret_ctrl[0]}),
    .return_data({ret_data[3], ret_data[0]}),
    .return_status({ret_status[3], ret_status[0]}),
    .order_push(order_push),
    .order_entry(order_entry),
    .token_push(token_push),
    .token(token),
    .token_ready(token_ready),
    .credit_valid(credit_valid),
    .credit_lane(credit_lane),
    .credit_release(credit_release),
    .write_toggle(write_toggle),
    .done_toggle(done_toggle),
    .res_desc_valid(res_desc_valid),
    .res_desc_ready(res_desc_ready),
    .res_desc(res_desc),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .cmp_record(cmp_record),
    .result_event(result_event),
    .query_event(query_event),
    .error_event(error_event)
  );

  // Performance registers
  logic clear;
  logic [7:0] desc_latency;
  logic [15:0] turnaround;

  soe_perf #(
    .TIME_BITS(TIME_BITS)
  ) u_perf (
    .clk(clk),
    .rst_n(core_rst_n),
    .job_valid(job_valid),
    .job_lane(job_lane),
    .job_age(job_age),
    .write_toggle(write_toggle),
    .done_toggle(done_toggle),
    .clear(clear),
    .desc_latency(desc_latency),
    .turnaround(turnaround)
  );

  // Register port
  soe_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_enable(lane_enable),
    .clear(clear),
    .lane_busy(lane_busy),
    .query_open(query_open),
    .ingress_waiting(ingress_waiting),
    .query_event(query_event),
    .pair_event(pair_event),
    .pass_event(pass_event),
    .drop_event(drop_event),
    .result_event(result_event),
    .error_event(error_event),
    .desc_latency(desc_latency),
    .turnaround(turnaround)
  );

endmodule
