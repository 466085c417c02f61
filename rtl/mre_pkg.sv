// Shared sizes, formats and table targets
package mre_pkg;

  // Ports and quadrants
  localparam int PORTS = 64;
  localparam int QUADS = 4;
  localparam int QUAD_PORTS = 16;

  // Field widths
  localparam int HANDLE_W = 20;
  localparam int REWRITE_W = 12;
  localparam int COUNT_W = 12;
  localparam int NODE_ADDR_W = 11;
  localparam int NODES = 2048;
  localparam int TAG_W = 5;
  localparam int TAGS = 32;

  // Egress flow control
  localparam int CREDIT_DEPTH = 8;
  localparam int QUEUE_DEPTH = 16;

  // Request bus, bits 75:0 of req_data; 95:76 are reserved
  typedef struct packed {
    logic [REWRITE_W-1:0] rewrite;
    logic [15:0]          hash;
    logic [5:0]           port;
    logic [8:0]           group;
    logic [9:0]           domain;
    logic                 is_group;
    logic [1:0]           cls;
    logic [HANDLE_W-1:0]  handle;
  } request_t;

  // Copy descriptor as queued: handle over rewrite index
  typedef struct packed {
    logic [HANDLE_W-1:0]  handle;
    logic [REWRITE_W-1:0] rewrite;
  } descriptor_t;

  // Copy on its way to a quadrant; tag names the packet at the release unit
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [5:0]       port;
    descriptor_t      desc;
  } copy_t;

  // Masked bitmap from the resolver to the expander
  typedef struct packed {
    logic [TAG_W-1:0]     tag;
    descriptor_t          desc;
    logic [PORTS-1:0]     bitmap;
  } bitmap_job_t;

  // List walk from the resolver to the walker
  typedef struct packed {
    logic [TAG_W-1:0]       tag;
    logic [HANDLE_W-1:0]    handle;
    logic [3:0]             bucket;
    logic [NODE_ADDR_W-1:0] head;
  } list_job_t;

  // Group record, 32 bits in the record banks
  typedef struct packed {
    logic [18:0]            unused;
    logic                   bitmap_valid;
    logic                   list_valid;
    logic [NODE_ADDR_W-1:0] head;
  } group_record_t;

  // List node, 32 data bits; 7 check bits sit above them in memory
  typedef struct packed {
    logic                   reserved;
    logic [REWRITE_W-1:0]   rewrite;
    logic [6:0]             target;
    logic                   last;
    logic [NODE_ADDR_W-1:0] next;
  } node_t;

  // Table targets of the core-side table bus
  typedef enum logic [3:0] {
    TBL_FLOOD     = 4'd0,
    TBL_GBITMAP   = 4'd1,
    TBL_GRECORD   = 4'd2,
    TBL_ISOLATION = 4'd3,
    TBL_NODE      = 4'd4,
    TBL_LAGMAP    = 4'd5,
    TBL_DESIG     = 4'd6,
    TBL_STORM     = 4'd7
  } table_t;

  // Bucket of the designated-member table: the four nibbles of the hash folded
  function automatic logic [3:0] hash_bucket(input logic [15:0] hash);
    return hash[15:12] ^ hash[11:8] ^ hash[7:4] ^ hash[3:0];
  endfunction

  // Even parity of each descriptor byte
  function automatic logic [3:0] byte_parity(input descriptor_t desc);
    logic [31:0] bits;
    bits = desc;
    return {^bits[31:24], ^bits[23:16], ^bits[15:8], ^bits[7:0]};
  endfunction

endpackage
