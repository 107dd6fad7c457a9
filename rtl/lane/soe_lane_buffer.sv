// Operand or result buffer, 256 words of 256 bits on one address
module soe_lane_buffer (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  soe_sram_256x128 low_half (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[127:0]),
    .read_data(read_data[127:0])
  );

  soe_sram_256x128 high_half (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data[255:128]),
    .read_data(read_data[255:128])
  );

endmodule
