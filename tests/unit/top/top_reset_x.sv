// Four-state check of soe_top: every control output and every lane control
// input is known after both resets, starting from unknown registers
module top_reset_x;
  import soe_pkg::*;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [255:0] res_data;
  logic [63:0] res_desc;
  logic [63:0] cmp_record;
  logic [31:0] reg_rdata;
  logic [31:0] scan_out;
  logic opa_desc_ready;
  logic opa_ready;
  logic opb_desc_ready;
  logic opb_ready;
  logic res_desc_valid;
  logic res_valid;
  logic res_last;
  logic cmp_valid;
  logic reg_ack;

  always #588 clk = !clk;
  always #2500 reg_clk = !reg_clk;

  soe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .opa_desc_valid(1'b0),
    .opa_desc_ready(opa_desc_ready),
    .opa_desc('0),
    .opa_valid(1'b0),
    .opa_ready(opa_ready),
    .opa_data('0),
    .opa_last(1'b0),
    .opb_desc_valid(1'b0),
    .opb_desc_ready(opb_desc_ready),
    .opb_desc('0),
    .opb_valid(1'b0),
    .opb_ready(opb_ready),
    .opb_data('0),
    .opb_last(1'b0),
    .res_desc_valid(res_desc_valid),
    .res_desc_ready(1'b1),
    .res_desc(res_desc),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .res_last(res_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(1'b1),
    .cmp_record(cmp_record),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  initial begin
    #100;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40000;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #20000;
    if ($isunknown({opa_desc_ready, opa_ready, opb_desc_ready, opb_ready, res_desc_valid, res_valid,
                    cmp_valid, reg_ack, reg_rdata})) begin
      $error("control output unknown after reset");
    end
    if ($isunknown({dut.head_ctrl, dut.credit_valid, dut.column_rst_n})) begin
      $error("lane control input unknown after reset");
    end
    $display("reset check done");
    $finish;
  end

endmodule
