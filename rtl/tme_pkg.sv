// ======================================================================
// tme_pkg.sv    Formats, event codes and hash of the engine
// ======================================================================

package tme_pkg;

  // ====================================================================
  // Port formats
  // ====================================================================

  typedef struct packed {
    logic         first;
    logic [15:0]  context_id;
    logic [23:0]  rank;
    logic [23:0]  tag;
    logic [3:0]   fragments;
    logic [7:0]   partition;
    logic [16:0]  offset;
    logic [19:0]  payload;
    logic [12:0]  length;
    logic         reserved;
  } first_fragment_t;

  typedef struct packed {
    logic         first;
    logic [6:0]   handle;
    logic [7:0]   partition;
    logic [16:0]  offset;
    logic [19:0]  payload;
    logic [12:0]  length;
    logic [15:0]  context_id;
    logic [23:0]  rank;
    logic [21:0]  reserved;
  } later_fragment_t;

  typedef struct packed {
    logic [1:0]   opcode;
    logic         any_rank;
    logic         any_tag;
    logic [15:0]  context_id;
    logic [23:0]  rank;
    logic [23:0]  tag;
    logic [39:0]  base;
    logic [10:0]  size;
    logic [7:0]   last;
    logic         reserved;
  } posting_t;

  localparam logic [1:0] OPCODE_POST   = 2'b01;
  localparam logic [1:0] OPCODE_CANCEL = 2'b10;

  // ====================================================================
  // Stored formats
  // ====================================================================

  typedef struct packed {
    logic [15:0]  context_id;
    logic [23:0]  rank;
    logic [23:0]  tag;
  } key_t;

  // Bucket way, two to a 256-bit word
  typedef struct packed {
    logic         valid;
    logic [3:0]   older;
    key_t         key;
    logic [39:0]  base;
    logic [10:0]  size;
    logic [7:0]   last;
  } way_t;

  // Wildcard list entry
  typedef struct packed {
    logic         any_rank;
    logic         any_tag;
    key_t         key;
    logic [39:0]  base;
    logic [10:0]  size;
    logic [7:0]   last;
  } receive_t;

  // Template, low and high macro
  typedef struct packed {
    logic         reserved;
    logic [39:0]  base;
    logic [10:0]  size;
    logic [7:0]   last;
    logic [3:0]   fragments;
  } template_low_t;

  typedef key_t template_high_t;

  // ====================================================================
  // Events
  // ====================================================================

  localparam logic [3:0] EVENT_BIND             = 4'd1;
  localparam logic [3:0] EVENT_SOURCE           = 4'd2;
  localparam logic [3:0] EVENT_PARTITIONS_READY = 4'd3;
  localparam logic [3:0] EVENT_TEMPLATE_DONE    = 4'd4;
  localparam logic [3:0] EVENT_UNEXPECTED       = 4'd5;
  localparam logic [3:0] EVENT_ERROR            = 4'd6;
  localparam logic [3:0] EVENT_CANCELLED        = 4'd7;
  localparam logic [3:0] EVENT_REJECTED         = 4'd8;

  localparam logic [3:0] CAUSE_NO_TEMPLATE      = 4'd1;
  localparam logic [3:0] CAUSE_BAD_HANDLE       = 4'd2;
  localparam logic [3:0] CAUSE_PARTITION_RANGE  = 4'd3;
  localparam logic [3:0] CAUSE_EXTRA_FRAGMENT   = 4'd4;
  localparam logic [3:0] CAUSE_SOURCE_MISMATCH  = 4'd5;
  localparam logic [3:0] CAUSE_BAD_COUNT        = 4'd6;
  localparam logic [3:0] CAUSE_BAD_OPCODE       = 4'd7;

  function automatic logic [63:0] error_event(
    input logic [3:0]  cause,
    input logic [6:0]  handle,
    input logic [7:0]  partition,
    input logic [19:0] payload
  );
    error_event = {EVENT_ERROR, cause, handle, partition, payload, 21'd0};
  endfunction

  // ====================================================================
  // Completion queue
  // ====================================================================

  // An entry either carries a finished event word or asks the arrival
  // unit to install or update a template's map.
  localparam logic [1:0] OP_EVENT    = 2'd0;
  localparam logic [1:0] OP_COMPLETE = 2'd1;
  localparam logic [1:0] OP_INSTALL  = 2'd2;
  localparam logic [1:0] OP_MISS     = 2'd3;

  typedef struct packed {
    logic [18:0]  unused;
    logic [19:0]  payload;
    logic         range_error;
    logic         own;
    logic [7:0]   last;
    logic [7:0]   partition;
    logic [6:0]   handle;
  } map_request_t;

  typedef struct packed {
    logic [1:0]   op;
    logic [63:0]  word;
  } queue_entry_t;

  // ====================================================================
  // Bin hash
  // ====================================================================

  function automatic logic [5:0] bin_of(input key_t key, input logic [5:0] seed);
    logic [23:0] mixed;
    mixed  = {8'h00, key.context_id} ^ key.rank ^ key.tag;
    bin_of = mixed[5:0] ^ mixed[11:6] ^ mixed[17:12] ^ mixed[23:18] ^ seed;
  endfunction

endpackage
