// Operand ingress of one stream. Pin registers take descriptors and beats, a
// descriptor FIFO feeds the key dispatcher, and a short data FIFO holds raw
// beats until the count check moves them into the beat head register. The
// check numbers the beats of each container against the count of its
// descriptor, ends the container at the expected beat or at an early last,
// and flags the beat that ends it when the two disagree.
module soe_ingress
  import soe_pkg::*;
#(
  parameter int TIME_BITS = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Pins
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [31:0] desc,
  input  logic data_valid,
  output logic data_ready,
  input  logic [BEAT_BITS-1:0] data,
  input  logic data_last,

  // Descriptor head
  output logic head_valid,
  output logic [31:0] head_desc,
  output logic head_bad,
  output logic [TIME_BITS-1:0] head_age,
  input  logic head_pop,

  // Beat head
  output logic beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic beat_last,
  output logic beat_error,
  input  logic beat_pop,

  output logic waiting
);

  localparam int DESC_DEPTH = 2;
  localparam int DESC_SPACE = DESC_DEPTH + 1;
  localparam int COUNT_DEPTH = 2;
  localparam int COUNT_SPACE = COUNT_DEPTH + 1;
  localparam int DATA_DEPTH = 2;
  localparam int INDEX_BITS = 10;
  localparam int DESC_WIDTH = 32 + 1;

  // Descriptor pin registers
  logic desc_offered;
  logic desc_ready_copy;
  logic desc_ready_seen;
  logic [31:0] desc_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_offered <= 1'b0;
      desc_ready_seen <= 1'b0;
    end else begin
      desc_offered <= desc_valid;
      desc_ready_seen <= desc_ready_copy;
    end
  end

  always_ff @(posedge clk) begin
    desc_pin <= desc;
  end

  // Descriptor checks
  container_desc_t pin_container;
  logic desc_taken;
  logic pin_marker;
  logic pin_open;
  logic desc_keep;
  logic container_keep;
  logic pin_bad;

  assign pin_container = desc_pin;
  assign desc_taken = desc_offered && desc_ready_seen;
  assign pin_marker = desc_pin[31];
  assign pin_open = pin_marker && !desc_pin[30];
  assign desc_keep = desc_taken && (!waiting || pin_open);
  assign container_keep = desc_keep && !pin_marker;

  always_comb begin
    case (pin_container.ctype)
      TYPE_ARRAY: pin_bad = pin_container.count > 13'd4096;
      TYPE_BITMAP: pin_bad = pin_container.count != 13'd0;
      TYPE_RUN: pin_bad = pin_container.count > 13'd2048;
      default: pin_bad = 1'b1;
    endcase
  end

  // Open marker wait after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
    end else if (desc_taken && pin_open) begin
      waiting <= 1'b0;
    end
  end

  // Descriptor FIFO
  logic [DESC_WIDTH-1:0] desc_head_entry;
  logic [$clog2(DESC_SPACE + 1)-1:0] desc_level;

  soe_fifo #(
    .WIDTH(DESC_WIDTH),
    .DEPTH(DESC_DEPTH)
  ) desc_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(desc_keep),
    .push_data({pin_bad && !pin_marker, desc_pin}),
    .pop(head_pop),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(head_valid),
    .head_data(desc_head_entry),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level(desc_level)
  );

  assign head_desc = desc_head_entry[31:0];
  assign head_bad = desc_head_entry[32];

  // Descriptor ages
  // A descriptor can wait without bound behind a stalled result stream, so
  // each entry's age counts up from the pin register and stops at its
  // largest value, where a time stamp would wrap. The ages move with the
  // entries, the head's first.
  localparam int ENTRIES = DESC_DEPTH + 1;

  logic [ENTRIES-1:0][TIME_BITS-1:0] entry_age;
  logic desc_pop;

  assign desc_pop = head_pop && head_valid;
  assign head_age = entry_age[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_age <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        logic [TIME_BITS-1:0] age;
        age = desc_pop ? (entry + 1 < ENTRIES ? entry_age[entry + 1] : '0) : entry_age[entry];
        if (desc_keep && 32'(entry) == 32'(desc_level) - 32'(desc_pop)) begin
          entry_age[entry] <= TIME_BITS'(2);
        end else begin
          entry_age[entry] <= age == '1 ? age : age + 1'b1;
        end
      end
    end
  end

  // Type and count of the containers still arriving, as given, since the pin
  // register and the count check stand far apart
  logic count_valid;
  logic [1:0] count_type;
  logic [12:0] count_value;
  logic count_pop;
  logic [$clog2(COUNT_SPACE + 1)-1:0] count_level;

  soe_fifo #(
    .WIDTH(15),
    .DEPTH(COUNT_DEPTH)
  ) count_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .push(container_keep),
    .push_data({pin_container.ctype, pin_container.count}),
    .pop(count_pop),
    .pop_ready(1'b1),
    .hold(1'b0),
    .head_valid(count_valid),
    .head_data({count_type, count_value}),
    .head_load(),
    .peek_valid(),
    .peek_data(),
    .level(count_level)
  );

  // The ready flip-flop leaves room for a descriptor in the pin register and
  // one more that may be taken at the next edge, with no credit for a pop.
  // The pin has a flip-flop of its own and the logic here reads a copy, so
  // that placement can keep the pin's one near the pin.
  logic desc_room;

  assign desc_room = 32'(desc_level) + 32'(desc_keep) + 32'(desc_ready_copy) < DESC_SPACE
    && 32'(count_level) + 32'(container_keep) + 32'(desc_ready_copy) < COUNT_SPACE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      desc_ready_copy <= 1'b0;
    end else begin
      desc_ready <= desc_room;
      desc_ready_copy <= desc_room;
    end
  end

  // Data pin registers
  logic data_offered;
  logic data_ready_copy;
  logic data_ready_seen;
  logic [BEAT_BITS-1:0] data_pin;
  logic data_pin_last;
  logic beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_offered <= 1'b0;
      data_ready_seen <= 1'b0;
    end else begin
      data_offered <= data_valid;
      data_ready_seen <= data_ready_copy;
    end
  end

  always_ff @(posedge clk) begin
    data_pin <= data;
    data_pin_last <= data_last;
  end

  assign beat_taken = data_offered && data_ready_seen;

  // Raw beat storage. Every beat taken at the pins is written and moves the
  // write pointer, and every beat that leaves moves the read pointer, a
  // bypassed one included. The fill is kept as a thermometer code.
  logic [BEAT_BITS:0] storage [DATA_DEPTH];
  logic write_pointer;
  logic read_pointer;
  logic [DATA_DEPTH-1:0] filled;
  logic stored_any;
  logic source_valid;
  logic [BEAT_BITS-1:0] source_data;
  logic source_last;

  assign stored_any = filled[0];
  assign source_valid = stored_any || beat_taken;
  assign source_data = stored_any ? storage[read_pointer][BEAT_BITS-1:0] : data_pin;
  assign source_last = stored_any ? storage[read_pointer][BEAT_BITS] : data_pin_last;

  // Count check. Beat n of a container is the last one expected when the
  // count lies in (16n, 16n + 16] for an array or in (8n, 8n + 8] for runs,
  // which two comparisons with n and n + 1 find without a subtraction.
  logic discarding;
  logic [INDEX_BITS-1:0] beat_index;
  logic [INDEX_BITS:0] beat_number;
  logic count_zero;
  logic array_end;
  logic run_end;
  logic at_expected;

  assign beat_number = (INDEX_BITS + 1)'(beat_index) + 1'b1;
  assign count_zero = count_value == 13'd0;
  assign array_end = count_value[3:0] != 4'd0
    ? (INDEX_BITS + 1)'(count_value[12:4]) == (INDEX_BITS + 1)'(beat_index)
    : (INDEX_BITS + 1)'(count_value[12:4]) == beat_number;
  assign run_end = count_value[2:0] != 3'd0
    ? (INDEX_BITS + 1)'(count_value[12:3]) == (INDEX_BITS + 1)'(beat_index)
    : (INDEX_BITS + 1)'(count_value[12:3]) == beat_number;

  always_comb begin
    case (count_type)
      TYPE_ARRAY: at_expected = count_zero ? beat_index == '0 : array_end;
      TYPE_RUN: at_expected = count_zero ? beat_index == '0 : run_end;
      default: at_expected = beat_index == INDEX_BITS'(BEATS_MAX - 1);
    endcase
  end

  // The beat pop comes late from the key dispatcher, across the band, so the
  // storage works out its next state for both values and the pop selects
  // last
  logic [1:0] take_if;
  logic [1:0] load_if;
  logic [1:0] gate_if;
  logic [1:0] read_if;

  always_comb begin
    for (int pop = 0; pop < 2; pop++) begin
      take_if[pop] = source_valid && (discarding || (count_valid && (!beat_valid || pop[0])));
      load_if[pop] = take_if[pop] && !discarding;
      gate_if[pop] = load_if[pop] || !rst_n;
      read_if[pop] = read_pointer ^ take_if[pop];
    end
  end

  logic head_free;
  logic source_take;
  logic head_load;
  logic container_end;

  assign head_free = !beat_valid || beat_pop;
  assign source_take = beat_pop ? take_if[1] : take_if[0];
  assign head_load = beat_pop ? load_if[1] : load_if[0];
  assign container_end = source_last || at_expected;
  assign count_pop = head_load && container_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b0;
      beat_index <= '0;
    end else begin
      if (head_load) begin
        beat_index <= container_end ? '0 : beat_number[INDEX_BITS-1:0];
        discarding <= at_expected && !source_last;
      end else if (source_take && source_last) begin
        discarding <= 1'b0;
      end
    end
  end

  // Beat head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (head_free) begin
      beat_valid <= head_load;
    end
  end

  logic head_clk;

  soe_clock_gate head_gate (
    .clk(clk),
    .enable(beat_pop ? gate_if[1] : gate_if[0]),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    beat_data <= source_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
      beat_error <= 1'b0;
    end else if (head_load) begin
      beat_last <= container_end;
      beat_error <= source_last != at_expected;
    end
  end

  // Raw storage, each entry on its own gated clock
  for (genvar entry = 0; entry < DATA_DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    logic [BEAT_BITS:0] entry_data;

    soe_clock_gate entry_gate (
      .clk(clk),
      .enable((beat_taken && write_pointer == 1'(entry)) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {data_pin_last, data_pin};
    end

    assign storage[entry] = entry_data;
  end

  // Fill after this edge, with a beat leaving and with none
  logic [DATA_DEPTH-1:0] filled_taken;
  logic [DATA_DEPTH-1:0] filled_kept;

  assign filled_taken = beat_taken ? filled : {1'b0, filled[DATA_DEPTH-1:1]};
  assign filled_kept = beat_taken ? {filled[DATA_DEPTH-2:0], 1'b1} : filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
    end else begin
      if (beat_taken) begin
        write_pointer <= !write_pointer;
      end
      read_pointer <= beat_pop ? read_if[1] : read_if[0];
      filled <= source_take ? filled_taken : filled_kept;
    end
  end

  // Data ready. The storage must take the beat that may be accepted at this
  // edge and one more, because the head register waits while a count is
  // missing; the pop of this cycle is counted so that two entries suffice.
  // As for the descriptors, the pin's flip-flop drives nothing else.
  logic ready_allowed;
  logic ready_if_taken;
  logic ready_if_kept;
  logic data_ready_next;

  assign ready_allowed = !(waiting && !(desc_taken && pin_open));
  assign ready_if_taken = !filled_taken[DATA_DEPTH - 1 - 32'(data_ready_copy)] && ready_allowed;
  assign ready_if_kept = !filled_kept[DATA_DEPTH - 1 - 32'(data_ready_copy)] && ready_allowed;
  assign data_ready_next = source_take ? ready_if_taken : ready_if_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
      data_ready_copy <= 1'b0;
    end else begin
      data_ready <= data_ready_next;
      data_ready_copy <= data_ready_next;
    end
  end

  storage_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_taken && !source_take && filled[DATA_DEPTH-1]));

endmodule
