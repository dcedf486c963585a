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

  // head candidates
  output logic                  skid_head_valid,
  output logic [TILE_BITS-1:0]  skid_head_tile,
  output logic [1:0]            skid_head_op,
  output logic                  port_head_valid,
  output logic [TILE_BITS-1:0]  port_head_tile,
  output logic [1:0]            port_head_op,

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

  localparam int ENTRY_BANDS = 8;
  localparam int ENTRY_BAND_BITS = 512 / ENTRY_BANDS;
  localparam int ENTRY_BAND_BYTES = ENTRY_BAND_BITS / 8;

  typedef struct packed {
    logic [TILE_BITS-1:0] tile;
    logic [1:0]           sector;
    logic [1:0]           op;
    logic [2:0]           index;
    logic [2:0]           format;
    logic [PTR_BITS-1:0]  pointer;
  } request_t;

  // port registers
  logic                  port_valid;
  logic                  port_offered;
  logic [TILE_BITS-1:0]  port_tile;
  logic [1:0]            port_sector;
  logic [1:0]            port_op;
  logic [2:0]            port_index;
  logic [2:0]            port_format;
  logic [575:0]          port_data;
  logic                  port_gated_clk;
  logic                  port_live;
  request_t              port_request;

  // skid entries, entry 0 is the head
  logic [1:0]            skid_valid;
  request_t              skid [2];
  logic                  pop_skid;
  logic                  pop_port;
  logic                  push_port;
  logic [1:0]            skid_count;
  logic [1:0]            kept_count;
  logic [1:0]            skid_count_kept;
  logic [1:0]            skid_count_left;

  // request data queue
  logic [QUEUE_DEPTH-1:0] free_entries;
  logic [QUEUE_DEPTH-1:0] free_next;
  logic [PTR_BITS-1:0]    allocate_pointer;
  logic [575:0]           queue [QUEUE_DEPTH];
  logic                   two_free;
  logic [2:0]             room_count_held;
  logic [2:0]             room_count_taken;
  logic                   room_held;
  logic                   room_taken;
  logic                   ready_next;

  // Capture the port every cycle that ready is offered
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_offered <= 1'b0;
    end else begin
      port_valid <= rop_req_valid;
      port_offered <= rop_req_ready;
    end
  end

  ztm_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (rop_req_ready),
    .scan_en   (scan_en),
    .gated_clk (port_gated_clk)
  );

  always_ff @(posedge port_gated_clk) begin
    port_tile <= rop_req_tile;
    port_sector <= rop_req_sector;
    port_op <= rop_req_op;
    port_index <= rop_req_index;
    port_format <= rop_req_format;
    port_data <= {rop_req_mask, rop_req_data};
  end

  assign port_live = port_valid && port_offered;

  // Pick the lowest free queue entry
  always_comb begin
    allocate_pointer = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (free_entries[i]) begin
        allocate_pointer = PTR_BITS'(i);
      end
    end
  end

  assign port_request.tile = port_tile;
  assign port_request.sector = port_sector;
  assign port_request.op = port_op;
  assign port_request.index = port_index;
  assign port_request.format = port_format;
  assign port_request.pointer = allocate_pointer;

  // Present the oldest request
  assign head_valid = skid_valid[0] || port_live;

  always_comb begin
    request_t head;
    if (skid_valid[0]) begin
      head = skid[0];
    end else begin
      head = port_request;
    end
    head_tile = head.tile;
    head_sector = head.sector;
    head_op = head.op;
    head_index = head.index;
    head_format = head.format;
    head_pointer = head.pointer;
  end

  // Offer both candidates from registers, so the S checks run on each before the head select
  assign skid_head_valid = skid_valid[0];
  assign skid_head_tile = skid[0].tile;
  assign skid_head_op = skid[0].op;
  assign port_head_valid = port_live;
  assign port_head_tile = port_tile;
  assign port_head_op = port_op;

  // Shift the skid and push the port request behind the survivors
  assign pop_skid = head_advance && skid_valid[0];
  assign pop_port = head_advance && !skid_valid[0];
  assign push_port = port_live && !pop_port;
  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign kept_count = skid_count - {1'b0, pop_skid};

  // Let the S decision pick between the two outcomes at the flops
  assign skid_count_kept = skid_count + {1'b0, port_live};
  assign skid_count_left = skid_count_kept - {1'b0, head_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
    end else if (head_advance) begin
      skid_valid[0] <= skid_count_left != 2'd0;
      skid_valid[1] <= skid_count_left == 2'd2;
    end else begin
      skid_valid[0] <= skid_count_kept != 2'd0;
      skid_valid[1] <= skid_count_kept == 2'd2;
    end
  end

  // Load the entries from registers alone and let the late advance only enable the head.
  // An entry written while it stays invalid is never read, so a copy of a request that
  // leaves at once does no harm. A full skid never takes a port request (checked below).
  always_ff @(posedge clk) begin
    if (!skid_valid[0] || head_advance) begin
      if (skid_valid[0] && skid_valid[1]) begin
        skid[0] <= skid[1];
      end else begin
        skid[0] <= port_request;
      end
    end
    if (port_live) begin
      skid[1] <= port_request;
    end
  end

  // Allocate at the edge the port request leaves the port registers
  always_comb begin
    free_next = free_entries;
    if (port_live) begin
      free_next[allocate_pointer] = 1'b0;
    end
    if (free_a) begin
      free_next[read_a_pointer] = 1'b1;
    end
    if (free_b) begin
      free_next[read_b_pointer] = 1'b1;
    end
    if (free_c) begin
      free_next[free_c_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entries <= '1;
    end else begin
      free_entries <= free_next;
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic         load;
    logic [575:0] entry_q;

    assign load = port_live && allocate_pointer == PTR_BITS'(i);

    // Gate the entry by byte band, data and mask together, so that every gate sits beside its
    // own flops. One gate for the 576 flops spread its tree over the height of the ROP band.
    for (genvar band = 0; band < ENTRY_BANDS; band++) begin : gen_band
      logic gated_clk;

      ztm_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry_q[band*ENTRY_BAND_BITS +: ENTRY_BAND_BITS] <= port_data[band*ENTRY_BAND_BITS +: ENTRY_BAND_BITS];
        entry_q[512 + band*ENTRY_BAND_BYTES +: ENTRY_BAND_BYTES] <= port_data[512 + band*ENTRY_BAND_BYTES +: ENTRY_BAND_BYTES];
      end
    end

    assign queue[i] = entry_q;
  end

  assign read_a_data = queue[read_a_pointer];
  assign read_b_data = queue[read_b_pointer];

  // Offer ready only if the next arrival and the one in the port registers both find room.
  // A request can land at this edge whenever ready is high now, so it is counted as arrived.
  always_comb begin
    int count;
    count = 0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      count = count + int'(free_next[i]);
    end
    two_free = count >= 2;
  end

  // Work out the skid room for both outcomes of the S decision, which only picks one at the end
  assign room_count_held = 3'(skid_count_kept) + 3'(rop_req_ready);
  assign room_count_taken = room_count_held - 3'(head_valid);
  assign room_held = room_count_held <= 3'd1;
  assign room_taken = room_count_taken <= 3'd1;
  assign ready_next = accept_enable && two_free && (head_advance ? room_taken : room_held);

  always_ff @(posedge clk) begin
    if (rst) begin
      rop_req_ready <= 1'b0;
    end else begin
      rop_req_ready <= ready_next;
    end
  end

  // Count the port as busy while a request can still land
  assign idle = !head_valid && !rop_req_ready && !port_offered && free_entries == '1;

  // Skid and queue checks
  assert property (@(posedge clk) disable iff (rst) !(push_port && kept_count == 2'd2));
  assert property (@(posedge clk) disable iff (rst) port_live |-> free_entries != '0);
  assert property (@(posedge clk) disable iff (rst) free_a |-> !free_entries[read_a_pointer]);
  assert property (@(posedge clk) disable iff (rst) free_b |-> !free_entries[read_b_pointer]);
  assert property (@(posedge clk) disable iff (rst) free_c |-> !free_entries[free_c_pointer]);

endmodule
