`timescale 1ns/1ps

// Register handshake and reset windows, sampled after each reg_clk edge
module soe_tb_reg_checker (
  input logic        reg_clk,
  input logic        rst_n,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  int fails = 0;
  int core_edges = 0;
  int reg_edges = 0;
  int request_edges = 0;
  int fastest_ack = 1000;
  bit started = 1'b0;
  bit ack_before = 1'b0;
  bit reading = 1'b0;
  logic [31:0] rdata_before;

  function automatic void fail(string message);
    fails++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Edges since each reset fell, and since the request rose
  always @(posedge reg_clk) begin
    core_edges = rst_n ? 0 : core_edges + 1;
    reg_edges = reg_rst_n ? 0 : reg_edges + 1;
    request_edges = reg_req ? request_edges + 1 : 0;
  end

  always @(negedge reg_clk) begin
    if (!started) begin
      started = core_edges >= 3 && reg_edges >= 3;
    end else begin
      if (!rst_n && core_edges >= 3 && reg_ack)
        fail($sformatf("reg_ack high %0d reg_clk edges after rst_n fell", core_edges));
      if (!reg_rst_n && reg_edges >= 1 && reg_ack)
        fail($sformatf("reg_ack high %0d reg_clk edges after reg_rst_n fell", reg_edges));

      // Four-phase handshake
      if (reg_ack && !ack_before) begin
        if (!reg_req)
          fail("reg_ack rose while reg_req was low");
        else if (request_edges < fastest_ack)
          fastest_ack = request_edges;
        reading = !reg_write;
      end
      if (reg_ack && ack_before && reading && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
    end
    ack_before = reg_ack;
    rdata_before = reg_rdata;
  end

endmodule
