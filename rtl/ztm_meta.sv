// Metadata banks and forwarding

module ztm_meta
  import ztm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // S-stage read
  input  logic [TILE_BITS-1:0]  s_tile,
  input  logic                  s_advance,
  output logic                  s_bank_busy,

  // D-stage decision
  input  logic                  d_valid,
  input  logic [TILE_BITS-1:0]  d_tile,
  input  logic                  d_write,
  output logic [7:0]            d_byte,
  input  logic [7:0]            d_new_byte,

  output logic                  fill_done,

  // BIST broadcast
  input  logic                  bist_select,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic [15:0]           bist_fail
);

endmodule
