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
  input  logic               decode_response_ready,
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

  localparam int JOBS = 4;
  localparam int TILE_CHUNKS = 64 / LANES;
  localparam int READ_CHUNKS = LANES >= 16 ? 1 : 16 / LANES;
  localparam int ROWS_PER_CHUNK = LANES / 8;

  // job queue
  logic [511:0]   job_payload_q [JOBS];
  logic [2:0]     job_format_q [JOBS];
  logic           job_expand_q [JOBS];
  logic [5:0]     job_slot_q [JOBS];
  logic [1:0]     job_sector_q [JOBS];
  logic [1:0]     job_write;
  logic [1:0]     job_read;
  logic [2:0]     job_count;
  logic           job_push;
  logic           job_pop;

  // head job
  logic [511:0]   head_payload;
  logic [2:0]     head_format;
  logic           head_expand;
  logic [5:0]     head_slot;
  logic [1:0]     head_sector;
  logic [2:0]     chunk;
  logic           head_last;
  logic           issue;
  logic [2:0]     y_base;

  // pipeline control
  logic           advance;
  logic           issue_valid;
  logic           lane_valid;
  logic           out_valid;
  logic           issue_expand;
  logic           lane_expand;
  logic           out_expand;
  logic [5:0]     issue_slot;
  logic [5:0]     lane_slot;
  logic [2:0]     issue_chunk;
  logic [2:0]     lane_chunk;
  logic           issue_last;
  logic           lane_last;
  logic           out_last;
  logic [7:0]     issue_stencil;
  logic [7:0]     lane_stencil;
  logic [7:0]     out_stencil;

  // issue register
  logic [2:0]     issue_format;
  logic [23:0]    issue_anchor;
  logic [23:0]    issue_slope_x;
  logic [23:0]    issue_slope_y;
  logic [2:0]     issue_y [LANES];
  logic [5:0]     issue_residual [LANES];

  logic [23:0]    depth [LANES];
  logic [LANES*32-1:0] pixels;

  // Queue the jobs
  assign job_ready = job_count != 3'(JOBS);
  assign job_push = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_write <= job_write + 1'b1;
      end
      if (job_pop) begin
        job_read <= job_read + 1'b1;
      end
      job_count <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  for (genvar j = 0; j < JOBS; j++) begin : gen_job
    logic load;
    logic gated_clk;

    assign load = job_push && job_write == 2'(j);

    ztm_clock_gate u_job_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [511:0] payload_q;
    logic [2:0]   format_q;
    logic         expand_q;
    logic [5:0]   slot_q;
    logic [1:0]   sector_q;

    always_ff @(posedge gated_clk) begin
      payload_q <= job_payload;
      format_q <= job_format;
      expand_q <= job_expand;
      slot_q <= job_slot;
      sector_q <= job_sector;
    end

    assign job_payload_q[j] = payload_q;
    assign job_format_q[j] = format_q;
    assign job_expand_q[j] = expand_q;
    assign job_slot_q[j] = slot_q;
    assign job_sector_q[j] = sector_q;
  end

  assign head_payload = job_payload_q[job_read];
  assign head_format = job_format_q[job_read];
  assign head_expand = job_expand_q[job_read];
  assign head_slot = job_slot_q[job_read];
  assign head_sector = job_sector_q[job_read];

  // Step through the chunks of the head job
  assign head_last = head_expand ? chunk == 3'(TILE_CHUNKS - 1) : chunk == 3'(READ_CHUNKS - 1);
  assign issue = advance && job_count != '0;
  assign job_pop = issue && head_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk <= '0;
    end else if (issue) begin
      chunk <= head_last ? 3'd0 : chunk + 1'b1;
    end
  end

  // Stall everything while the merge unit refuses a tile chunk or the response queue a sector
  assign advance = !(out_valid && out_expand && !expand_ready) &&
                   !(decode_response_valid && !decode_response_ready);

  // Select each lane's row and residual bits
  always_comb begin
    if (head_expand) begin
      y_base = 3'(chunk * ROWS_PER_CHUNK);
    end else begin
      y_base = {head_sector, 1'b0} + chunk;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_select
    logic [2:0] y;
    logic [5:0] pixel;
    logic [5:0] residual;

    assign y = y_base + 3'(l / 8);
    assign pixel = {y, 3'(l % 8)};

    always_comb begin
      case (head_format)
        3'd1: residual = {4'b0, head_payload[80 + 2 * pixel +: 2]};
        3'd2: residual = {2'b0, head_payload[80 + 4 * pixel +: 4]};
        3'd3: residual = head_payload[80 + 6 * pixel +: 6];
        default: residual = '0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        issue_y[l] <= y;
        issue_residual[l] <= residual;
      end
    end
  end

  // Load the issue register
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_format <= head_format;
      issue_anchor <= head_payload[23:0];
      issue_slope_x <= head_payload[47:24];
      issue_slope_y <= head_payload[71:48];
      issue_stencil <= head_payload[79:72];
      issue_expand <= head_expand;
      issue_slot <= head_slot;
      issue_chunk <= chunk;
      issue_last <= head_last;
    end
  end

  // Pixel lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    ztm_decomp_lane #(
      .X (l % 8)
    ) u_lane (
      .clk      (clk),
      .enable   (advance),
      .format   (issue_format),
      .anchor   (issue_anchor),
      .slope_x  (issue_slope_x),
      .slope_y  (issue_slope_y),
      .y        (issue_y[l]),
      .residual (issue_residual[l]),
      .depth    (depth[l])
    );

    assign pixels[32*l +: 32] = {out_stencil, depth[l]};
  end

  // Carry the job fields beside the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      lane_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      issue_valid <= job_count != '0;
      lane_valid <= issue_valid;
      out_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lane_expand <= issue_expand;
      lane_slot <= issue_slot;
      lane_chunk <= issue_chunk;
      lane_last <= issue_last;
      lane_stencil <= issue_stencil;
      out_expand <= lane_expand;
      expand_slot <= lane_slot;
      expand_chunk <= lane_chunk;
      out_last <= lane_last;
      out_stencil <= lane_stencil;
    end
  end

  // Send tile chunks to the merge unit
  assign expand_valid = out_valid && out_expand;
  assign expand_last = out_last;
  assign expand_pixels = pixels;

  // Send read sectors to the response queue
  if (LANES >= 16) begin : gen_wide_sector
    assign decode_response_valid = out_valid && !out_expand;
    assign decode_response_data = pixels[511:0];
  end else begin : gen_narrow_sector
    logic [LANES*32-1:0] first_half;

    // Keep the first half of the sector until the second comes out
    always_ff @(posedge clk) begin
      if (out_valid && !out_expand && !out_last) begin
        first_half <= pixels;
      end
    end

    assign decode_response_valid = out_valid && !out_expand && out_last;
    assign decode_response_data = {pixels, first_half};
  end

  assign idle = job_count == '0 && !issue_valid && !lane_valid && !out_valid;

endmodule
