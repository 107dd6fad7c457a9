// Array merge with its buffer reads as the macros answer them: the word read
// in the cycle before, or any value after a cycle without a read
module soe_array_merge_reads (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [1:0]   mode,
  input  logic [12:0]  count0,
  input  logic [12:0]  count1,
  input  logic [255:0] read_data0,
  input  logic [255:0] idle_data0,
  input  logic [255:0] read_data1,
  input  logic [255:0] idle_data1,
  output logic [7:0]   rd0_addr,
  output logic [7:0]   rd1_addr,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,
  output logic         done,
  output logic [12:0]  cardinality,
  output logic [8:0]   beats
);

  logic rd0_en;
  logic rd1_en;
  logic rd0_taken;
  logic rd1_taken;

  always_ff @(posedge clk) begin
    rd0_taken <= rd0_en;
    rd1_taken <= rd1_en;
  end

  soe_array_merge merge (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .mode(mode),
    .count0(count0),
    .count1(count1),
    .rd0_en(rd0_en),
    .rd0_addr(rd0_addr),
    .rd0_data(rd0_taken ? read_data0 : idle_data0),
    .rd1_en(rd1_en),
    .rd1_addr(rd1_addr),
    .rd1_data(rd1_taken ? read_data1 : idle_data1),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .done(done),
    .cardinality(cardinality),
    .beats(beats)
  );

endmodule
