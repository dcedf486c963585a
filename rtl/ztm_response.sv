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
  output logic              serve_ready,
  input  logic [511:0]      serve_data,
  input  logic              l2_response_valid,
  input  logic [511:0]      l2_response_data,
  input  logic              decode_response_valid,
  output logic              decode_response_ready,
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
  localparam int DATA_BANDS = 8;
  localparam int DATA_BAND_BITS = 512 / DATA_BANDS;

  // entry control
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_filled;
  response_source_t       entry_source [DEPTH];
  logic [31:0]            entry_clear [DEPTH];
  logic [511:0]           entry_data [DEPTH];

  logic [3:0]             head;
  logic [DEPTH-1:0]       head_onehot;
  logic [3:0]             tail;
  logic [4:0]             count;

  // command register
  logic                   command_valid;
  response_source_t       command_source;
  logic [31:0]            command_clear;

  logic                   output_free;
  logic                   bypass;
  logic                   accept;
  logic                   head_ready;
  logic                   head_clear;
  logic                   pop;
  logic                   output_load;
  logic                   output_enable;
  logic                   output_gated_clk;
  logic [31:0]            head_clear_value;
  logic [511:0]           head_data;

  // write bus, with the oldest waiting entry of each source in a register
  logic [3:0]             source_claim;
  logic [3:0]             source_write;
  logic [DEPTH-1:0]       source_target [4];
  logic                   serve_write;
  logic                   decode_write;
  logic [DEPTH-1:0]       write_target;
  logic [511:0]           write_data;

  // Hold the clear values. Each index is written through a constant select, because Yosys
  // writes a variable-base insert out as a select with a negative base, which Verilator
  // reads as zero in the netlist.
  always_ff @(posedge clk) begin
    if (rst) begin
      cv_values <= '0;
    end else if (cv_write_en) begin
      for (int i = 0; i < 8; i++) begin
        if (cv_index == 3'(i)) begin
          cv_values[32*i +: 32] <= cv_wdata;
        end
      end
    end
  end

  // Send a cleared read straight to the output when nothing is ahead of it
  assign output_free = !rop_rsp_valid || rop_rsp_ready;
  assign bypass = response_command.valid && response_command.source == SOURCE_CLEAR &&
                  count == '0 && output_free;
  assign accept = response_command.valid && !bypass;

  // Register every other command before it touches the entries
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command_source <= response_command.source;
      command_clear <= response_command.clear_value;
    end
  end

  // Pop the head when its data is in
  assign head_ready = |(entry_valid & entry_filled & head_onehot);
  assign pop = head_ready && output_free;
  assign output_load = pop || bypass;

  // Count the registered command as taken, so the credit already covers it
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      head_onehot <= DEPTH'(1);
      tail <= '0;
      count <= '0;
    end else begin
      if (command_valid) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
        head_onehot <= {head_onehot[DEPTH-2:0], head_onehot[DEPTH-1]};
      end
      count <= count + 5'(accept) - 5'(pop);
    end
  end

  assign response_available = 5'(DEPTH) - count;

  // Grant the write bus to the L2 return, then the decoder, then staging.
  // The L2 return never waits, because l2_ret_ready stays high.
  assign decode_response_ready = !l2_response_valid;
  assign serve_ready = !l2_response_valid && !decode_response_valid;
  assign decode_write = decode_response_valid && decode_response_ready;
  assign serve_write = serve_valid && serve_ready;

  assign source_claim[SOURCE_CLEAR] = 1'b0;
  assign source_claim[SOURCE_SERVE] = command_valid && command_source == SOURCE_SERVE;
  assign source_claim[SOURCE_L2] = command_valid && command_source == SOURCE_L2;
  assign source_claim[SOURCE_DECODE] = command_valid && command_source == SOURCE_DECODE;
  assign source_write[SOURCE_CLEAR] = 1'b0;
  assign source_write[SOURCE_SERVE] = serve_write;
  assign source_write[SOURCE_L2] = l2_response_valid;
  assign source_write[SOURCE_DECODE] = decode_write;
  assign source_target[SOURCE_CLEAR] = '0;

  // Each source fills its entries in claim order, so keep the claimed entries of each source in
  // a queue and its oldest one as a one-hot register. The data gates then see flops and the valids.
  for (genvar source = 1; source < 4; source++) begin : gen_source
    logic [3:0]       order [DEPTH];
    logic [3:0]       order_head;
    logic [3:0]       order_tail;
    logic [4:0]       order_count;
    logic [DEPTH-1:0] target_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        order_head <= '0;
        order_tail <= '0;
        order_count <= '0;
        target_q <= '0;
      end else begin
        if (source_claim[source]) begin
          order_tail <= order_tail + 1'b1;
        end
        if (source_write[source]) begin
          order_head <= order_head + 1'b1;
        end
        order_count <= order_count + 5'(source_claim[source]) - 5'(source_write[source]);
        if (source_write[source] && order_count > 5'd1) begin
          target_q <= DEPTH'(1) << order[order_head + 4'd1];
        end else if (source_write[source] || order_count == '0) begin
          target_q <= source_claim[source] ? DEPTH'(1) << tail : '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (source_claim[source]) begin
        order[order_tail] <= tail;
      end
    end

    assign source_target[source] = target_q;
  end

  always_comb begin
    if (l2_response_valid) begin
      write_target = source_target[SOURCE_L2];
      write_data = l2_response_data;
    end else if (decode_response_valid) begin
      write_target = source_target[SOURCE_DECODE];
      write_data = decode_response_data;
    end else if (serve_valid) begin
      write_target = source_target[SOURCE_SERVE];
      write_data = serve_data;
    end else begin
      write_target = '0;
      write_data = serve_data;
    end
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_filled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (command_valid && tail == 4'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_filled[i] <= command_source == SOURCE_CLEAR;
        end else if (pop && head == 4'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_filled[i] <= 1'b0;
        end else if (write_target[i]) begin
          entry_filled[i] <= 1'b1;
        end
      end
    end
  end

  // Entry control from the command register, data from the write bus
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             claim;
    logic             control_gated_clk;
    response_source_t source_q;
    logic [31:0]      clear_q;
    logic [511:0]     data_q;

    assign claim = command_valid && tail == 4'(i);

    ztm_clock_gate u_control_gate (
      .clk       (clk),
      .enable    (claim),
      .scan_en   (scan_en),
      .gated_clk (control_gated_clk)
    );

    always_ff @(posedge control_gated_clk) begin
      source_q <= command_source;
      clear_q <= command_clear;
    end

    // Gate the data by byte band, so that every gate sits beside its own flops. One gate for
    // the 512 flops spread its tree over the height of the ROP band.
    for (genvar band = 0; band < DATA_BANDS; band++) begin : gen_band
      logic data_gated_clk;

      ztm_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (write_target[i]),
        .scan_en   (scan_en),
        .gated_clk (data_gated_clk)
      );

      always_ff @(posedge data_gated_clk) begin
        data_q[band*DATA_BAND_BITS +: DATA_BAND_BITS] <= write_data[band*DATA_BAND_BITS +: DATA_BAND_BITS];
      end
    end

    assign entry_source[i] = source_q;
    assign entry_clear[i] = clear_q;
    assign entry_data[i] = data_q;
  end

  // Drive the response port, widening a clear value only here
  always_comb begin
    head_clear = 1'b0;
    head_clear_value = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_clear = head_clear | (head_onehot[i] && entry_source[i] == SOURCE_CLEAR);
      head_clear_value = head_clear_value | ({32{head_onehot[i]}} & entry_clear[i]);
      head_data = head_data | ({512{head_onehot[i]}} & entry_data[i]);
    end
  end

  // Open the output gate for any command while the queue is empty. Whether it is a cleared read
  // comes late from D and reaches only the valid flop.
  assign output_enable = output_free && (head_ready || (count == '0 && response_command.valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      rop_rsp_valid <= 1'b0;
    end else if (output_free) begin
      rop_rsp_valid <= output_load;
    end
  end

  ztm_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_enable),
    .scan_en   (scan_en),
    .gated_clk (output_gated_clk)
  );

  // Choose the data by the registered count alone, because the ready input
  // and the D decision arrive late and reach only the gate's enable.
  always_ff @(posedge output_gated_clk) begin
    if (count == '0) begin
      rop_rsp_data <= {16{response_command.clear_value}};
    end else if (head_clear) begin
      rop_rsp_data <= {16{head_clear_value}};
    end else begin
      rop_rsp_data <= head_data;
    end
  end

  assign idle = count == '0 && !rop_rsp_valid;

  // Every sector on the write bus has an entry waiting for it
  assert property (@(posedge clk) disable iff (rst)
    l2_response_valid || decode_write || serve_write |-> write_target != '0);
  assert property (@(posedge clk) disable iff (rst) response_command.valid |-> count != 5'(DEPTH));

endmodule
