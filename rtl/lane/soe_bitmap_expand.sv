// Expansion pipeline of one side. The step's field codes are registered,
// decoded and gathered over the steps of a word into word_bits, from which
// the word's mask is taken in the next cycle. For an array the decoded bits
// are the values. For a run list they are the run boundaries (the start and
// the value after the end), and the mask is their prefix parity.
module soe_bitmap_expand (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run_mode,
  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic [15:0]          field_en,
  input  logic [15:0][7:0]     field_code,
  output logic [255:0]         mask
);

  logic [15:0]      code_en;
  logic [15:0][7:0] code;
  logic             first;
  logic [7:0]       touching;
  logic [15:0]      decode_en;
  logic [255:0]     decoded;
  logic [255:0]     word_bits;
  logic [255:0]     run_mask;

  // Step codes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_en <= '0;
      first <= 1'b0;
    end else begin
      code_en <= step_valid ? field_en : '0;
      first <= step_valid && step_first;
    end
  end

  always_ff @(posedge clk) begin
    code <= field_code;
  end

  // Touching runs
  // A run that ends just before the next one starts shares its boundary
  // with it. Both are dropped here, because the decoder would merge them
  // into one, while over the steps of a word XOR cancels them. Field 2k is
  // the start of run k and field 2k+1 the value after its end. Run 7 wraps
  // to run 0, which can hold the first run of the next beat.
  always_comb begin
    for (int run = 0; run < 8; run++) begin
      touching[run] = run_mode && code_en[2 * run + 1] && code_en[(2 * run + 2) % 16]
                      && code[2 * run + 1] == code[(2 * run + 2) % 16];
    end
    for (int run = 0; run < 8; run++) begin
      decode_en[2 * run] = code_en[2 * run] && !touching[(run + 7) % 8];
      decode_en[2 * run + 1] = code_en[2 * run + 1] && !touching[run];
    end
  end

  soe_array_expand decode (
    .value_en(decode_en),
    .value(code),
    .mask(decoded)
  );

  // Word gather
  // Each boundary or value occurs in one step only, so XOR gathers them.
  always_ff @(posedge clk) begin
    word_bits <= (first ? '0 : word_bits) ^ decoded;
  end

  soe_run_expand runs (
    .boundary(word_bits),
    .mask(run_mask)
  );

  assign mask = run_mode ? run_mask : word_bits;

endmodule
