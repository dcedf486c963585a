// Response queue and clear values

module ztm_response
  import ztm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // D-stage command and credit
  input  response_command_t response_command,
  output logic [4:0]        response_available,

  // data sources
  input  logic              serve_valid,
  input  logic [511:0]      serve_data,
  input  logic              l2_response_valid,
  input  logic [511:0]      l2_response_data,
  input  logic              decode_response_valid,
  input  logic [511:0]      decode_response_data,

  // clear values
  input  logic              cv_write_en,
  input  logic [2:0]        cv_index,
  input  logic [31:0]       cv_wdata,
  output logic [255:0]      cv_values,

  // ROP response port
  output logic              rop_rsp_valid,
  input  logic              rop_rsp_ready,
  output logic [511:0]      rop_rsp_data,

  output logic              idle
);

endmodule
