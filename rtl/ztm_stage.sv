// Staging buffer

module ztm_stage
  import ztm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // D-stage commands
  input  expand_command_t expand_command,
  input  join_command_t   join_command,

  // tracker
  output logic            close_valid,
  output logic [5:0]      close_slot,
  output logic            retire_valid,
  output logic [5:0]      retire_slot,
  output logic [5:0]      drain_candidate_slot,
  input  logic            drain_candidate_in_flight,

  // merge unit
  output logic            pending_insert,
  input  logic            hold_sealed,
  input  logic [5:0]      hold_slot,
  input  logic            tile_write_valid,
  output logic            tile_write_ready,
  input  logic [5:0]      tile_write_slot,
  input  logic [2047:0]   tile_write_data,
  output logic            rmw_valid,
  output logic [2:0]      rmw_pointer,
  output logic [511:0]    rmw_rows,
  input  logic [511:0]    rmw_data,

  // serves to the response queue
  output logic            serve_valid,
  output logic [511:0]    serve_data,

  // drain to the L2 port
  output logic            drain_valid,
  output logic [13:0]     drain_tile,
  output logic            drain_evict,
  output logic [2047:0]   drain_data,
  input  logic            drain_space,

  // BIST broadcast
  input  logic            bist_select,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_check,
  input  logic            bist_expect,
  output logic [7:0]      bist_fail,

  output logic            idle
);

endmodule
