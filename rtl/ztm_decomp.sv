// Payload decoder

module ztm_decomp
  import ztm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // jobs from the L2 port
  input  logic               job_valid,
  output logic               job_ready,
  input  logic [511:0]       job_payload,
  input  logic [2:0]         job_format,
  input  logic               job_expand,
  input  logic [5:0]         job_slot,
  input  logic [1:0]         job_sector,

  // decoded read sectors
  output logic               decode_response_valid,
  output logic [511:0]       decode_response_data,

  // decoded tile chunks
  output logic               expand_valid,
  input  logic               expand_ready,
  output logic [5:0]         expand_slot,
  output logic [2:0]         expand_chunk,
  output logic               expand_last,
  output logic [LANES*32-1:0] expand_pixels,

  output logic               idle
);

endmodule
