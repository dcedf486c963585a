// Staging slot tracker

module ztm_tracker
  import ztm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // S-stage match
  input  logic                  s_valid,
  input  logic [TILE_BITS-1:0]  s_tile,
  input  op_t                   s_op,
  output logic                  s_hold,

  // requests in flight
  input  logic                  r1_valid,
  input  logic [TILE_BITS-1:0]  r1_tile,
  input  op_t                   r1_op,
  input  logic                  m_valid,
  input  logic [TILE_BITS-1:0]  m_tile,
  input  op_t                   m_op,
  input  logic                  d_valid,
  input  logic [TILE_BITS-1:0]  d_tile,
  input  op_t                   d_op,

  // D-stage lookup
  output logic                  d_slot_hit,
  output logic [SLOT_BITS-1:0]  d_slot,

  // allocation at D
  output logic [SLOT_BITS-1:0]  free_slot,
  output logic [SLOT_BITS:0]    slot_available,
  input  logic                  allocate,

  // from staging
  input  logic                  close_valid,
  input  logic [SLOT_BITS-1:0]  close_slot,
  input  logic                  retire_valid,
  input  logic [SLOT_BITS-1:0]  retire_slot,
  input  logic [SLOT_BITS-1:0]  drain_candidate_slot,
  output logic                  drain_candidate_in_flight,

  output logic                  idle
);

endmodule
