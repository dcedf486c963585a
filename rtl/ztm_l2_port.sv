// L2 port

module ztm_l2_port
  import ztm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            accept_enable,

  // D-stage commands and credits
  input  read_command_t   read_command,
  input  write_command_t  write_command,
  output logic [3:0]      read_available,
  output logic [4:0]      tag_available,
  output logic [3:0]      write_available,

  // request queue read port A
  output logic [2:0]      read_a_pointer,
  input  logic [575:0]    read_a_data,
  output logic            free_a,

  // drain beats from staging
  input  logic            drain_valid,
  input  logic [13:0]     drain_tile,
  input  logic            drain_evict,
  input  logic [2047:0]   drain_data,
  output logic            drain_space,

  // eviction head
  output logic            evict_valid,
  output logic [13:0]     evict_tile,
  input  logic            evict_advance,

  // returns to the response queue
  output logic            l2_response_valid,
  output logic [511:0]    l2_response_data,

  // decoder jobs
  output logic            job_valid,
  input  logic            job_ready,
  output logic [511:0]    job_payload,
  output logic [2:0]      job_format,
  output logic            job_expand,
  output logic [5:0]      job_slot,
  output logic [1:0]      job_sector,

  // L2 write
  output logic            l2_wr_valid,
  input  logic            l2_wr_ready,
  output logic [13:0]     l2_wr_tile,
  output logic            l2_wr_half,
  output logic            l2_wr_evict,
  output logic [1023:0]   l2_wr_data,
  output logic [127:0]    l2_wr_byte_enable,

  // L2 read
  output logic            l2_rd_valid,
  input  logic            l2_rd_ready,
  output logic [13:0]     l2_rd_tile,
  output logic [1:0]      l2_rd_sector,

  // L2 return
  input  logic            l2_ret_valid,
  output logic            l2_ret_ready,
  input  logic [511:0]    l2_ret_data,

  // L2 eviction
  input  logic            l2_evict_valid,
  output logic            l2_evict_ready,
  input  logic [13:0]     l2_evict_tile,

  output logic            idle
);

endmodule
