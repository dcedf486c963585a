// Staging buffer

module ztm_stage
  import ztm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // D-stage commands
  input  expand_command_t expand_command,
  input  join_command_t   join_command,

  // tracker
  output logic            close_valid,
  output logic [5:0]      close_slot,
  output logic            retire_valid,
  output logic [5:0]      retire_slot,
  output logic [5:0]      drain_candidate_slot,
  input  logic            drain_candidate_in_flight,

  // merge unit
  output logic            pending_insert,
  input  logic            hold_sealed,
  input  logic [5:0]      hold_slot,
  input  logic            tile_write_valid,
  output logic            tile_write_ready,
  input  logic [5:0]      tile_write_slot,
  input  logic [2047:0]   tile_write_data,
  output logic            rmw_valid,     // a cycle ahead of rmw_rows
  output logic [2:0]      rmw_pointer,   // with rmw_valid
  output logic [511:0]    rmw_rows,
  input  logic [511:0]    rmw_data,

  // serves to the response queue
  output logic            serve_valid,
  input  logic            serve_ready,
  output logic [511:0]    serve_data,

  // drain to the L2 port
  output logic            drain_valid,
  output logic [13:0]     drain_tile,
  output logic            drain_evict,
  output logic [2047:0]   drain_data,
  input  logic            drain_space,

  // BIST broadcast
  input  logic            bist_select,
  input  logic            bist_ce,
  input  logic            bist_we,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_check,
  input  logic            bist_expect,
  output logic [7:0]      bist_fail,

  output logic            idle
);

  localparam int ACCESSES = 32;

  typedef enum logic [1:0] {
    ACCESS_SERVE = 2'd0,
    ACCESS_MERGE = 2'd1,
    ACCESS_DRAIN = 2'd2
  } access_t;

  // allocation order, with the oldest slot and the one after it in registers
  logic [5:0]          alloc_slot [SLOTS];
  logic [13:0]         alloc_tile [SLOTS];
  logic                alloc_evict [SLOTS];
  logic [5:0]          alloc_head;
  logic [5:0]          alloc_tail;
  logic [6:0]          alloc_count;
  logic                alloc_push;
  logic [5:0]          alloc_third;
  logic [SLOTS-1:0]    expand_onehot;
  logic                candidate_valid;
  logic [SLOTS-1:0]    candidate_onehot;
  logic [13:0]         candidate_tile;
  logic                candidate_evict;
  logic                candidate_closed;
  logic                candidate_ready;
  logic                follower_valid;
  logic [5:0]          follower_slot;
  logic [SLOTS-1:0]    follower_onehot;
  logic [13:0]         follower_tile;
  logic                follower_evict;

  // per-slot state
  logic [SLOTS-1:0]    complete;
  logic [4:0]          pending_count [SLOTS];
  logic [SLOTS-1:0]    pending_zero;
  logic [SLOTS-1:0]    join_onehot;
  logic [SLOTS-1:0]    hold_onehot;
  logic [SLOTS-1:0]    slot_queued;
  logic [SLOTS-1:0]    join_count;
  logic [SLOTS-1:0]    serve_release;
  logic [SLOTS-1:0]    writeback_release;
  logic                join_queued;

  // access queue, with its head in registers
  access_t             access_kind [ACCESSES];
  logic [5:0]          access_slot [ACCESSES];
  logic [1:0]          access_sector [ACCESSES];
  logic [2:0]          access_pointer [ACCESSES];
  logic [4:0]          access_head;
  logic [4:0]          access_second;
  logic [4:0]          access_tail;
  logic [5:0]          access_count;
  logic                access_push;
  access_t             join_kind;
  access_t             head_kind;
  logic [5:0]          head_slot;
  logic [SLOTS-1:0]    head_onehot;
  logic [1:0]          head_sector;
  logic [2:0]          head_pointer;
  logic                head_complete;

  // operation choice
  logic                writeback;
  logic                tile_write;
  logic                drain_start;
  logic                access_start;
  logic                merge_in_flight;
  logic                drain_in_flight;
  logic                drain_arrive;
  logic                drain_read;
  logic [5:0]          drain_read_slot;
  logic [13:0]         drain_read_tile;
  logic                drain_read_evict;
  logic                retry_valid;
  logic                retry_start;
  logic [5:0]          retry_slot;
  logic [13:0]         retry_tile;
  logic                retry_evict;
  logic                serve_start;

  // macro inputs and read pipeline
  logic [7:0]          macro_ce;
  logic [7:0]          macro_we;
  logic [5:0]          macro_addr;
  logic [255:0]        macro_wdata [8];
  logic [255:0]        macro_rdata [8];
  logic                access_valid [3];
  access_t             access_op [3];
  logic [5:0]          op_slot [3];
  logic [1:0]          op_sector [3];
  logic [2:0]          op_pointer [3];
  logic [13:0]         op_tile [3];
  logic                op_evict [3];
  logic [511:0]        sector_rows;
  logic [7:0]          writeback_row;

  // serves waiting for the response write bus
  logic [3:0]          serve_lock;
  logic [1:0]          serve_sector [4];
  logic [1:0]          serve_head;
  logic [1:0]          serve_tail;
  logic [2:0]          serve_count;
  logic                serve_arrive;
  logic                serve_taken;
  logic [1:0]          serve_out_sector;
  logic [1:0]          serve_next_sector;

  // Decode the slots of the commands and the hold register
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      expand_onehot[i] = expand_command.slot == 6'(i);
      join_onehot[i] = join_command.slot == 6'(i);
      hold_onehot[i] = hold_sealed && hold_slot == 6'(i);
    end
  end

  // A merge goes to the pending-write table only while the slot is unsealed and has nothing queued
  // here. Once a serve of the slot waits here, later merges must queue behind it, because the
  // table is applied before the slot completes and the serve would see them.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pending_zero[i] = pending_count[i] == '0;
      slot_queued[i] = complete[i] || hold_onehot[i] || !pending_zero[i];
      join_count[i] = join_command.valid && join_onehot[i] &&
                      (join_command.kind == JOIN_SERVE || slot_queued[i]);
    end
  end

  assign join_queued = |(join_onehot & slot_queued);
  assign join_kind = join_command.kind == JOIN_SERVE ? ACCESS_SERVE : ACCESS_MERGE;
  assign pending_insert = join_command.valid && join_command.kind == JOIN_MERGE && !join_queued;
  assign access_push = join_command.valid && (join_command.kind == JOIN_SERVE || join_queued);

  // Keep slots in allocation order for the drain
  assign alloc_push = expand_command.valid;
  assign alloc_third = alloc_head + 6'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_head <= '0;
      alloc_tail <= '0;
      alloc_count <= '0;
    end else begin
      if (alloc_push) begin
        alloc_tail <= alloc_tail + 1'b1;
      end
      if (drain_start) begin
        alloc_head <= alloc_head + 1'b1;
      end
      alloc_count <= alloc_count + 7'(alloc_push) - 7'(drain_start);
    end
  end

  for (genvar a = 0; a < SLOTS; a++) begin : gen_alloc
    logic        gated_clk;
    logic [5:0]  slot_q;
    logic [13:0] tile_q;
    logic        evict_q;

    ztm_clock_gate u_alloc_gate (
      .clk       (clk),
      .enable    (alloc_push && alloc_tail == 6'(a)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slot_q <= expand_command.slot;
      tile_q <= expand_command.tile;
      evict_q <= expand_command.evict;
    end

    assign alloc_slot[a] = slot_q;
    assign alloc_tile[a] = tile_q;
    assign alloc_evict[a] = evict_q;
  end

  // Hold the oldest slot as the drain candidate and the next one as its follower.
  // A drain moves the follower up and reads the third slot from the queue, so the
  // drain decision only steers multiplexers that were settled a cycle earlier.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      follower_valid <= 1'b0;
    end else if (drain_start) begin
      candidate_valid <= follower_valid || alloc_push;
      follower_valid <= alloc_count > 7'd2 || (alloc_count == 7'd2 && alloc_push);
    end else if (alloc_push) begin
      candidate_valid <= 1'b1;
      follower_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      if (follower_valid) begin
        drain_candidate_slot <= follower_slot;
        candidate_onehot <= follower_onehot;
        candidate_tile <= follower_tile;
        candidate_evict <= follower_evict;
      end else begin
        drain_candidate_slot <= expand_command.slot;
        candidate_onehot <= expand_onehot;
        candidate_tile <= expand_command.tile;
        candidate_evict <= expand_command.evict;
      end
    end else if (!candidate_valid) begin
      drain_candidate_slot <= expand_command.slot;
      candidate_onehot <= expand_onehot;
      candidate_tile <= expand_command.tile;
      candidate_evict <= expand_command.evict;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start && alloc_count > 7'd2) begin
      follower_slot <= alloc_slot[alloc_third];
      follower_onehot <= SLOTS'(1) << alloc_slot[alloc_third];
      follower_tile <= alloc_tile[alloc_third];
      follower_evict <= alloc_evict[alloc_third];
    end else if (drain_start || !follower_valid) begin
      follower_slot <= expand_command.slot;
      follower_onehot <= expand_onehot;
      follower_tile <= expand_command.tile;
      follower_evict <= expand_command.evict;
    end
  end

  // Close the candidate once its tile is whole
  assign close_valid = candidate_valid && !candidate_closed && |(complete & candidate_onehot);
  assign close_slot = drain_candidate_slot;

  // Judge the candidate a cycle ahead of its drain. Once it has been closed for a
  // cycle, no request of its tile can enter R1, so a candidate that had no request
  // in flight and no pending access in one cycle still has none in the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_closed <= 1'b0;
      candidate_ready <= 1'b0;
    end else if (drain_start) begin
      candidate_closed <= 1'b0;
      candidate_ready <= 1'b0;
    end else begin
      if (close_valid) begin
        candidate_closed <= 1'b1;
      end
      candidate_ready <= candidate_valid && candidate_closed && !drain_candidate_in_flight &&
                         |(complete & candidate_onehot) && |(pending_zero & candidate_onehot);
    end
  end

  // Track fill completion
  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (alloc_push && expand_onehot[i]) begin
          complete[i] <= 1'b0;
        end else if (tile_write && tile_write_slot == 6'(i)) begin
          complete[i] <= 1'b1;
        end
      end
    end
  end

  // Count queued accesses per slot. A count rises at the D edge of its join and
  // falls a cycle after its serve starts, which can only delay a drain.
  always_ff @(posedge clk) begin
    if (rst) begin
      serve_release <= '0;
    end else begin
      serve_release <= serve_start ? head_onehot : '0;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      writeback_release[i] = writeback && op_slot[2] == 6'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SLOTS; i++) begin
        pending_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        pending_count[i] <= pending_count[i] + 5'(join_count[i]) - 5'(serve_release[i]) -
                            5'(writeback_release[i]);
      end
    end
  end

  // Queue serves and staged merges in D order
  assign access_second = access_head + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_head <= '0;
      access_tail <= '0;
      access_count <= '0;
    end else begin
      if (access_push) begin
        access_tail <= access_tail + 1'b1;
      end
      if (access_start) begin
        access_head <= access_second;
      end
      access_count <= access_count + 6'(access_push) - 6'(access_start);
    end
  end

  // Write the tail entry for every join, pushed or not, so the pending counts that decide
  // whether a merge is queued stay off the gate enables. The tail entry is always free, because
  // the response entries (16) and request queue entries (8) that joins hold bound the queue.

  for (genvar q = 0; q < ACCESSES; q++) begin : gen_access
    logic       gated_clk;
    access_t    kind_q;
    logic [5:0] slot_q;
    logic [1:0] sector_q;
    logic [2:0] pointer_q;

    ztm_clock_gate u_access_gate (
      .clk       (clk),
      .enable    (join_command.valid && access_tail == 5'(q)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kind_q <= join_kind;
      slot_q <= join_command.slot;
      sector_q <= join_command.sector;
      pointer_q <= join_command.pointer;
    end

    assign access_kind[q] = kind_q;
    assign access_slot[q] = slot_q;
    assign access_sector[q] = sector_q;
    assign access_pointer[q] = pointer_q;
  end

  // Keep a copy of the head entry, refilled from the second entry or the join
  always_ff @(posedge clk) begin
    if (access_start && access_count > 6'd1) begin
      head_kind <= access_kind[access_second];
      head_slot <= access_slot[access_second];
      head_onehot <= SLOTS'(1) << access_slot[access_second];
      head_sector <= access_sector[access_second];
      head_pointer <= access_pointer[access_second];
    end else if (access_start || access_count == '0) begin
      head_kind <= join_kind;
      head_slot <= join_command.slot;
      head_onehot <= join_onehot;
      head_sector <= join_command.sector;
      head_pointer <= join_command.pointer;
    end
  end

  assign head_complete = |(complete & head_onehot);

  // Choose one staging operation a cycle: merge write-back, tile write, drain, then the access queue
  always_comb begin
    merge_in_flight = 1'b0;
    drain_in_flight = 1'b0;
    for (int p = 0; p < 3; p++) begin
      merge_in_flight = merge_in_flight || (access_valid[p] && access_op[p] == ACCESS_MERGE);
      drain_in_flight = drain_in_flight || (access_valid[p] && access_op[p] == ACCESS_DRAIN);
    end
  end

  // Decide the write-back and its rows a cycle early, because they steer 2048 write-data bits.
  // The merge unit reads the request queue for the write-back in the cycle before, on a flag
  // that is registered for the same reason.
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_valid <= 1'b0;
      writeback <= 1'b0;
      writeback_row <= '0;
    end else begin
      rmw_valid <= access_valid[0] && access_op[0] == ACCESS_MERGE;
      writeback <= rmw_valid;
      for (int r = 0; r < 8; r++) begin
        writeback_row[r] <= rmw_valid && op_sector[1] == 2'(r / 2);
      end
    end
  end

  // A served sector stays in its two wrappers until the response queue takes it, so no other
  // access may touch those macros in the meantime. Tile writes and drains wait for every lock.
  assign tile_write_ready = !writeback && serve_lock == '0;
  assign tile_write = tile_write_valid && tile_write_ready;

  // A drain is read without waiting for the drain buffer, so that its beats are ready when
  // the buffer frees. If they come out of the macros while the buffer is still busy, the
  // slot is read again once it is free. The closed slot cannot change in between.
  assign drain_start = !writeback && !tile_write_valid && candidate_ready && !drain_in_flight && !retry_valid &&
                       serve_lock == '0;
  assign retry_start = !writeback && !tile_write_valid && retry_valid && drain_space && !drain_in_flight &&
                       serve_lock == '0;
  assign drain_read = drain_start || retry_start;

  always_comb begin
    if (retry_valid) begin
      drain_read_slot = retry_slot;
      drain_read_tile = retry_tile;
      drain_read_evict = retry_evict;
    end else begin
      drain_read_slot = drain_candidate_slot;
      drain_read_tile = candidate_tile;
      drain_read_evict = candidate_evict;
    end
  end

  // A staged merge blocks later accesses until its write-back, so a serve never reads the old rows.
  assign access_start = !writeback && !tile_write_valid && !drain_read && access_count != '0 &&
                        head_complete && !merge_in_flight && !serve_lock[head_sector];
  assign serve_start = access_start && head_kind == ACCESS_SERVE;

  // Load the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (writeback) begin
          macro_ce[r] <= op_sector[2] == 2'(r / 2);
          macro_we[r] <= 1'b1;
        end else if (tile_write || drain_read) begin
          macro_ce[r] <= 1'b1;
          macro_we[r] <= tile_write;
        end else if (access_start) begin
          macro_ce[r] <= head_sector == 2'(r / 2);
          macro_we[r] <= 1'b0;
        end else begin
          macro_ce[r] <= 1'b0;
          macro_we[r] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback) begin
      macro_addr <= op_slot[2];
    end else if (tile_write) begin
      macro_addr <= tile_write_slot;
    end else if (drain_read) begin
      macro_addr <= drain_read_slot;
    end else if (access_start) begin
      macro_addr <= head_slot;
    end
  end

  for (genvar r = 0; r < 8; r++) begin : gen_wdata
    logic         merge_row;
    logic         gated_clk;
    logic [255:0] wdata_q;

    assign merge_row = writeback_row[r];

    ztm_clock_gate u_wdata_gate (
      .clk       (clk),
      .enable    (merge_row || tile_write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (merge_row) begin
        wdata_q <= rmw_data[256 * (r % 2) +: 256];
      end else begin
        wdata_q <= tile_write_data[256*r +: 256];
      end
    end

    assign macro_wdata[r] = wdata_q;
  end

  // Follow reads to the wrapper output, three edges after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid[0] <= 1'b0;
      access_valid[1] <= 1'b0;
      access_valid[2] <= 1'b0;
    end else begin
      access_valid[0] <= drain_read || access_start;
      access_valid[1] <= access_valid[0];
      access_valid[2] <= access_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      access_op[0] <= ACCESS_DRAIN;
      op_slot[0] <= drain_read_slot;
      op_tile[0] <= drain_read_tile;
      op_evict[0] <= drain_read_evict;
    end else begin
      access_op[0] <= head_kind;
      op_slot[0] <= head_slot;
      op_sector[0] <= head_sector;
      op_pointer[0] <= head_pointer;
    end
    for (int p = 1; p < 3; p++) begin
      access_op[p] <= access_op[p-1];
      op_slot[p] <= op_slot[p-1];
      op_sector[p] <= op_sector[p-1];
      op_pointer[p] <= op_pointer[p-1];
      op_tile[p] <= op_tile[p-1];
      op_evict[p] <= op_evict[p-1];
    end
  end

  // Hand read data to the response queue, the merge unit and the L2 port
  always_comb begin
    case (op_sector[2])
      2'd0: sector_rows = {macro_rdata[1], macro_rdata[0]};
      2'd1: sector_rows = {macro_rdata[3], macro_rdata[2]};
      2'd2: sector_rows = {macro_rdata[5], macro_rdata[4]};
      default: sector_rows = {macro_rdata[7], macro_rdata[6]};
    endcase
  end

  // Queue served sectors in start order until the response queue takes them
  assign serve_arrive = access_valid[1] && access_op[1] == ACCESS_SERVE;
  assign serve_taken = serve_valid && serve_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_lock <= '0;
      serve_head <= '0;
      serve_tail <= '0;
      serve_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (serve_start && head_sector == 2'(s)) begin
          serve_lock[s] <= 1'b1;
        end else if (serve_taken && serve_out_sector == 2'(s)) begin
          serve_lock[s] <= 1'b0;
        end
      end
      if (serve_arrive) begin
        serve_tail <= serve_tail + 1'b1;
      end
      if (serve_taken) begin
        serve_head <= serve_head + 1'b1;
      end
      serve_count <= serve_count + 3'(serve_arrive) - 3'(serve_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (serve_arrive) begin
      serve_sector[serve_tail] <= op_sector[1];
    end
  end

  // Keep the head sector in a register, so the serve data select comes from a flop
  assign serve_next_sector = serve_sector[serve_head + 2'd1];

  always_ff @(posedge clk) begin
    if (serve_taken && serve_count > 3'd1) begin
      serve_out_sector <= serve_next_sector;
    end else if (serve_taken || serve_count == '0) begin
      serve_out_sector <= op_sector[1];
    end
  end

  assign serve_valid = serve_count != '0;

  always_comb begin
    case (serve_out_sector)
      2'd0: serve_data = {macro_rdata[1], macro_rdata[0]};
      2'd1: serve_data = {macro_rdata[3], macro_rdata[2]};
      2'd2: serve_data = {macro_rdata[5], macro_rdata[4]};
      default: serve_data = {macro_rdata[7], macro_rdata[6]};
    endcase
  end
  assign rmw_pointer = op_pointer[1];
  assign rmw_rows = sector_rows;

  // Pass a drain to the L2 port when its buffer is free, else keep the slot for a second read
  assign drain_arrive = access_valid[2] && access_op[2] == ACCESS_DRAIN;
  assign drain_valid = drain_arrive && drain_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 1'b0;
    end else if (drain_arrive && !drain_space) begin
      retry_valid <= 1'b1;
    end else if (retry_start) begin
      retry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_arrive && !drain_space) begin
      retry_slot <= op_slot[2];
      retry_tile <= op_tile[2];
      retry_evict <= op_evict[2];
    end
  end

  assign drain_tile = op_tile[2];
  assign drain_evict = op_evict[2];
  assign drain_data = {macro_rdata[7], macro_rdata[6], macro_rdata[5], macro_rdata[4],
                       macro_rdata[3], macro_rdata[2], macro_rdata[1], macro_rdata[0]};

  // Retire the slot when its beats are in the drain buffer
  assign retire_valid = drain_valid;
  assign retire_slot = op_slot[2];

  assign idle = alloc_count == '0 && access_count == '0 && !access_valid[0] && !access_valid[1] &&
                !access_valid[2] && serve_count == '0 && !retry_valid;

  // Staging macros, row r of every slot in macro r
  ztm_sram_stage u_stage_row_0 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (macro_ce[0]),
    .func_we     (macro_we[0]),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[0]),
    .rdata       (macro_rdata[0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  ztm_sram_stage u_stage_row_1 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (macro_ce[1]),
    .func_we     (macro_we[1]),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[1]),
    .rdata       (macro_rdata[1]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  ztm_sram_stage u_stage_row_2 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (macro_ce[2]),
    .func_we     (macro_we[2]),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[2]),
    .rdata       (macro_rdata[2]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[2])
  );

  ztm_sram_stage u_stage_row_3 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (macro_ce[3]),
    .func_we     (macro_we[3]),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[3]),
    .rdata       (macro_rdata[3]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[3])
  );

  ztm_sram_stage u_stage_row_4 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (macro_ce[4]),
    .func_we     (macro_we[4]),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[4]),
    .rdata       (macro_rdata[4]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[4])
  );

  ztm_sram_stage u_stage_row_5 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (macro_ce[5]),
    .func_we     (macro_we[5]),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[5]),
    .rdata       (macro_rdata[5]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[5])
  );

  ztm_sram_stage u_stage_row_6 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (macro_ce[6]),
    .func_we     (macro_we[6]),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[6]),
    .rdata       (macro_rdata[6]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[6])
  );

  ztm_sram_stage u_stage_row_7 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (macro_ce[7]),
    .func_we     (macro_we[7]),
    .func_addr   (macro_addr),
    .func_wdata  (macro_wdata[7]),
    .rdata       (macro_rdata[7]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[7])
  );

  // Queue and count bounds
  assert property (@(posedge clk) disable iff (rst) join_command.valid |-> access_count != 6'(ACCESSES));
  assert property (@(posedge clk) disable iff (rst) alloc_push |-> alloc_count != 7'(SLOTS));
  assert property (@(posedge clk) disable iff (rst) drain_valid |-> drain_space);
  assert property (@(posedge clk) disable iff (rst) serve_arrive |-> serve_count != 3'd4);

  // The registered drain decision still meets the drain rule in the cycle it acts
  assert property (@(posedge clk) disable iff (rst)
    drain_start |-> candidate_closed && |(pending_zero & candidate_onehot) && !drain_candidate_in_flight);

endmodule
