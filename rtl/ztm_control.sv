// Request pipeline control

module ztm_control
  import ztm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // ROP skid head
  input  logic                  rop_valid,
  input  logic [TILE_BITS-1:0]  rop_tile,
  input  logic [1:0]            rop_sector,
  input  logic [1:0]            rop_op,
  input  logic [2:0]            rop_index,
  input  logic [2:0]            rop_format,
  input  logic [PTR_BITS-1:0]   rop_pointer,
  output logic                  rop_advance,

  // eviction head
  input  logic                  evict_valid,
  input  logic [TILE_BITS-1:0]  evict_tile,
  output logic                  evict_advance,

  // tracker
  output logic                  s_valid,
  output logic [TILE_BITS-1:0]  s_tile,
  output op_t                   s_op,
  input  logic                  tracker_hold,
  output logic                  r1_valid,
  output logic [TILE_BITS-1:0]  r1_tile,
  output op_t                   r1_op,
  output logic                  m_valid,
  output logic [TILE_BITS-1:0]  m_tile,
  output op_t                   m_op,
  output logic                  d_valid,
  output logic [TILE_BITS-1:0]  d_tile,
  output op_t                   d_op,
  input  logic                  d_slot_hit,
  input  logic [SLOT_BITS-1:0]  d_slot,
  input  logic [SLOT_BITS-1:0]  free_slot,
  input  logic [SLOT_BITS:0]    slot_available,
  output logic                  allocate,

  // metadata
  output logic                  s_advance,
  input  logic                  s_bank_busy,
  output logic                  d_write,
  input  logic [7:0]            d_byte,
  output logic [7:0]            d_new_byte,
  input  logic                  fill_done,

  // credits
  input  logic [4:0]            response_available,
  input  logic [3:0]            read_available,
  input  logic [4:0]            tag_available,
  input  logic [3:0]            write_available,

  input  logic [255:0]          cv_values,

  // D-stage commands
  output response_command_t     response_command,
  output read_command_t         read_command,
  output write_command_t        write_command,
  output expand_command_t       expand_command,
  output join_command_t         join_command,
  output logic                  free_c,
  output logic [PTR_BITS-1:0]   free_c_pointer,

  // quiesce and idle
  input  logic                  quiesce,
  output logic                  accept_enable,
  input  logic                  rop_in_idle,
  input  logic                  tracker_idle,
  input  logic                  l2_idle,
  input  logic                  response_idle,
  input  logic                  stage_idle,
  input  logic                  merge_idle,
  input  logic                  decomp_idle,
  output logic                  core_idle
);

endmodule
