// Four-state check of soe_lane: every control output and SRAM control is
// known after reset, starting from unknown registers
module lane_reset_x;
  import soe_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rst_out_n;
  logic [$bits(fwd_ctrl_t)-1:0] fwd_out_ctrl;
  logic [255:0] fwd_out_a_data;
  logic [255:0] fwd_out_b_data;
  logic [$bits(ret_ctrl_t)-1:0] ret_out_ctrl;
  logic [255:0] ret_out_data;
  logic [3*$bits(lane_status_t)-1:0] ret_out_status;
  logic [3:0] scan_out;
  logic [5:0] sram_controls;
  integer cycle;

  always #588 clk = !clk;

  // Row 0, with the longest credit delay
  soe_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_out_n(rst_out_n),
    .lane_id(3'd0),
    .fwd_in_ctrl('0),
    .fwd_in_a_data('0),
    .fwd_in_b_data('0),
    .fwd_out_ctrl(fwd_out_ctrl),
    .fwd_out_a_data(fwd_out_a_data),
    .fwd_out_b_data(fwd_out_b_data),
    .ret_in_ctrl('0),
    .ret_in_data('0),
    .ret_in_status('0),
    .ret_out_ctrl(ret_out_ctrl),
    .ret_out_data(ret_out_data),
    .ret_out_status(ret_out_status),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  assign sram_controls = {dut.buffer_a.enable, dut.buffer_a.write, dut.buffer_b.enable, dut.buffer_b.write,
                          dut.buffer_r.enable, dut.buffer_r.write};

  // The reset is synchronous, so it is held for 34 edges and then the idle
  // lane is watched for 16 more.
  initial begin
    #100;
    rst_n = 1'b0;
    #40000;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    for (cycle = 0; cycle < 16; cycle++) begin
      @(negedge clk);
      if ($isunknown({rst_out_n, fwd_out_ctrl, ret_out_ctrl, ret_out_status, scan_out})) begin
        $error("control output unknown %0d cycles after reset", cycle + 4);
      end
      if ($isunknown(sram_controls)) begin
        $error("SRAM enable or write unknown %0d cycles after reset", cycle + 4);
      end
    end
    $display("reset check done");
    $finish;
  end

endmodule
