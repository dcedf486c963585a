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

  localparam int JOBS = 2;
  localparam int TILE_CHUNKS = 64 / LANES;
  localparam int READ_CHUNKS = LANES >= 16 ? 1 : 16 / LANES;
  localparam int ROWS_PER_CHUNK = LANES / 8;
  localparam int GROUP_LANES = 16;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;
  localparam int STAGES = 4;

  // job queue
  logic [511:0]   job_payload_q [JOBS];
  logic [2:0]     job_format_q [JOBS];
  logic           job_expand_q [JOBS];
  logic [5:0]     job_slot_q [JOBS];
  logic [1:0]     job_sector_q [JOBS];
  logic           job_write;
  logic           job_read;
  logic [1:0]     job_count;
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

  // job fields beside the lanes, the issue register first and the lane output last
  logic           advance;
  logic           carry_valid [STAGES];
  logic           carry_expand [STAGES];
  logic [5:0]     carry_slot [STAGES];
  logic [2:0]     carry_chunk [STAGES];
  logic           carry_last [STAGES];
  logic [7:0]     carry_stencil [STAGES];
  logic           out_valid;
  logic           out_expand;
  logic           out_last;

  // issue registers, one copy for each group of lanes
  logic [2:0]     group_format [GROUPS];
  logic [23:0]    group_anchor [GROUPS];
  logic [23:0]    group_slope_x [GROUPS];
  logic [23:0]    group_slope_y [GROUPS];
  logic [2:0]     issue_y [LANES];
  logic [5:0]     issue_residual [LANES];

  logic [23:0]    depth [LANES];
  logic [LANES*32-1:0] pixels;

  // Queue the jobs
  assign job_ready = job_count != 2'(JOBS);
  assign job_push = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write <= '0;
      job_read <= '0;
      job_count <= '0;
    end else begin
      if (job_push) begin
        job_write <= !job_write;
      end
      if (job_pop) begin
        job_read <= !job_read;
      end
      job_count <= job_count + 2'(job_push) - 2'(job_pop);
    end
  end

  for (genvar j = 0; j < JOBS; j++) begin : gen_job
    logic         load;
    logic         gated_clk;
    logic [511:0] payload_q;
    logic [2:0]   format_q;
    logic         expand_q;
    logic [5:0]   slot_q;
    logic [1:0]   sector_q;

    assign load = job_push && job_write == 1'(j);

    ztm_clock_gate u_job_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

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
  assign out_valid = carry_valid[STAGES-1];
  assign out_expand = carry_expand[STAGES-1];
  assign out_last = carry_last[STAGES-1];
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

  // Load the issue registers. Each group of lanes has its own copy of the
  // plane, so no flop drives more than one group's adders.
  always_ff @(posedge clk) begin
    if (issue) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_format[g] <= head_format;
        group_anchor[g] <= head_payload[23:0];
        group_slope_x[g] <= head_payload[47:24];
        group_slope_y[g] <= head_payload[71:48];
      end
      carry_stencil[0] <= head_payload[79:72];
      carry_expand[0] <= head_expand;
      carry_slot[0] <= head_slot;
      carry_chunk[0] <= chunk;
      carry_last[0] <= head_last;
    end
  end

  // Pixel lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    ztm_decomp_lane #(
      .X (l % 8)
    ) u_lane (
      .clk      (clk),
      .enable   (advance),
      .format   (group_format[l / GROUP_LANES]),
      .anchor   (group_anchor[l / GROUP_LANES]),
      .slope_x  (group_slope_x[l / GROUP_LANES]),
      .slope_y  (group_slope_y[l / GROUP_LANES]),
      .y        (issue_y[l]),
      .residual (issue_residual[l]),
      .depth    (depth[l])
    );

    assign pixels[32*l +: 32] = {carry_stencil[STAGES-1], depth[l]};
  end

  // Carry the job fields beside the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < STAGES; p++) begin
        carry_valid[p] <= 1'b0;
      end
    end else if (advance) begin
      carry_valid[0] <= job_count != '0;
      for (int p = 1; p < STAGES; p++) begin
        carry_valid[p] <= carry_valid[p-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int p = 1; p < STAGES; p++) begin
        carry_expand[p] <= carry_expand[p-1];
        carry_slot[p] <= carry_slot[p-1];
        carry_chunk[p] <= carry_chunk[p-1];
        carry_last[p] <= carry_last[p-1];
        carry_stencil[p] <= carry_stencil[p-1];
      end
    end
  end

  // Send tile chunks to the merge unit
  assign expand_valid = out_valid && out_expand;
  assign expand_slot = carry_slot[STAGES-1];
  assign expand_chunk = carry_chunk[STAGES-1];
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

  always_comb begin
    idle = job_count == '0;
    for (int p = 0; p < STAGES; p++) begin
      idle = idle && !carry_valid[p];
    end
  end

endmodule
