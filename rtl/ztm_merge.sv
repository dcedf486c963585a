// Merge unit

module ztm_merge
  import ztm_pkg::*;
#(
  parameter int LANES = 32
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // D-stage commands
  input  expand_command_t    expand_command,
  input  join_command_t      join_command,
  input  logic               pending_insert,

  // decoder output
  input  logic               expand_valid,
  output logic               expand_ready,
  input  logic [5:0]         expand_slot,
  input  logic [2:0]         expand_chunk,
  input  logic               expand_last,
  input  logic [LANES*32-1:0] expand_pixels,

  // request queue read port B
  output logic [2:0]         read_b_pointer,
  input  logic [575:0]       read_b_data,
  output logic               free_b,

  // staging
  output logic               hold_sealed,
  output logic [5:0]         hold_slot,
  output logic               tile_write_valid,
  input  logic               tile_write_ready,
  output logic [5:0]         tile_write_slot,
  output logic [2047:0]      tile_write_data,
  input  logic               rmw_valid,     // a cycle ahead of rmw_rows
  input  logic [2:0]         rmw_pointer,   // with rmw_valid
  input  logic [511:0]       rmw_rows,
  output logic [511:0]       rmw_data,

  output logic               idle
);

  localparam int ENTRIES = QUEUE_DEPTH;
  localparam int FILLS = SLOTS;
  localparam int ROWS_PER_CHUNK = LANES / 8;

  // clear fills in allocation order
  logic [5:0]          fill_slot [FILLS];
  logic [31:0]         fill_value [FILLS];
  logic [5:0]          fill_head;
  logic [5:0]          fill_tail;
  logic [6:0]          fill_count;
  logic                fill_push;
  logic                fill_load;
  logic [5:0]          fill_second;
  logic [31:0]         fill_head_value;
  logic [31:0]         fill_next_value;

  // hold register
  logic                hold_busy;
  logic                hold_free;
  logic                chunk_load;
  logic                tile_write_taken;

  // pending-write table, indexed by request-queue pointer
  logic [ENTRIES-1:0]  pending_valid;
  logic [5:0]          pending_slot [ENTRIES];
  logic [1:0]          pending_sector [ENTRIES];
  logic [ENTRIES-1:0]  pending_older [ENTRIES];
  logic                join_insert;
  logic                own_insert;
  logic                insert;
  logic [2:0]          insert_pointer;
  logic [5:0]          insert_slot;
  logic [1:0]          insert_sector;

  // application
  logic [ENTRIES-1:0]  candidate;
  logic [ENTRIES-1:0]  oldest;
  logic [2:0]          oldest_pointer;
  logic                choose;
  logic                apply_valid;
  logic [2:0]          apply_pointer;
  logic [1:0]          apply_sector;
  logic                apply_go;
  logic [3:0]          apply_merge;
  logic                port_b_gated_clk;
  logic [575:0]        port_b_q;
  logic [511:0]        write_data;
  logic [63:0]         write_mask;

  function automatic logic [255:0] merge_bytes(input logic [255:0] old_bytes,
                                               input logic [255:0] new_bytes,
                                               input logic [31:0] mask);
    logic [255:0] result;
    for (int b = 0; b < 32; b++) begin
      result[8*b +: 8] = mask[b] ? new_bytes[8*b +: 8] : old_bytes[8*b +: 8];
    end
    return result;
  endfunction

  // Queue clear fills
  assign fill_push = expand_command.valid && expand_command.from_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_head <= '0;
      fill_tail <= '0;
      fill_count <= '0;
    end else begin
      if (fill_push) begin
        fill_tail <= fill_tail + 1'b1;
      end
      if (fill_load) begin
        fill_head <= fill_head + 1'b1;
      end
      fill_count <= fill_count + 7'(fill_push) - 7'(fill_load);
    end
  end

  for (genvar f = 0; f < FILLS; f++) begin : gen_fill
    logic        gated_clk;
    logic [5:0]  slot_q;
    logic [31:0] value_q;

    ztm_clock_gate u_fill_gate (
      .clk       (clk),
      .enable    (fill_push && fill_tail == 6'(f)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_q <= expand_command.slot;
      value_q <= expand_command.clear_value;
    end

    assign fill_slot[f] = slot_q;
    assign fill_value[f] = value_q;
  end

  // Keep the head fill value in a register, because it is copied into all 64 pixels of the
  // hold register. The queue entry that becomes the head may be written at this edge.
  assign fill_second = fill_head + 6'd1;

  always_comb begin
    if (fill_load) begin
      fill_next_value = fill_push && fill_tail == fill_second ? expand_command.clear_value : fill_value[fill_second];
    end else begin
      fill_next_value = fill_push && fill_tail == fill_head ? expand_command.clear_value : fill_value[fill_head];
    end
  end

  always_ff @(posedge clk) begin
    fill_head_value <= fill_next_value;
  end

  // Load the hold register from the decoder first, else from a clear fill. The next tile
  // may load at the edge that writes the held one to staging, because staging takes the
  // rows into its own write registers at that edge.
  assign hold_free = !hold_busy || tile_write_taken;
  assign expand_ready = hold_free || !hold_sealed;
  assign chunk_load = expand_valid && expand_ready;
  assign fill_load = hold_free && !expand_valid && fill_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_busy <= 1'b0;
      hold_sealed <= 1'b0;
    end else if (fill_load) begin
      hold_busy <= 1'b1;
      hold_sealed <= 1'b1;
    end else if (chunk_load) begin
      hold_busy <= 1'b1;
      hold_sealed <= expand_last;
    end else if (tile_write_taken) begin
      hold_busy <= 1'b0;
      hold_sealed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      hold_slot <= fill_slot[fill_head];
    end else if (chunk_load) begin
      hold_slot <= expand_slot;
    end
  end

  // Take pending writes from joins and from the expansion's own write
  assign join_insert = pending_insert && join_command.valid && join_command.kind == JOIN_MERGE;
  assign own_insert = expand_command.valid && expand_command.own_valid;
  assign insert = join_insert || own_insert;
  assign insert_pointer = own_insert ? expand_command.own_pointer : join_command.pointer;
  assign insert_slot = own_insert ? expand_command.slot : join_command.slot;
  assign insert_sector = own_insert ? expand_command.own_sector : join_command.sector;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (insert && insert_pointer == 3'(e)) begin
          pending_valid[e] <= 1'b1;
        end else if (choose && oldest[e]) begin
          pending_valid[e] <= 1'b0;
        end
      end
    end
  end

  // Keep the age matrix, with row e marking the entries older than e
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (insert && insert_pointer == 3'(e)) begin
        pending_slot[e] <= insert_slot;
        pending_sector[e] <= insert_sector;
        pending_older[e] <= pending_valid & ~(ENTRIES'(1) << e);
      end else if (insert) begin
        pending_older[e][insert_pointer] <= 1'b0;
      end
    end
  end

  // Pick the oldest entry of the sealed slot
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate[e] = pending_valid[e] && pending_slot[e] == hold_slot;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = candidate[e] && (pending_older[e] & candidate) == '0;
    end
    oldest_pointer = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (oldest[e]) begin
        oldest_pointer = oldest_pointer | 3'(e);
      end
    end
  end

  // Read the request queue for a staged merge first, else for the pending write
  assign apply_go = apply_valid && !rmw_valid;
  assign choose = hold_sealed && candidate != '0 && (!apply_valid || apply_go);

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_valid <= 1'b0;
    end else if (choose) begin
      apply_valid <= 1'b1;
    end else if (apply_go) begin
      apply_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      apply_pointer <= oldest_pointer;
      apply_sector <= pending_sector[oldest_pointer];
    end
  end

  assign read_b_pointer = rmw_valid ? rmw_pointer : apply_pointer;
  assign free_b = rmw_valid || apply_go;

  // Register what read port B returns and merge it in the next cycle. The port's pointer fans
  // out to every request queue entry, so the read cannot share a cycle with a merge. A staged
  // merge is read a cycle before its rows arrive, and a pending write is applied to the hold
  // register a cycle after its read.
  ztm_clock_gate u_port_b_gate (
    .clk       (clk),
    .enable    (free_b),
    .scan_en   (scan_en),
    .gated_clk (port_b_gated_clk)
  );

  always_ff @(posedge port_b_gated_clk) begin
    port_b_q <= read_b_data;
  end

  assign write_data = port_b_q[511:0];
  assign write_mask = port_b_q[575:512];

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_merge <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        apply_merge[s] <= apply_go && apply_sector == 2'(s);
      end
    end
  end

  // Merge a staged sector for the staging unit
  assign rmw_data = {merge_bytes(rmw_rows[511:256], write_data[511:256], write_mask[63:32]),
                     merge_bytes(rmw_rows[255:0], write_data[255:0], write_mask[31:0])};

  // Write the rows of the hold register
  for (genvar r = 0; r < 8; r++) begin : gen_row
    logic         fill_row;
    logic         chunk_row;
    logic         apply_row;
    logic         gated_clk;
    logic [255:0] row_q;

    assign fill_row = fill_load;
    assign chunk_row = chunk_load && expand_chunk == 3'(r / ROWS_PER_CHUNK);
    assign apply_row = apply_merge[r / 2];

    ztm_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (fill_row || chunk_row || apply_row),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (fill_row) begin
        row_q <= {8{fill_head_value}};
      end else if (chunk_row) begin
        row_q <= expand_pixels[256 * (r % ROWS_PER_CHUNK) +: 256];
      end else begin
        row_q <= merge_bytes(row_q, write_data[256 * (r % 2) +: 256], write_mask[32 * (r % 2) +: 32]);
      end
    end

    assign tile_write_data[256*r +: 256] = row_q;
  end

  // Write the tile to staging once every pending write of the slot is in
  assign tile_write_valid = hold_sealed && candidate == '0 && !apply_valid && apply_merge == '0;
  assign tile_write_slot = hold_slot;
  assign tile_write_taken = tile_write_valid && tile_write_ready;

  assign idle = !hold_busy && fill_count == '0 && pending_valid == '0 && !apply_valid;

  // Table and queue bounds
  assert property (@(posedge clk) disable iff (rst) !(join_insert && own_insert));
  assert property (@(posedge clk) disable iff (rst) insert |-> !pending_valid[insert_pointer]);
  assert property (@(posedge clk) disable iff (rst) fill_push |-> fill_count != 7'(FILLS));
  assert property (@(posedge clk) disable iff (rst) chunk_load && expand_chunk == 3'd0 |-> hold_free);

endmodule
