// Merge unit

module ztm_merge
  import ztm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // D-stage commands
  input  expand_command_t    expand_command,
  input  join_command_t      join_command,
  input  logic               pending_insert,

  // decoder output
  input  logic               expand_valid,
  output logic               expand_ready,
  input  logic [5:0]         expand_slot,
  input  logic [2:0]         expand_chunk,
  input  logic               expand_last,
  input  logic [LANES*32-1:0] expand_pixels,

  // request queue read port B
  output logic [2:0]         read_b_pointer,
  input  logic [575:0]       read_b_data,
  output logic               free_b,

  // staging
  output logic               hold_sealed,
  output logic [5:0]         hold_slot,
  output logic               tile_write_valid,
  input  logic               tile_write_ready,
  output logic [5:0]         tile_write_slot,
  output logic [2047:0]      tile_write_data,
  input  logic               rmw_valid,
  input  logic [2:0]         rmw_pointer,
  input  logic [511:0]       rmw_rows,
  output logic [511:0]       rmw_data,

  output logic               idle
);

endmodule
