// Register port. The reg_clk side registers the pins and passes a request
// level into the core domain, where the access is made once the synchronized
// request is seen; the acknowledge level comes back the same way. Each side
// takes the other's reset state through a two-flop synchronizer, so that a
// request waits for the core, and the core reset also clears reg_ack at once.
module soe_reg_port
  import soe_pkg::*;
(
  // Register side
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  input  logic clk,
  input  logic rst_n,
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

  // Register side reset
  logic port_rst_n;

  soe_reset_sync port_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(port_rst_n)
  );

  // Pin registers
  logic request_pin;
  logic write_pin;
  logic [7:0] address_pin;
  logic [31:0] write_data_pin;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write_pin <= reg_write;
    address_pin <= reg_addr;
    write_data_pin <= reg_wdata;
  end

  // Core state and acknowledge into reg_clk
  logic core_alive;
  logic core_ack;
  logic ack_seen;
  logic request;
  logic [31:0] read_hold;

  soe_sync core_alive_sync (
    .clk(reg_clk),
    .rst_n(port_rst_n),
    .d(rst_n),
    .q(core_alive)
  );

  soe_sync ack_sync (
    .clk(reg_clk),
    .rst_n(port_rst_n),
    .d(core_ack),
    .q(ack_seen)
  );

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_rdata <= '0;
    end else begin
      request <= request_pin && core_alive;
      if (ack_seen && core_alive && !reg_ack) begin
        reg_rdata <= read_hold;
      end
    end
  end

  // An acknowledge raised just before a core reset passes its synchronizer
  // up to two edges ahead of core_alive, so the core reset also clears
  // reg_ack through a reset synchronizer of its own, asserted at once and
  // released with core_alive.
  logic ack_rst_n;

  soe_reset_sync ack_reset (
    .clk(reg_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(ack_rst_n)
  );

  always_ff @(posedge reg_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_ack <= 1'b0;
    end else if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_seen && core_alive;
    end
  end

  // Request and register side state into clk
  logic request_seen;
  logic port_alive;

  soe_sync request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  soe_sync port_alive_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(port_rst_n),
    .q(port_alive)
  );

  // Core side handshake. The address and data are held by the initiator
  // while the request is high, so they are sampled once it is seen.
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DONE
  } state_t;

  state_t state;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic request_live;

  assign request_live = request_seen && port_alive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_live) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= DONE;
          core_ack <= 1'b1;
        end
        default: begin
          if (!request_live) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request_live) begin
      access_write <= write_pin;
      access_address <= address_pin;
      access_data <= write_data_pin;
    end
  end

  // Read data stays put while the acknowledge crosses
  always_ff @(posedge clk) begin
    if (state == ACCESS && !access_write) begin
      read_hold <= read_data;
    end
  end

  soe_reg_bank bank (
    .clk(clk),
    .rst_n(rst_n),
    .access(state == ACCESS),
    .write(access_write),
    .address(access_address),
    .write_data(access_data),
    .read_data(read_data),
    .lane_enable(lane_enable),
    .clear(clear),
    .lane_busy(lane_busy),
    .query_open(query_open),
    .ingress_waiting(ingress_waiting),
    .query_event(query_event),
    .pair_event(pair_event),
    .pass_event(pass_event),
    .drop_event(drop_event),
    .result_event(result_event),
    .error_event(error_event),
    .desc_latency(desc_latency),
    .turnaround(turnaround)
  );

endmodule
