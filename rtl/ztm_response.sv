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

  localparam int DEPTH = RESPONSE_DEPTH;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_filled;
  response_source_t       entry_source [DEPTH];
  logic [511:0]           entry_data [DEPTH];

  logic [3:0]             head;
  logic [3:0]             tail;
  logic [4:0]             count;

  logic [511:0]           clear_sector;
  logic                   output_free;
  logic                   bypass;
  logic                   allocate;
  logic                   head_ready;
  logic                   pop;
  logic                   output_load;

  logic [DEPTH-1:0]       after_head;
  logic [DEPTH-1:0]       serve_target;
  logic [DEPTH-1:0]       l2_target;
  logic [DEPTH-1:0]       decode_target;
  logic                   output_gated_clk;

  // Hold the clear values
  always_ff @(posedge clk) begin
    if (rst) begin
      cv_values <= '0;
    end else if (cv_write_en) begin
      cv_values[32*cv_index +: 32] <= cv_wdata;
    end
  end

  // Take a cleared read straight to the output when nothing is ahead of it
  assign clear_sector = {16{response_command.clear_value}};
  assign output_free = !rop_rsp_valid || rop_rsp_ready;
  assign bypass = response_command.valid && response_command.source == SOURCE_CLEAR &&
                  count == '0 && output_free;
  assign allocate = response_command.valid && !bypass;

  // Pop the head when its data is in
  assign head_ready = entry_valid[head] && entry_filled[head];
  assign pop = head_ready && output_free;
  assign output_load = pop || bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + 5'(allocate) - 5'(pop);
    end
  end

  assign response_available = 5'(DEPTH) - count;

  // Find the oldest waiting entry of each source
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      after_head[i] = 4'(i) >= head;
    end
  end

  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] waiting,
                                               input logic [DEPTH-1:0] after);
    logic [DEPTH-1:0] upper;
    logic [DEPTH-1:0] pick;
    upper = waiting & after;
    pick = '0;
    if (upper != '0) begin
      pick = upper & (~upper + 1'b1);
    end else begin
      pick = waiting & (~waiting + 1'b1);
    end
    return pick;
  endfunction

  always_comb begin
    logic [DEPTH-1:0] serve_waiting;
    logic [DEPTH-1:0] l2_waiting;
    logic [DEPTH-1:0] decode_waiting;
    for (int i = 0; i < DEPTH; i++) begin
      serve_waiting[i] = entry_valid[i] && !entry_filled[i] && entry_source[i] == SOURCE_SERVE;
      l2_waiting[i] = entry_valid[i] && !entry_filled[i] && entry_source[i] == SOURCE_L2;
      decode_waiting[i] = entry_valid[i] && !entry_filled[i] && entry_source[i] == SOURCE_DECODE;
    end
    serve_target = serve_valid ? oldest(serve_waiting, after_head) : '0;
    l2_target = l2_response_valid ? oldest(l2_waiting, after_head) : '0;
    decode_target = decode_response_valid ? oldest(decode_waiting, after_head) : '0;
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_filled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (allocate && tail == 4'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_filled[i] <= response_command.source == SOURCE_CLEAR;
        end else if (pop && head == 4'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_filled[i] <= 1'b0;
        end else if (serve_target[i] || l2_target[i] || decode_target[i]) begin
          entry_filled[i] <= 1'b1;
        end
      end
    end
  end

  // Load entry data from the command or the source that fills it
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             claim;
    logic             load;
    logic             gated_clk;
    response_source_t source_q;
    logic [511:0]     data_q;

    assign claim = allocate && tail == 4'(i);
    assign load = claim || serve_target[i] || l2_target[i] || decode_target[i];

    ztm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (claim) begin
        source_q <= response_command.source;
        data_q <= clear_sector;
      end else if (serve_target[i]) begin
        data_q <= serve_data;
      end else if (l2_target[i]) begin
        data_q <= l2_response_data;
      end else begin
        data_q <= decode_response_data;
      end
    end

    assign entry_source[i] = source_q;
    assign entry_data[i] = data_q;
  end

  // Drive the response port
  always_ff @(posedge clk) begin
    if (rst) begin
      rop_rsp_valid <= 1'b0;
    end else if (output_free) begin
      rop_rsp_valid <= output_load;
    end
  end

  ztm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    if (count == '0) begin
      rop_rsp_data <= clear_sector;
    end else begin
      rop_rsp_data <= entry_data[head];
    end
  end

  assign idle = count == '0 && !rop_rsp_valid;

  // Every returned sector has an entry waiting for it
  assert property (@(posedge clk) disable iff (rst) serve_valid |-> serve_target != '0);
  assert property (@(posedge clk) disable iff (rst) l2_response_valid |-> l2_target != '0);
  assert property (@(posedge clk) disable iff (rst) decode_response_valid |-> decode_target != '0);
  assert property (@(posedge clk) disable iff (rst) response_command.valid |-> count != 5'(DEPTH));

endmodule
