// FIFO whose head entry sits in its own register, loaded from storage or
// straight from the push port when the storage is empty. Wide instances gate
// the clock of each entry instead of holding it through a multiplexer. The
// head pops when pop and pop_ready are both high. pop_ready may come late from
// an output channel's ready pin, so it only selects between the next states
// worked out for both of its values.
module soe_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b0,
  parameter int LEVEL_BITS = $clog2(DEPTH + 2)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  input  logic pop,
  input  logic pop_ready,
  input  logic hold,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic head_load,

  output logic peek_valid,
  output logic [WIDTH-1:0] peek_data,
  output logic [LEVEL_BITS-1:0] level
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Every push is written at the write pointer, and every head load moves the
  // read pointer, a bypassed push included, so the write side never waits
  // for the pop.
  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_step;
  logic [POINTER_BITS-1:0] read_step;
  logic [COUNT_BITS-1:0] stored;
  logic stored_any;
  logic take;

  assign stored_any = stored != '0;
  assign peek_valid = stored_any || push;
  assign peek_data = stored_any ? storage[read_pointer] : push_data;
  assign take = peek_valid && !hold;
  assign level = LEVEL_BITS'(stored) + LEVEL_BITS'(head_valid);
  assign write_step = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign read_step = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;

  // Next state without and with pop_ready
  logic [1:0] load_if;
  logic [1:0] valid_if;
  logic [1:0] gate_if;
  logic [1:0][COUNT_BITS-1:0] stored_if;
  logic [1:0][POINTER_BITS-1:0] read_if;

  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      logic head_free;
      head_free = !head_valid || (pop && ready[0]);
      load_if[ready] = head_free && take;
      valid_if[ready] = head_free ? take : head_valid;
      gate_if[ready] = load_if[ready] || !rst_n;
      stored_if[ready] = stored + COUNT_BITS'(push) - COUNT_BITS'(load_if[ready]);
      read_if[ready] = load_if[ready] ? read_step : read_pointer;
    end
  end

  assign head_load = pop_ready ? load_if[1] : load_if[0];

  if (GATED) begin : gen_gated
    logic head_clk;

    soe_clock_gate head_gate (
      .clk(clk),
      .enable(pop_ready ? gate_if[1] : gate_if[0]),
      .test_enable(test_enable),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= peek_data;
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      logic entry_clk;
      logic [WIDTH-1:0] entry_data;

      soe_clock_gate entry_gate (
        .clk(clk),
        .enable((push && write_pointer == POINTER_BITS'(entry)) || !rst_n),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= push_data;
      end

      assign storage[entry] = entry_data;
    end
  end else begin : gen_plain
    always_ff @(posedge clk) begin
      if (head_load) begin
        head_data <= peek_data;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        storage[write_pointer] <= push_data;
      end
    end
  end

  // Head valid and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      head_valid <= pop_ready ? valid_if[1] : valid_if[0];
      read_pointer <= pop_ready ? read_if[1] : read_if[0];
      stored <= pop_ready ? stored_if[1] : stored_if[0];
      if (push) begin
        write_pointer <= write_step;
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !head_load && stored == COUNT_BITS'(DEPTH)));

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && pop_ready && !head_valid));

endmodule
