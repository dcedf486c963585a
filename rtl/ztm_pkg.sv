// Taranaki-ZTM shared types
package ztm_pkg;

  // sizes
  localparam int TILE_BITS = 14;
  localparam int SLOTS = 64;
  localparam int SLOT_BITS = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int PTR_BITS = 3;
  localparam int RESPONSE_DEPTH = 16;
  localparam int WRITE_QUEUE_DEPTH = 8;
  localparam int READ_QUEUE_DEPTH = 8;
  localparam int RETURN_TAG_DEPTH = 16;

  // operations inside the block; evictions join the ROP's four
  typedef enum logic [2:0] {
    OP_READ = 3'd0,
    OP_FULL_WRITE = 3'd1,
    OP_MASKED_WRITE = 3'd2,
    OP_FAST_CLEAR = 3'd3,
    OP_EVICT = 3'd4
  } op_t;

  typedef enum logic [1:0] {
    STATE_CLEARED = 2'd0,
    STATE_COMPRESSED = 2'd1,
    STATE_EXPANDED = 2'd2,
    STATE_RESERVED = 2'd3
  } tile_state_t;

  // response data sources
  typedef enum logic [1:0] {
    SOURCE_CLEAR = 2'd0,
    SOURCE_SERVE = 2'd1,
    SOURCE_L2 = 2'd2,
    SOURCE_DECODE = 2'd3
  } response_source_t;

  // what an L2 return feeds
  typedef enum logic [1:0] {
    READ_RESPONSE = 2'd0,
    READ_DECODE_RESPONSE = 2'd1,
    READ_EXPAND = 2'd2
  } read_kind_t;

  // write beats decided at D
  typedef enum logic [1:0] {
    WRITE_FULL = 2'd0,
    WRITE_FORWARD = 2'd1,
    WRITE_EVICT_EMPTY = 2'd2
  } write_kind_t;

  typedef enum logic [1:0] {
    JOIN_SERVE = 2'd0,
    JOIN_MERGE = 2'd1
  } join_kind_t;

  // D-stage commands, registered at the edge after the decision
  typedef struct packed {
    logic valid;
    response_source_t source;
    logic [31:0] clear_value;
  } response_command_t;

  typedef struct packed {
    logic valid;
    read_kind_t kind;
    logic [TILE_BITS-1:0] tile;
    logic [1:0] sector;
    logic [SLOT_BITS-1:0] slot;
    logic [2:0] format;
  } read_command_t;

  typedef struct packed {
    logic valid;
    write_kind_t kind;
    logic [TILE_BITS-1:0] tile;
    logic [1:0] sector;
    logic [PTR_BITS-1:0] pointer;
  } write_command_t;

  typedef struct packed {
    logic valid;
    logic [SLOT_BITS-1:0] slot;
    logic [TILE_BITS-1:0] tile;
    logic evict;
    logic from_clear;
    logic [31:0] clear_value;
    logic own_valid;
    logic [PTR_BITS-1:0] own_pointer;
    logic [1:0] own_sector;
  } expand_command_t;

  typedef struct packed {
    logic valid;
    join_kind_t kind;
    logic [SLOT_BITS-1:0] slot;
    logic [1:0] sector;
    logic [PTR_BITS-1:0] pointer;
  } join_command_t;

endpackage
