// Converter's packer with its write data as the buffers take it, only with
// the write strobe
module soe_convert_pack_writes (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             runs_mode,
  input  logic             step_valid,
  input  logic             step_final,
  input  logic [5:0]       step_take,
  input  logic [7:0]       step_word,
  input  logic [15:0][7:0] even_position,
  input  logic [15:0]      even_valid,
  input  logic             even_carried,
  input  logic [15:0][7:0] odd_position,
  input  logic [15:0]      odd_valid,
  output logic             wr_en,
  output logic [7:0]       wr_addr,
  output logic [255:0]     wr_data_written,
  output logic             done,
  output logic [8:0]       beats
);

  logic [255:0] wr_data;

  soe_convert_pack pack (.*);

  assign wr_data_written = wr_data & {256{wr_en}};

endmodule
