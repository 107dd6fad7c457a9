package soe_pkg;

  // Sizing
  localparam int MERGE_WINDOW = 16;
  localparam int LANES = 6;
  localparam int ROWS = 3;
  localparam int BEAT_BITS = 256;
  localparam int BEATS_MAX = 256;

  // Container types
  localparam logic [1:0] TYPE_ARRAY = 2'd0;
  localparam logic [1:0] TYPE_BITMAP = 2'd1;
  localparam logic [1:0] TYPE_RUN = 2'd2;

  // Set operations
  localparam logic [1:0] OP_AND = 2'd0;
  localparam logic [1:0] OP_OR = 2'd1;
  localparam logic [1:0] OP_ANDNOT = 2'd2;

  // Jobs sent to a lane
  localparam logic [1:0] JOB_PAIR = 2'd0;
  localparam logic [1:0] JOB_PASS_A = 2'd1;
  localparam logic [1:0] JOB_PASS_B = 2'd2;

  // Operand descriptor, 32 bits
  typedef struct packed {
    logic marker;
    logic [1:0] ctype;
    logic [12:0] count;
    logic [15:0] key;
  } container_desc_t;

  typedef struct packed {
    logic marker;
    logic close;
    logic [1:0] op;
    logic [19:0] zero;
    logic [7:0] tag;
  } marker_desc_t;

  // Result descriptor, 64 bits
  typedef struct packed {
    logic [7:0] tag;
    logic [6:0] zero_hi;
    logic [8:0] beats;
    logic [2:0] zero_mid;
    logic [16:0] cardinality;
    logic [1:0] zero_lo;
    logic [1:0] ctype;
    logic [15:0] key;
  } result_desc_t;

  // Completion record, 64 bits
  typedef struct packed {
    logic [32:0] cardinality;
    logic [16:0] containers;
    logic [1:0] zero;
    logic [3:0] errors;
    logic [7:0] tag;
  } completion_t;

  localparam int ERR_KEY_ORDER = 0;
  localparam int ERR_COUNT = 1;
  localparam int ERR_TAG = 2;
  localparam int ERR_FRAMING = 3;

  // Lane command, carried with the first beats of a job
  typedef struct packed {
    logic [1:0] job;
    logic [1:0] op;
    logic [1:0] a_type;
    logic [12:0] a_count;
    logic [1:0] b_type;
    logic [12:0] b_count;
    logic [15:0] key;
    logic [7:0] tag;
  } lane_cmd_t;

  // Forward chain, one column, south to north
  typedef struct packed {
    logic [2:0] lane;
    logic cmd_valid;
    lane_cmd_t cmd;
    logic a_valid;
    logic a_last;
    logic a_error;
    logic b_valid;
    logic b_last;
    logic b_error;
    logic credit_valid;
    logic [2:0] credit_lane;
    logic credit_release;
  } fwd_ctrl_t;

  // Lane status slot on the return chain
  typedef struct packed {
    logic write_toggle;
    logic done_toggle;
    logic ready_toggle;
    logic [8:0] beats;
  } lane_status_t;

  // Return chain, one column, north to south
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    result_desc_t desc;
  } ret_ctrl_t;

  // Edges from a credit entering the column head register to its beat
  // entering the collector's return register, the same for every row
  localparam int RETURN_LATENCY = 8;

endpackage
