// Type converter with its write data as the buffers take it, only with the
// write strobe
module soe_type_convert_writes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         to_runs,
  input  logic [16:0]  cardinality,
  input  logic [15:0]  runs,
  input  logic [7:0]   first_word,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [255:0] rd_data,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data_written,
  output logic         done,
  output logic [8:0]   beats
);

  logic [255:0] wr_data;

  soe_type_convert convert (.*);

  assign wr_data_written = wr_data & {256{wr_en}};

endmodule
