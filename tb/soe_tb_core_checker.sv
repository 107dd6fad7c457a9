`timescale 1ns/1ps

// Stream-side reset rules seen at the ports
module soe_tb_core_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        opa_desc_valid,
  input logic        opa_desc_ready,
  input logic [31:0] opa_desc,
  input logic        opa_ready,
  input logic        opb_desc_valid,
  input logic        opb_desc_ready,
  input logic [31:0] opb_desc,
  input logic        opb_ready,
  input logic        res_desc_valid,
  input logic        res_valid,
  input logic        cmp_valid
);

  int fails = 0;
  int edges_in_reset = 0;
  bit started = 1'b0;
  bit open_a = 1'b0;
  bit open_b = 1'b0;
  longint cycle = 0;

  function automatic void fail(string message);
    fails++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit is_open(logic [31:0] value);
    return value[31] && !value[30];
  endfunction

  // Values sampled here are those left by the previous edge. The synchronizer
  // asserts at once, so two edges into the reset every pin register is clear.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (edges_in_reset >= 2) begin
        if (opa_desc_ready || opa_ready || opb_desc_ready || opb_ready)
          fail($sformatf("ready high %0d edges into core reset (opa_desc %0d opa %0d opb_desc %0d opb %0d)",
                         edges_in_reset, opa_desc_ready, opa_ready, opb_desc_ready, opb_ready));
        if (res_desc_valid || res_valid || cmp_valid)
          fail($sformatf("result valid high %0d edges into core reset (res_desc %0d res %0d cmp %0d)",
                         edges_in_reset, res_desc_valid, res_valid, cmp_valid));
      end
      edges_in_reset++;
      started = 1'b1;
      open_a = 1'b0;
      open_b = 1'b0;
    end else if (started) begin
      edges_in_reset = 0;

      // No beat is taken before the stream's open marker
      if (opa_ready && !open_a)
        fail("opa_ready high before an open marker was accepted after core reset");
      if (opb_ready && !open_b)
        fail("opb_ready high before an open marker was accepted after core reset");
      if (opa_desc_valid && opa_desc_ready && is_open(opa_desc))
        open_a = 1'b1;
      if (opb_desc_valid && opb_desc_ready && is_open(opb_desc))
        open_b = 1'b1;
    end
  end

endmodule
