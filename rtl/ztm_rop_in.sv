// ROP request input

module ztm_rop_in
  import ztm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // request port
  input  logic                  rop_req_valid,
  output logic                  rop_req_ready,
  input  logic [TILE_BITS-1:0]  rop_req_tile,
  input  logic [1:0]            rop_req_sector,
  input  logic [1:0]            rop_req_op,
  input  logic [63:0]           rop_req_mask,
  input  logic [511:0]          rop_req_data,
  input  logic [2:0]            rop_req_index,
  input  logic [2:0]            rop_req_format,
  input  logic                  accept_enable,

  // skid head
  output logic                  head_valid,
  output logic [TILE_BITS-1:0]  head_tile,
  output logic [1:0]            head_sector,
  output logic [1:0]            head_op,
  output logic [2:0]            head_index,
  output logic [2:0]            head_format,
  output logic [PTR_BITS-1:0]   head_pointer,
  input  logic                  head_advance,

  // read port A
  input  logic [PTR_BITS-1:0]   read_a_pointer,
  output logic [575:0]          read_a_data,
  input  logic                  free_a,

  // read port B
  input  logic [PTR_BITS-1:0]   read_b_pointer,
  output logic [575:0]          read_b_data,
  input  logic                  free_b,

  // free at D
  input  logic                  free_c,
  input  logic [PTR_BITS-1:0]   free_c_pointer,

  output logic                  idle
);

endmodule
