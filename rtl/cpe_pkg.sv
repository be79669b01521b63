// Stripe engine package

`include "cpe_config.svh"

package cpe_pkg;

  // sizes
  localparam int LANES = `CPE_LANES;
  localparam int COLS = 16;
  localparam int LAYERS = 4;
  localparam int MAX_CIN = 32;
  localparam int MAX_COUT = 64;
  localparam int WEIGHT_BYTES = 4096;
  localparam int TAP_WORDS = WEIGHT_BYTES / LANES;
  localparam int PARAM_ENTRIES = 64;
  localparam int RING_WORDS = 256;
  localparam int ROW_BITS = 10;

  // counts derived from the lanes
  localparam int MAX_GROUPS = (MAX_COUT + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(MAX_GROUPS);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int LANE_COUNT_BITS = $clog2(LANES + 1);
  localparam int TAP_BITS = $clog2(TAP_WORDS);

  // request to read data at the read registers
  localparam int RD_LATENCY = 3;

  // egress buffer in beats
  localparam int EGRESS_DEPTH = 48;

  // An unpooled ring of a later layer holds a fifth row up to this Cin, so that the layer
  // before can run a row further ahead and its credits return in time on a chain. A later
  // layer with more channels frees each row one channel early instead.
  localparam int DEEP_RING_CIN = 15;

  // status codes
  localparam logic [7:0] ST_PASS_DONE = 8'd1;
  localparam logic [7:0] ST_REJECTED = 8'd2;
  localparam logic [7:0] ST_BAD_OPCODE = 8'd3;
  localparam logic [7:0] ST_HALO_ERROR = 8'd4;

  // packet opcodes
  localparam logic [3:0] OP_WEIGHTS = 4'd1;
  localparam logic [3:0] OP_PARAMS = 4'd2;
  localparam logic [3:0] OP_PASS = 4'd3;

  // one group-row of work, carried from issue to write-back or egress
  typedef struct packed {
    logic [1:0] layer;
    logic [GROUP_BITS-1:0] group;
    logic [ROW_BITS-1:0] row;
    logic last_layer;
    logic pool;
    logic relu;
    logic [5:0] shift;
    logic [4:0] width;
    logic [5:0] param_base;
    logic [LANE_COUNT_BITS-1:0] lanes;
    logic last_group;
    logic wb_bank;
    logic [7:0] wb_addr;
    logic halo_send;
    logic [5:0] halo_row;
  } unit_t;

  // one layer's field of the PASS header, bits 14:0
  typedef struct packed {
    logic pool;
    logic relu;
    logic [5:0] shift;
    logic [6:0] cout;
  } layer_field_t;

  // PASS header as the ingress hands it over
  typedef struct packed {
    layer_field_t [LAYERS-1:0] layers;
    logic [ROW_BITS-1:0] height;
    logic [5:0] cin0;
    logic east_present;
    logic west_present;
    logic [1:0] layer_count_m1;
  } pass_cmd_t;

  // shape and ring placement of one layer, fixed for a pass
  typedef struct packed {
    logic [5:0] cin;
    logic [ROW_BITS-1:0] height;
    logic pool;
    logic [7:0] ring_base;
    logic [7:0] halo_base;
    logic [7:0] ring_words;
    logic [2:0] ring_rows;
  } layer_cfg_t;

endpackage
