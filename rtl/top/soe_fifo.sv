// FIFO whose head entry sits in its own register, loaded from storage or
// straight from the push port when the storage is empty. Wide instances gate
// the clock of each entry instead of holding it through a multiplexer.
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

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic stored_any;
  logic head_free;
  logic take;
  logic bypass;
  logic storage_write;
  logic storage_read;

  assign stored_any = stored != '0;
  assign head_free = !head_valid || pop;
  assign peek_valid = stored_any || push;
  assign peek_data = stored_any ? storage[read_pointer] : push_data;
  assign take = peek_valid && !hold;
  assign head_load = head_free && take;
  assign bypass = head_load && !stored_any;
  assign storage_read = head_load && stored_any;
  assign storage_write = push && !bypass;
  assign level = LEVEL_BITS'(stored) + LEVEL_BITS'(head_valid);

  // Next storage state for a free and for a held head register, so that a
  // pop from an output pin only selects between the two
  logic [COUNT_BITS-1:0] stored_if_free;
  logic [COUNT_BITS-1:0] stored_if_held;
  logic [POINTER_BITS-1:0] write_if_free;
  logic [POINTER_BITS-1:0] write_if_held;
  logic [POINTER_BITS-1:0] read_if_free;
  logic [POINTER_BITS-1:0] write_step;
  logic [POINTER_BITS-1:0] read_step;
  logic free_write;
  logic free_read;

  assign write_step = write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
  assign read_step = read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign free_read = take && stored_any;
  assign free_write = push && !(take && !stored_any);
  assign stored_if_free = stored + COUNT_BITS'(free_write) - COUNT_BITS'(free_read);
  assign stored_if_held = stored + COUNT_BITS'(push);
  assign write_if_free = free_write ? write_step : write_pointer;
  assign write_if_held = push ? write_step : write_pointer;
  assign read_if_free = free_read ? read_step : read_pointer;

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  if (GATED) begin : gen_gated
    logic head_clk;

    soe_clock_gate head_gate (
      .clk(clk),
      .enable(head_load || !rst_n),
      .test_enable(test_enable),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_data <= peek_data;
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
      logic entry_clk;
      logic [WIDTH-1:0] entry_data;

      // A bypassed push is written too, since the pointer does not move
      // over it; this keeps the output handshake out of the gate enable.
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
      if (storage_write) begin
        storage[write_pointer] <= push_data;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else if (head_free) begin
      write_pointer <= write_if_free;
      read_pointer <= read_if_free;
      stored <= stored_if_free;
    end else begin
      write_pointer <= write_if_held;
      stored <= stored_if_held;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(storage_write && !storage_read && stored == COUNT_BITS'(DEPTH)));

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && !head_valid));

endmodule
