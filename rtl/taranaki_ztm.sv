// Taranaki-ZTM top level

module taranaki_ztm
  import ztm_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // ROP request
  input  logic          rop_req_valid,
  output logic          rop_req_ready,
  input  logic [13:0]   rop_req_tile,
  input  logic [1:0]    rop_req_sector,
  input  logic [1:0]    rop_req_op,
  input  logic [63:0]   rop_req_mask,
  input  logic [511:0]  rop_req_data,
  input  logic [2:0]    rop_req_index,
  input  logic [2:0]    rop_req_format,

  // ROP response
  output logic          rop_rsp_valid,
  input  logic          rop_rsp_ready,
  output logic [511:0]  rop_rsp_data,

  // L2 write
  output logic          l2_wr_valid,
  input  logic          l2_wr_ready,
  output logic [13:0]   l2_wr_tile,
  output logic          l2_wr_half,
  output logic          l2_wr_evict,
  output logic [1023:0] l2_wr_data,
  output logic [127:0]  l2_wr_byte_enable,

  // L2 read
  output logic          l2_rd_valid,
  input  logic          l2_rd_ready,
  output logic [13:0]   l2_rd_tile,
  output logic [1:0]    l2_rd_sector,

  // L2 return
  input  logic          l2_ret_valid,
  output logic          l2_ret_ready,
  input  logic [511:0]  l2_ret_data,

  // L2 eviction
  input  logic          l2_evict_valid,
  output logic          l2_evict_ready,
  input  logic [13:0]   l2_evict_tile,

  // register port
  input  logic          clk_reg,
  input  logic          rst_reg_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [2:0]    reg_index,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // test access port
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  input  logic          trst_n,
  output logic          tdo,

  // scan
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // resets
  logic                  rst_n_sync;
  logic                  rst_reg_n_sync;
  logic                  rst;
  logic                  rst_reg;

  // request input
  logic                  head_valid;
  logic [TILE_BITS-1:0]  head_tile;
  logic [1:0]            head_sector;
  logic [1:0]            head_op;
  logic [2:0]            head_index;
  logic [2:0]            head_format;
  logic [PTR_BITS-1:0]   head_pointer;
  logic                  head_advance;
  logic                  skid_head_valid;
  logic [TILE_BITS-1:0]  skid_head_tile;
  logic [1:0]            skid_head_op;
  logic                  port_head_valid;
  logic [TILE_BITS-1:0]  port_head_tile;
  logic [1:0]            port_head_op;
  logic [PTR_BITS-1:0]   read_a_pointer;
  logic [575:0]          read_a_data;
  logic                  free_a;
  logic [PTR_BITS-1:0]   read_b_pointer;
  logic [575:0]          read_b_data;
  logic                  free_b;
  logic                  free_c;
  logic [PTR_BITS-1:0]   free_c_pointer;
  logic                  accept_enable;

  // pipeline and tracker
  logic                  evict_valid;
  logic [TILE_BITS-1:0]  evict_tile;
  logic                  evict_advance;
  logic                  s_valid;
  logic [TILE_BITS-1:0]  s_tile;
  logic                  skid_hold;
  logic                  port_hold;
  logic                  evict_hold;
  logic                  r1_valid;
  logic [TILE_BITS-1:0]  r1_tile;
  op_t                   r1_op;
  logic                  m_valid;
  logic [TILE_BITS-1:0]  m_tile;
  op_t                   m_op;
  logic                  d_valid;
  logic [TILE_BITS-1:0]  d_tile;
  op_t                   d_op;
  logic                  d_slot_hit;
  logic [SLOT_BITS-1:0]  d_slot;
  logic [SLOT_BITS-1:0]  free_slot;
  logic [SLOT_BITS:0]    slot_available;
  logic                  allocate;

  // metadata
  logic                  s_advance;
  logic                  skid_bank_busy;
  logic                  port_bank_busy;
  logic                  evict_bank_busy;
  logic                  d_write;
  logic [7:0]            d_byte;
  logic [7:0]            d_new_byte;
  logic                  fill_done;

  // credits and commands
  logic [4:0]            response_available;
  logic [3:0]            read_available;
  logic [4:0]            tag_available;
  logic [3:0]            write_available;
  response_command_t     response_command;
  read_command_t         read_command;
  write_command_t        write_command;
  expand_command_t       expand_command;
  join_command_t         join_command;

  // staging and merge
  logic                  close_valid;
  logic [SLOT_BITS-1:0]  close_slot;
  logic                  retire_valid;
  logic [SLOT_BITS-1:0]  retire_slot;
  logic [SLOT_BITS-1:0]  drain_candidate_slot;
  logic                  drain_candidate_in_flight;
  logic                  pending_insert;
  logic                  hold_sealed;
  logic [SLOT_BITS-1:0]  hold_slot;
  logic                  tile_write_valid;
  logic                  tile_write_ready;
  logic [SLOT_BITS-1:0]  tile_write_slot;
  logic [2047:0]         tile_write_data;
  logic                  rmw_valid;
  logic [2:0]            rmw_pointer;
  logic [511:0]          rmw_rows;
  logic [511:0]          rmw_data;
  logic                  serve_valid;
  logic                  serve_ready;
  logic [511:0]          serve_data;
  logic                  drain_valid;
  logic [TILE_BITS-1:0]  drain_tile;
  logic                  drain_evict;
  logic [2047:0]         drain_data;
  logic                  drain_space;

  // L2 returns and decoder
  logic                  l2_response_valid;
  logic [511:0]          l2_response_data;
  logic                  job_valid;
  logic                  job_ready;
  logic [511:0]          job_payload;
  logic [2:0]            job_format;
  logic                  job_expand;
  logic [SLOT_BITS-1:0]  job_slot;
  logic [1:0]            job_sector;
  logic                  decode_response_valid;
  logic                  decode_response_ready;
  logic [511:0]          decode_response_data;
  logic                  expand_valid;
  logic                  expand_ready;
  logic [SLOT_BITS-1:0]  expand_slot;
  logic [2:0]            expand_chunk;
  logic                  expand_last;
  logic [LANES*32-1:0]   expand_pixels;

  // clear values
  logic                  cv_write_en;
  logic [2:0]            cv_index;
  logic [31:0]           cv_wdata;
  logic [255:0]          cv_values;

  // MBIST
  logic                  mbist_start;
  logic                  quiesce;
  logic                  core_idle;
  logic                  bist_select;
  logic                  bist_ce;
  logic                  bist_we;
  logic [7:0]            bist_addr;
  logic                  bist_data;
  logic                  bist_check;
  logic                  bist_expect;
  logic [15:0]           meta_fail;
  logic [7:0]            stage_fail;
  logic                  mbist_done;
  logic                  mbist_pass;
  logic                  mbist_running;
  logic [23:0]           mbist_fail;
  logic [23:0]           mbist_fail_bits;

  // unit idle
  logic                  rop_in_idle;
  logic                  tracker_idle;
  logic                  l2_idle;
  logic                  response_idle;
  logic                  stage_idle;
  logic                  merge_idle;
  logic                  decomp_idle;
  logic                  meta_idle;

  // Synchronize the resets
  ztm_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  ztm_reset_sync u_reset_sync_reg (
    .clk         (clk_reg),
    .async_rst_n (rst_reg_n),
    .scan_mode   (test_mode),
    .rst_n_sync  (rst_reg_n_sync)
  );

  assign rst = !rst_n_sync;
  assign rst_reg = !rst_reg_n_sync;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  ztm_rop_in u_rop_in (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rop_req_valid   (rop_req_valid),
    .rop_req_ready   (rop_req_ready),
    .rop_req_tile    (rop_req_tile),
    .rop_req_sector  (rop_req_sector),
    .rop_req_op      (rop_req_op),
    .rop_req_mask    (rop_req_mask),
    .rop_req_data    (rop_req_data),
    .rop_req_index   (rop_req_index),
    .rop_req_format  (rop_req_format),
    .accept_enable   (accept_enable),
    .head_valid      (head_valid),
    .head_tile       (head_tile),
    .head_sector     (head_sector),
    .head_op         (head_op),
    .head_index      (head_index),
    .head_format     (head_format),
    .head_pointer    (head_pointer),
    .head_advance    (head_advance),
    .skid_head_valid (skid_head_valid),
    .skid_head_tile  (skid_head_tile),
    .skid_head_op    (skid_head_op),
    .port_head_valid (port_head_valid),
    .port_head_tile  (port_head_tile),
    .port_head_op    (port_head_op),
    .read_a_pointer  (read_a_pointer),
    .read_a_data     (read_a_data),
    .free_a          (free_a),
    .read_b_pointer  (read_b_pointer),
    .read_b_data     (read_b_data),
    .free_b          (free_b),
    .free_c          (free_c),
    .free_c_pointer  (free_c_pointer),
    .idle            (rop_in_idle)
  );

  ztm_control u_control (
    .clk                (clk),
    .rst                (rst),
    .rop_valid          (head_valid),
    .rop_tile           (head_tile),
    .rop_sector         (head_sector),
    .rop_op             (head_op),
    .rop_index          (head_index),
    .rop_format         (head_format),
    .rop_pointer        (head_pointer),
    .rop_advance        (head_advance),
    .rop_skid_valid     (skid_head_valid),
    .rop_skid_op        (skid_head_op),
    .rop_port_valid     (port_head_valid),
    .rop_port_op        (port_head_op),
    .evict_valid        (evict_valid),
    .evict_tile         (evict_tile),
    .evict_advance      (evict_advance),
    .s_valid            (s_valid),
    .s_tile             (s_tile),
    .skid_hold          (skid_hold),
    .port_hold          (port_hold),
    .evict_hold         (evict_hold),
    .r1_valid           (r1_valid),
    .r1_tile            (r1_tile),
    .r1_op              (r1_op),
    .m_valid            (m_valid),
    .m_tile             (m_tile),
    .m_op               (m_op),
    .d_valid            (d_valid),
    .d_tile             (d_tile),
    .d_op               (d_op),
    .d_slot_hit         (d_slot_hit),
    .d_slot             (d_slot),
    .free_slot          (free_slot),
    .slot_available     (slot_available),
    .allocate           (allocate),
    .s_advance          (s_advance),
    .skid_bank_busy     (skid_bank_busy),
    .port_bank_busy     (port_bank_busy),
    .evict_bank_busy    (evict_bank_busy),
    .d_write            (d_write),
    .d_byte             (d_byte),
    .d_new_byte         (d_new_byte),
    .fill_done          (fill_done),
    .response_available (response_available),
    .read_available     (read_available),
    .tag_available      (tag_available),
    .write_available    (write_available),
    .cv_values          (cv_values),
    .response_command   (response_command),
    .read_command       (read_command),
    .write_command      (write_command),
    .expand_command     (expand_command),
    .join_command       (join_command),
    .free_c             (free_c),
    .free_c_pointer     (free_c_pointer),
    .quiesce            (quiesce),
    .accept_enable      (accept_enable),
    .rop_in_idle        (rop_in_idle),
    .tracker_idle       (tracker_idle),
    .l2_idle            (l2_idle),
    .response_idle      (response_idle),
    .stage_idle         (stage_idle),
    .merge_idle         (merge_idle),
    .decomp_idle        (decomp_idle),
    .meta_idle          (meta_idle),
    .core_idle          (core_idle)
  );

  ztm_tracker u_tracker (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .skid_tile                 (skid_head_tile),
    .skid_op                   (skid_head_op),
    .skid_hold                 (skid_hold),
    .port_tile                 (port_head_tile),
    .port_op                   (port_head_op),
    .port_hold                 (port_hold),
    .evict_tile                (evict_tile),
    .evict_hold                (evict_hold),
    .r1_valid                  (r1_valid),
    .r1_tile                   (r1_tile),
    .r1_op                     (r1_op),
    .m_valid                   (m_valid),
    .m_tile                    (m_tile),
    .m_op                      (m_op),
    .d_valid                   (d_valid),
    .d_tile                    (d_tile),
    .d_op                      (d_op),
    .d_slot_hit                (d_slot_hit),
    .d_slot                    (d_slot),
    .free_slot                 (free_slot),
    .slot_available            (slot_available),
    .allocate                  (allocate),
    .close_valid               (close_valid),
    .close_slot                (close_slot),
    .retire_valid              (retire_valid),
    .retire_slot               (retire_slot),
    .drain_candidate_slot      (drain_candidate_slot),
    .drain_candidate_in_flight (drain_candidate_in_flight),
    .idle                      (tracker_idle)
  );

  ztm_meta u_meta (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .s_valid         (s_valid),
    .s_tile          (s_tile),
    .s_advance       (s_advance),
    .skid_tile       (skid_head_tile),
    .port_tile       (port_head_tile),
    .evict_tile      (evict_tile),
    .skid_bank_busy  (skid_bank_busy),
    .port_bank_busy  (port_bank_busy),
    .evict_bank_busy (evict_bank_busy),
    .d_write         (d_write),
    .d_byte          (d_byte),
    .d_new_byte      (d_new_byte),
    .fill_done       (fill_done),
    .idle            (meta_idle),
    .bist_select     (bist_select),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_fail       (meta_fail)
  );

  ztm_l2_port u_l2_port (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .accept_enable     (accept_enable),
    .fill_done         (fill_done),
    .read_command      (read_command),
    .write_command     (write_command),
    .read_available    (read_available),
    .tag_available     (tag_available),
    .write_available   (write_available),
    .read_a_pointer    (read_a_pointer),
    .read_a_data       (read_a_data),
    .free_a            (free_a),
    .drain_valid       (drain_valid),
    .drain_tile        (drain_tile),
    .drain_evict       (drain_evict),
    .drain_data        (drain_data),
    .drain_space       (drain_space),
    .evict_valid       (evict_valid),
    .evict_tile        (evict_tile),
    .evict_advance     (evict_advance),
    .l2_response_valid (l2_response_valid),
    .l2_response_data  (l2_response_data),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_payload       (job_payload),
    .job_format        (job_format),
    .job_expand        (job_expand),
    .job_slot          (job_slot),
    .job_sector        (job_sector),
    .l2_wr_valid       (l2_wr_valid),
    .l2_wr_ready       (l2_wr_ready),
    .l2_wr_tile        (l2_wr_tile),
    .l2_wr_half        (l2_wr_half),
    .l2_wr_evict       (l2_wr_evict),
    .l2_wr_data        (l2_wr_data),
    .l2_wr_byte_enable (l2_wr_byte_enable),
    .l2_rd_valid       (l2_rd_valid),
    .l2_rd_ready       (l2_rd_ready),
    .l2_rd_tile        (l2_rd_tile),
    .l2_rd_sector      (l2_rd_sector),
    .l2_ret_valid      (l2_ret_valid),
    .l2_ret_ready      (l2_ret_ready),
    .l2_ret_data       (l2_ret_data),
    .l2_evict_valid    (l2_evict_valid),
    .l2_evict_ready    (l2_evict_ready),
    .l2_evict_tile     (l2_evict_tile),
    .idle              (l2_idle)
  );

  ztm_response u_response (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .response_command      (response_command),
    .response_available    (response_available),
    .serve_valid           (serve_valid),
    .serve_ready           (serve_ready),
    .serve_data            (serve_data),
    .l2_response_valid     (l2_response_valid),
    .l2_response_data      (l2_response_data),
    .decode_response_valid (decode_response_valid),
    .decode_response_ready (decode_response_ready),
    .decode_response_data  (decode_response_data),
    .cv_write_en           (cv_write_en),
    .cv_index              (cv_index),
    .cv_wdata              (cv_wdata),
    .cv_values             (cv_values),
    .rop_rsp_valid         (rop_rsp_valid),
    .rop_rsp_ready         (rop_rsp_ready),
    .rop_rsp_data          (rop_rsp_data),
    .idle                  (response_idle)
  );

  ztm_stage u_stage (
    .clk                       (clk),
    .rst                       (rst),
    .scan_en                   (scan_en),
    .expand_command            (expand_command),
    .join_command              (join_command),
    .close_valid               (close_valid),
    .close_slot                (close_slot),
    .retire_valid              (retire_valid),
    .retire_slot               (retire_slot),
    .drain_candidate_slot      (drain_candidate_slot),
    .drain_candidate_in_flight (drain_candidate_in_flight),
    .pending_insert            (pending_insert),
    .hold_sealed               (hold_sealed),
    .hold_slot                 (hold_slot),
    .tile_write_valid          (tile_write_valid),
    .tile_write_ready          (tile_write_ready),
    .tile_write_slot           (tile_write_slot),
    .tile_write_data           (tile_write_data),
    .rmw_valid                 (rmw_valid),
    .rmw_pointer               (rmw_pointer),
    .rmw_rows                  (rmw_rows),
    .rmw_data                  (rmw_data),
    .serve_valid               (serve_valid),
    .serve_ready               (serve_ready),
    .serve_data                (serve_data),
    .drain_valid               (drain_valid),
    .drain_tile                (drain_tile),
    .drain_evict               (drain_evict),
    .drain_data                (drain_data),
    .drain_space               (drain_space),
    .bist_select               (bist_select),
    .bist_ce                   (bist_ce),
    .bist_we                   (bist_we),
    .bist_addr                 (bist_addr),
    .bist_data                 (bist_data),
    .bist_check                (bist_check),
    .bist_expect               (bist_expect),
    .bist_fail                 (stage_fail),
    .idle                      (stage_idle)
  );

  ztm_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .expand_command   (expand_command),
    .join_command     (join_command),
    .pending_insert   (pending_insert),
    .expand_valid     (expand_valid),
    .expand_ready     (expand_ready),
    .expand_slot      (expand_slot),
    .expand_chunk     (expand_chunk),
    .expand_last      (expand_last),
    .expand_pixels    (expand_pixels),
    .read_b_pointer   (read_b_pointer),
    .read_b_data      (read_b_data),
    .free_b           (free_b),
    .hold_sealed      (hold_sealed),
    .hold_slot        (hold_slot),
    .tile_write_valid (tile_write_valid),
    .tile_write_ready (tile_write_ready),
    .tile_write_slot  (tile_write_slot),
    .tile_write_data  (tile_write_data),
    .rmw_valid        (rmw_valid),
    .rmw_pointer      (rmw_pointer),
    .rmw_rows         (rmw_rows),
    .rmw_data         (rmw_data),
    .idle             (merge_idle)
  );

  ztm_decomp #(
    .LANES (LANES)
  ) u_decomp (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .job_valid             (job_valid),
    .job_ready             (job_ready),
    .job_payload           (job_payload),
    .job_format            (job_format),
    .job_expand            (job_expand),
    .job_slot              (job_slot),
    .job_sector            (job_sector),
    .decode_response_valid (decode_response_valid),
    .decode_response_ready (decode_response_ready),
    .decode_response_data  (decode_response_data),
    .expand_valid          (expand_valid),
    .expand_ready          (expand_ready),
    .expand_slot           (expand_slot),
    .expand_chunk          (expand_chunk),
    .expand_last           (expand_last),
    .expand_pixels         (expand_pixels),
    .idle                  (decomp_idle)
  );

  ztm_clear_values u_clear_values (
    .clk_reg     (clk_reg),
    .rst_reg     (rst_reg),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_index   (reg_index),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (rst),
    .cv_write_en (cv_write_en),
    .cv_index    (cv_index),
    .cv_wdata    (cv_wdata),
    .cv_values   (cv_values)
  );

  // Collect the macro results, metadata banks first
  assign mbist_fail = {stage_fail, meta_fail};

  ztm_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .start_level (mbist_start),
    .quiesce     (quiesce),
    .core_idle   (core_idle),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (mbist_fail),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .fail_bits   (mbist_fail_bits),
    .running     (mbist_running)
  );

  ztm_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail_bits)
  );

endmodule
