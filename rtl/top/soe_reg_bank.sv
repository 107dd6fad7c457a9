// Register bank and event counters, in the core clock domain
module soe_reg_bank
  import soe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Access from the register port
  input  logic access,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // Engine
  output logic [LANES-1:0] lane_enable,
  output logic clear,
  input  logic [LANES-1:0] lane_busy,
  input  logic query_open,
  input  logic [1:0] ingress_waiting,
  input  logic query_event,
  input  logic pair_event,
  input  logic pass_event,
  input  logic drop_event,
  input  logic result_event,
  input  logic error_event,
  input  logic [7:0] desc_latency,
  input  logic [15:0] turnaround
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LANE_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_QUERIES = 8'h0C;
  localparam logic [7:0] ADDR_PAIRS = 8'h10;
  localparam logic [7:0] ADDR_PASSES = 8'h14;
  localparam logic [7:0] ADDR_DROPS = 8'h18;
  localparam logic [7:0] ADDR_RESULTS = 8'h1C;
  localparam logic [7:0] ADDR_ERRORS = 8'h20;
  localparam logic [7:0] ADDR_SCRATCH = 8'h24;
  localparam logic [7:0] ADDR_CLEAR = 8'h28;
  localparam logic [7:0] ADDR_DESC_LATENCY = 8'h2C;
  localparam logic [7:0] ADDR_TURNAROUND = 8'h30;
  localparam logic [31:0] DESIGN_ID = 32'h534F4501;

  logic [31:0] scratch;
  logic [31:0] queries;
  logic [31:0] pairs;
  logic [31:0] passes;
  logic [31:0] drops;
  logic [31:0] results;
  logic [31:0] errors;
  logic write_access;

  assign write_access = access && write;
  assign clear = write_access && address == ADDR_CLEAR && write_data[0];

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '1;
      scratch <= '0;
    end else begin
      if (write_access && address == ADDR_LANE_ENABLE) begin
        lane_enable <= write_data[LANES-1:0];
      end
      if (write_access && address == ADDR_SCRATCH) begin
        scratch <= write_data;
      end
    end
  end

  // Events are registered first, away from the pairing loop and the pins
  logic [5:0] events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {query_event, pair_event, pass_event, drop_event, result_event, error_event};
    end
  end

  // Event counters; a clear wins over an increment
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queries <= '0;
      pairs <= '0;
      passes <= '0;
      drops <= '0;
      results <= '0;
      errors <= '0;
    end else begin
      queries <= queries + 32'(events[5]);
      pairs <= pairs + 32'(events[4]);
      passes <= passes + 32'(events[3]);
      drops <= drops + 32'(events[2]);
      results <= results + 32'(events[1]);
      errors <= errors + 32'(events[0]);
    end
  end

  // Read
  always_comb begin
    case (address)
      ADDR_ID: read_data = DESIGN_ID;
      ADDR_LANE_ENABLE: read_data = 32'(lane_enable);
      ADDR_STATUS: read_data = {21'd0, ingress_waiting, query_open, 2'd0, lane_busy};
      ADDR_QUERIES: read_data = queries;
      ADDR_PAIRS: read_data = pairs;
      ADDR_PASSES: read_data = passes;
      ADDR_DROPS: read_data = drops;
      ADDR_RESULTS: read_data = results;
      ADDR_ERRORS: read_data = errors;
      ADDR_SCRATCH: read_data = scratch;
      ADDR_DESC_LATENCY: read_data = 32'(desc_latency);
      ADDR_TURNAROUND: read_data = 32'(turnaround);
      default: read_data = '0;
    endcase
  end

endmodule
