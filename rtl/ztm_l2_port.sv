// L2 port

module ztm_l2_port
  import ztm_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            accept_enable,
  input  logic            fill_done,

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

  localparam int WRITES = WRITE_QUEUE_DEPTH;
  localparam int READS = READ_QUEUE_DEPTH;
  localparam int TAGS = RETURN_TAG_DEPTH;
  localparam int DECODES = 4;
  localparam int WRITE_SLICES = 32;
  localparam int SLICE_BITS = 1024 / WRITE_SLICES;
  localparam int SLICE_BYTES = SLICE_BITS / 8;
  localparam int WRITE_BANDS = 8;
  localparam int BAND_SLICES = WRITE_SLICES / WRITE_BANDS;
  localparam int ENTRY_BANDS = 8;
  localparam int ENTRY_BAND_BITS = 512 / ENTRY_BANDS;
  localparam int ENTRY_BAND_BYTES = ENTRY_BAND_BITS / 8;

  typedef struct packed {
    read_kind_t kind;
    logic [1:0] sector;
    logic [5:0] slot;
    logic [2:0] format;
  } tag_t;

  // write queue
  logic [WRITES-1:0]  write_valid;
  logic [13:0]        write_tile [WRITES];
  logic               write_half [WRITES];
  logic               write_evict [WRITES];
  logic               write_upper [WRITES];
  logic [511:0]       write_data [WRITES];
  logic [63:0]        write_mask [WRITES];
  logic [READS-1:0]   write_read_wait [WRITES];
  logic [WRITES-1:0]  write_drain_wait;
  logic [2:0]         write_head;
  logic [2:0]         write_issue;
  logic [2:0]         write_tail;
  logic [3:0]         write_count;
  logic               write_push;
  logic               write_pair;
  logic [3:0]         write_pushes;
  logic [3:0]         write_waiting;
  logic [3:0]         write_count_kept;
  logic [3:0]         write_count_taken;
  logic [3:0]         write_waiting_kept;
  logic [3:0]         write_waiting_taken;
  logic               write_ready;
  logic               write_beat;
  logic [READS-1:0]   write_new_wait;
  logic [READS-1:0]   read_staying;
  logic [WRITES-1:0]  write_staying;
  logic [READS-1:0]   drain_new_read_wait;
  logic [WRITES-1:0]  drain_new_write_wait;
  logic               write_new_drain_wait;
  logic               write_after_read;
  logic [WRITES-1:0]  write_head_bit;
  logic [WRITES-1:0]  write_entry_push;
  logic [WRITES-1:0]  write_issue_bit;
  logic               write_advance;
  logic [3:0]         write_advance_after;
  logic [13:0]        write_issue_tile;
  logic               write_issue_half;
  logic               write_issue_evict;
  logic               write_issue_upper;
  logic [511:0]       write_issue_data;
  logic [63:0]        write_issue_mask;
  logic [2:0]         write_issue_following;
  logic [READS-1:0]   read_matches_write;
  logic [READS-1:0]   read_matches_drain;
  logic [WRITES-1:0]  write_matches_drain;
  logic               drain_matches_write;

  // drain buffer
  logic               drain_busy;
  logic [13:0]        drain_tile_q;
  logic               drain_evict_q;
  logic [2047:0]      drain_data_q;
  logic [READS-1:0]   drain_read_wait;
  logic [WRITES-1:0]  drain_write_wait;
  logic [1:0]         drain_sent;
  logic               drain_ready;
  logic               drain_after_read;
  logic               drain_select;
  logic               drain_select_next;
  logic [3:0]         drain_select_after;
  (* keep *) logic [WRITE_BANDS-1:0] drain_select_copy;
  logic               drain_push;
  logic               drain_done;
  logic               drain_gated_clk;

  // read queue
  logic [READS-1:0]   read_valid;
  logic [13:0]        read_tile [READS];
  logic [1:0]         read_sector [READS];
  logic               read_decode [READS];
  logic [WRITES-1:0]  read_write_wait [READS];
  logic [READS-1:0]   read_drain_wait;
  logic [2:0]         read_head;
  logic [2:0]         read_issue;
  logic [2:0]         read_tail;
  logic [3:0]         read_count;
  logic               read_push;
  logic [3:0]         read_waiting;
  logic [3:0]         read_count_kept;
  logic [3:0]         read_count_taken;
  logic [3:0]         read_waiting_kept;
  logic [3:0]         read_waiting_taken;
  logic [3:0]         read_waiting_alone;
  logic [3:0]         read_waiting_after_write;
  logic [3:0]         read_waiting_free;
  logic               read_ready;
  logic               read_output_free;
  logic               read_load;
  logic               read_output_enable;
  logic               read_accept;
  logic [WRITES-1:0]  read_new_wait;
  logic               read_new_drain_wait;
  logic               read_after_write;
  logic [READS-1:0]   read_head_bit;

  // write output register
  logic               write_output_free;
  logic               write_go;
  logic               write_release;
  logic               write_load;
  logic               write_output_enable;
  logic               write_accept;
  logic               output_from_drain;
  logic               output_last_beat;
  logic               write_output_gated_clk;
  logic [1023:0]      write_beat_data;
  logic [127:0]       write_beat_enable;
  logic [1023:0]      drain_beat_data;

  // return tags and return FIFO
  tag_t               tag_fifo [TAGS];
  logic [3:0]         tag_head;
  logic [3:0]         tag_tail;
  logic [4:0]         tag_count;
  logic [4:0]         tag_count_kept;
  logic [4:0]         tag_count_taken;
  logic               return_accept;
  logic               return_valid;
  tag_t               return_tag;
  logic [511:0]       return_data;
  logic               return_gated_clk;
  tag_t               decode_tag [DECODES];
  logic [511:0]       decode_data [DECODES];
  logic [1:0]         decode_head;
  logic [1:0]         decode_tail;
  logic [2:0]         decode_count;
  logic [2:0]         decode_reserved;
  logic [2:0]         reserved_kept;
  logic [2:0]         reserved_loaded;
  logic               decode_push;
  logic               decode_pop;
  logic               decode_room;
  tag_t               head_tag;

  // eviction register
  logic               evict_load;

  // Report credits from registered state
  assign write_available = 4'(WRITES) - write_count;
  assign read_available = 4'(READS) - read_count;
  assign tag_available = 5'(TAGS) - tag_count;

  // Copy full writes and forwards out of the request queue
  assign read_a_pointer = write_command.pointer;
  assign write_push = write_command.valid;
  assign write_pair = write_command.kind == WRITE_EVICT_EMPTY;
  assign free_a = write_command.valid && !write_pair;
  assign write_pushes = write_push ? (write_pair ? 4'd2 : 4'd1) : 4'd0;

  // Record older entries of the same tile in the other stores, leaving out any taken at this edge
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      read_staying[r] = read_valid[r] && !(l2_rd_ready && read_head_bit[r]);
      write_new_wait[r] = read_staying[r] && read_tile[r] == write_command.tile;
      drain_new_read_wait[r] = read_staying[r] && read_tile[r] == drain_tile;
    end
    for (int w = 0; w < WRITES; w++) begin
      write_staying[w] = write_valid[w] && !(l2_wr_ready && write_head_bit[w]);
      read_new_wait[w] = write_staying[w] && write_tile[w] == read_command.tile;
      drain_new_write_wait[w] = write_staying[w] && write_tile[w] == drain_tile;
    end
  end

  assign write_new_drain_wait = drain_busy && !drain_done && drain_tile_q == write_command.tile;
  assign read_new_drain_wait = drain_busy && !drain_done && drain_tile_q == read_command.tile;

  // Work out the write counts for both outcomes of the handshake. The ready inputs and the load
  // only pick one at the flop, because the L2 inputs leave little of the cycle.
  assign write_count_kept = write_count + write_pushes;
  assign write_count_taken = write_count_kept - 4'(l2_wr_valid && !output_from_drain);
  assign write_waiting_kept = write_waiting + write_pushes;
  assign write_waiting_taken = write_waiting_kept - 4'd1;

  // Write queue state
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
      write_drain_wait <= '0;
      write_head <= '0;
      write_issue <= '0;
      write_tail <= '0;
      write_count <= '0;
      write_waiting <= '0;
    end else begin
      for (int w = 0; w < WRITES; w++) begin
        if (write_push && (write_tail == 3'(w) || (write_pair && write_tail + 3'd1 == 3'(w)))) begin
          write_valid[w] <= 1'b1;
          write_drain_wait[w] <= write_new_drain_wait;
        end else begin
          if (write_accept && !output_from_drain && write_head == 3'(w)) begin
            write_valid[w] <= 1'b0;
          end
          if (drain_done) begin
            write_drain_wait[w] <= 1'b0;
          end
        end
      end
      if (write_push) begin
        write_tail <= write_tail + 3'(write_pushes);
      end
      if (write_advance) begin
        write_issue <= write_issue + 1'b1;
      end
      write_waiting <= write_advance ? write_waiting_taken : write_waiting_kept;
      if (write_accept && !output_from_drain) begin
        write_head <= write_head + 1'b1;
      end
      write_count <= l2_wr_ready ? write_count_taken : write_count_kept;
    end
  end

  // Clear read waits as reads are taken
  for (genvar w = 0; w < WRITES; w++) begin : gen_write_wait
    always_ff @(posedge clk) begin
      if (rst) begin
        write_read_wait[w] <= '0;
      end else begin
        for (int r = 0; r < READS; r++) begin
          if (write_push && (write_tail == 3'(w) || (write_pair && write_tail + 3'd1 == 3'(w)))) begin
            write_read_wait[w][r] <= write_new_wait[r];
          end else if (read_accept && read_head == 3'(r)) begin
            write_read_wait[w][r] <= 1'b0;
          end
        end
      end
    end
  end

  // Write queue entries. Gate each entry's data and mask by byte band, so that every gate sits
  // beside its own flops. One gate for the 576 flops spread its tree over the height of the L2
  // band, and its flops became the latest clock sinks.
  for (genvar w = 0; w < WRITES; w++) begin : gen_write_entry
    logic         first;
    logic         second;
    logic         load;
    logic         gated_clk;
    logic [13:0]  tile_q;
    logic         half_q;
    logic         evict_q;
    logic         upper_q;
    logic [511:0] data_q;
    logic [63:0]  mask_q;

    assign first = write_push && write_tail == 3'(w);
    assign second = write_push && write_pair && write_tail + 3'd1 == 3'(w);
    assign load = first || second;

    ztm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tile_q <= write_command.tile;
      case (write_command.kind)
        WRITE_FULL: begin
          half_q <= 1'b0;
          upper_q <= 1'b0;
          evict_q <= 1'b0;
        end
        WRITE_FORWARD: begin
          half_q <= write_command.sector[1];
          upper_q <= write_command.sector[0];
          evict_q <= 1'b0;
        end
        default: begin
          half_q <= second;
          upper_q <= 1'b0;
          evict_q <= 1'b1;
        end
      endcase
    end

    for (genvar band = 0; band < ENTRY_BANDS; band++) begin : gen_band
      logic band_gated_clk;

      ztm_clock_gate u_band_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (band_gated_clk)
      );

      always_ff @(posedge band_gated_clk) begin
        data_q[band*ENTRY_BAND_BITS +: ENTRY_BAND_BITS] <= read_a_data[band*ENTRY_BAND_BITS +: ENTRY_BAND_BITS];
        case (write_command.kind)
          WRITE_FULL: begin
            mask_q[band*ENTRY_BAND_BYTES +: ENTRY_BAND_BYTES] <= '1;
          end
          WRITE_FORWARD: begin
            mask_q[band*ENTRY_BAND_BYTES +: ENTRY_BAND_BYTES] <= read_a_data[512 + band*ENTRY_BAND_BYTES +: ENTRY_BAND_BYTES];
          end
          default: begin
            mask_q[band*ENTRY_BAND_BYTES +: ENTRY_BAND_BYTES] <= '0;
          end
        endcase
      end
    end

    assign write_tile[w] = tile_q;
    assign write_half[w] = half_q;
    assign write_evict[w] = evict_q;
    assign write_upper[w] = upper_q;
    assign write_data[w] = data_q;
    assign write_mask[w] = mask_q;
  end

  // Take drain beats
  assign drain_space = !drain_busy;
  assign drain_push = drain_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy <= 1'b0;
      drain_sent <= '0;
      drain_read_wait <= '0;
      drain_write_wait <= '0;
    end else if (drain_push) begin
      drain_busy <= 1'b1;
      drain_sent <= '0;
      drain_read_wait <= drain_new_read_wait;
      drain_write_wait <= drain_new_write_wait;
    end else begin
      if (drain_done) begin
        drain_busy <= 1'b0;
      end
      if (write_load && drain_select) begin
        drain_sent <= drain_sent + 1'b1;
      end
      if (read_accept) begin
        drain_read_wait[read_head] <= 1'b0;
      end
      if (write_accept && !output_from_drain) begin
        drain_write_wait[write_head] <= 1'b0;
      end
    end
  end

  ztm_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (drain_push),
    .scan_en   (scan_en),
    .gated_clk (drain_gated_clk)
  );

  always_ff @(posedge drain_gated_clk) begin
    drain_tile_q <= drain_tile;
    drain_evict_q <= drain_evict;
    drain_data_q <= drain_data;
  end

  // Mark the read on the port
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      read_head_bit[r] = l2_rd_valid && read_head == 3'(r);
    end
  end

  // Read the beat at the issue pointer through a one-hot select
  always_comb begin
    write_issue_tile = '0;
    write_issue_half = 1'b0;
    write_issue_evict = 1'b0;
    write_issue_upper = 1'b0;
    write_issue_data = '0;
    write_issue_mask = '0;
    for (int w = 0; w < WRITES; w++) begin
      write_issue_bit[w] = write_issue == 3'(w);
      write_issue_tile |= write_issue_bit[w] ? write_tile[w] : '0;
      write_issue_half |= write_issue_bit[w] && write_half[w];
      write_issue_evict |= write_issue_bit[w] && write_evict[w];
      write_issue_upper |= write_issue_bit[w] && write_upper[w];
      write_issue_data |= write_issue_bit[w] ? write_data[w] : '0;
      write_issue_mask |= write_issue_bit[w] ? write_mask[w] : '0;
    end
  end

  assign write_issue_following = write_issue + 3'd1;

  // Choose the next write beat, drain first
  assign write_beat = write_waiting != '0;
  assign write_ready = write_beat && write_read_wait[write_issue] == '0 && !write_drain_wait[write_issue];
  assign write_after_read = write_beat && write_read_wait[write_issue] == read_head_bit &&
                            !write_drain_wait[write_issue];
  assign drain_ready = drain_busy && drain_sent != 2'd2 && drain_read_wait == '0 && drain_write_wait == '0;
  assign drain_after_read = drain_busy && drain_sent != 2'd2 && drain_read_wait == read_head_bit &&
                            drain_write_wait == '0;

  // Load a beat that waits only for the read on the port at the edge that takes that read. A queued
  // write that can go now still goes ahead of a drain that waits so. drain_select is registered
  // below and always equals drain_ready || (drain_after_read && !write_ready).
  assign write_go = drain_select ? drain_ready : write_ready;
  assign write_release = drain_select ? drain_after_read : write_after_read;
  assign write_output_free = !l2_wr_valid || l2_wr_ready;
  assign write_load = write_output_free && (write_go || (write_release && read_accept));
  assign write_accept = l2_wr_valid && l2_wr_ready;

  // Fill the output register whether or not the read is taken, and let only the valid flop and
  // the queue pointers see l2_rd_ready. After the clock tree a gate's clock leads its flops' by
  // about 200 ps, so l2_wr_ready must be the last term of the enable. A beat loaded without its
  // valid is loaded again at the next edge.
  assign write_output_enable = write_output_free && (write_go || write_release);
  assign drain_done = write_accept && output_from_drain && output_last_beat;

  // Mark the entries taking a command and the tiles met in other stores
  always_comb begin
    for (int w = 0; w < WRITES; w++) begin
      write_entry_push[w] = write_push && (write_tail == 3'(w) || (write_pair && write_tail + 3'd1 == 3'(w)));
      write_matches_drain[w] = write_valid[w] && write_tile[w] == drain_tile;
    end
    for (int r = 0; r < READS; r++) begin
      read_matches_write[r] = read_valid[r] && read_tile[r] == write_command.tile;
      read_matches_drain[r] = read_valid[r] && read_tile[r] == drain_tile;
    end
  end

  assign drain_matches_write = drain_busy && drain_tile_q == write_command.tile;

  // Work out the next write or drain choice and the issue step for each outcome of the two
  // handshakes, from the state that outcome leaves. The ready inputs only pick one at the flops,
  // so the output slices take their select straight from a register. A drain beat or write
  // command taken at this edge enters last, because its tile compares come late.
  for (genvar outcome = 0; outcome < 4; outcome++) begin : gen_select_outcome
    localparam bit WRITE_TAKEN = outcome % 2 == 1;
    localparam bit READ_TAKEN = outcome / 2 == 1;

    logic              write_taken;
    logic              read_taken;
    logic [WRITES-1:0] write_taken_bit;
    logic [READS-1:0]  read_taken_bit;
    logic              load;
    logic              done;
    logic              read_valid_next;
    logic [2:0]        read_head_next;
    logic [READS-1:0]  read_head_next_bit;
    logic [WRITES-1:0] kept_clear;
    logic              pushed_clear;
    logic              ready_if_held;
    logic              ready_if_advanced;
    logic              write_ready_next;
    logic              kept_open;
    logic [READS-1:0]  kept_read_wait;
    logic              kept_select;
    logic              pushed_open;
    logic [READS-1:0]  pushed_read_wait;
    logic              pushed_select;

    // Handshakes of this outcome
    assign write_taken = l2_wr_valid && WRITE_TAKEN;
    assign read_taken = l2_rd_valid && READ_TAKEN;
    assign write_taken_bit = WRITE_TAKEN ? write_head_bit : '0;
    assign read_taken_bit = READ_TAKEN ? read_head_bit : '0;
    assign load = (!l2_wr_valid || WRITE_TAKEN) && (write_go || (write_release && read_taken));
    assign write_advance_after[outcome] = load && !drain_select;
    assign done = write_taken && output_from_drain && output_last_beat;

    // Read port after the edge
    assign read_valid_next = (!l2_rd_valid || READ_TAKEN) ? read_ready || (read_after_write && write_taken) : l2_rd_valid;
    assign read_head_next = read_head + 3'(read_taken);

    always_comb begin
      for (int r = 0; r < READS; r++) begin
        read_head_next_bit[r] = read_head_next == 3'(r);
      end
    end

    // Issue entry after the edge, which both entries of a pair enter with the same waits
    always_comb begin
      for (int w = 0; w < WRITES; w++) begin
        kept_clear[w] = (write_read_wait[w] & ~read_taken_bit) == '0 && !(write_drain_wait[w] && !done);
      end
    end

    assign pushed_clear = (read_matches_write & ~read_taken_bit) == '0 && !(drain_matches_write && !done);
    assign ready_if_held = write_waiting_kept != 4'd0 &&
                           (write_entry_push[write_issue] ? pushed_clear : kept_clear[write_issue]);
    assign ready_if_advanced = write_waiting_kept != 4'd1 &&
                               (write_entry_push[write_issue_following] ? pushed_clear : kept_clear[write_issue_following]);
    assign write_ready_next = write_advance_after[outcome] ? ready_if_advanced : ready_if_held;

    // Drain buffer after the edge, held. A drain that waits only for the read head can go when
    // that read is on the port and no queued write can go.
    assign kept_open = drain_busy && !done && (drain_write_wait & ~write_taken_bit) == '0 &&
                       (load && drain_select ? drain_sent != 2'd1 : drain_sent != 2'd2);
    assign kept_read_wait = drain_read_wait & ~read_taken_bit;
    assign kept_select = kept_open &&
                         (kept_read_wait == '0 ||
                          (kept_read_wait == read_head_next_bit && read_valid_next && !write_ready_next));

    // Drain buffer after the edge, loaded
    assign pushed_open = (write_matches_drain & ~write_taken_bit) == '0;
    assign pushed_read_wait = read_matches_drain & ~read_taken_bit;
    assign pushed_select = pushed_open &&
                           (pushed_read_wait == '0 ||
                            (pushed_read_wait == read_head_next_bit && read_valid_next && !write_ready_next));

    assign drain_select_after[outcome] = drain_push ? pushed_select : kept_select;
  end

  assign drain_select_next = drain_select_after[{l2_rd_ready, l2_wr_ready}];
  assign write_advance = write_advance_after[{l2_rd_ready, l2_wr_ready}];

  // Register the choice, with a copy for every four output slices. The copies are kept apart from
  // each other so that each band of slices has its own short select net.
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_select <= 1'b0;
      drain_select_copy <= '0;
    end else begin
      drain_select <= drain_select_next;
      drain_select_copy <= {WRITE_BANDS{drain_select_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_wr_valid <= 1'b0;
    end else if (write_output_free) begin
      l2_wr_valid <= write_load;
    end
  end

  // Gate the output register in 32 slices of 32 data bits and their byte enables, with the
  // control fields apart. A small gate sits low in the clock tree, so its clock comes later and
  // leaves l2_wr_ready more of the cycle. With eight slices of 144 flops each gate's clock led
  // its flops' by 140 ps.
  ztm_clock_gate u_write_output_gate (
    .clk       (clk),
    .enable    (write_output_enable),
    .scan_en   (scan_en),
    .gated_clk (write_output_gated_clk)
  );

  always_ff @(posedge write_output_gated_clk) begin
    if (drain_select) begin
      output_from_drain <= 1'b1;
      output_last_beat <= drain_sent[0];
      l2_wr_tile <= drain_tile_q;
      l2_wr_half <= drain_sent[0];
      l2_wr_evict <= drain_evict_q;
    end else begin
      output_from_drain <= 1'b0;
      output_last_beat <= 1'b0;
      l2_wr_tile <= write_issue_tile;
      l2_wr_half <= write_issue_half;
      l2_wr_evict <= write_issue_evict;
    end
  end

  // Send a sector in both halves of the beat to save a mux, since the enables pick one
  assign write_beat_data = {write_issue_data, write_issue_data};
  assign write_beat_enable = write_issue_upper ? {write_issue_mask, 64'd0} : {64'd0, write_issue_mask};
  assign drain_beat_data = drain_sent[0] ? drain_data_q[2047:1024] : drain_data_q[1023:0];

  for (genvar slice = 0; slice < WRITE_SLICES; slice++) begin : gen_write_slice
    logic gated_clk;

    ztm_clock_gate u_slice_gate (
      .clk       (clk),
      .enable    (write_output_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (drain_select_copy[slice / BAND_SLICES]) begin
        l2_wr_data[SLICE_BITS*slice +: SLICE_BITS] <= drain_beat_data[SLICE_BITS*slice +: SLICE_BITS];
        l2_wr_byte_enable[SLICE_BYTES*slice +: SLICE_BYTES] <= '1;
      end else begin
        l2_wr_data[SLICE_BITS*slice +: SLICE_BITS] <= write_beat_data[SLICE_BITS*slice +: SLICE_BITS];
        l2_wr_byte_enable[SLICE_BYTES*slice +: SLICE_BYTES] <= write_beat_enable[SLICE_BYTES*slice +: SLICE_BYTES];
      end
    end
  end

  // Read queue state
  assign read_push = read_command.valid;

  // Work out the read counts for both outcomes of the handshake
  assign read_count_kept = read_count + 4'(read_push);
  assign read_count_taken = read_count_kept - 4'(l2_rd_valid);
  assign read_waiting_kept = read_waiting + 4'(read_push);
  assign read_waiting_taken = read_waiting_kept - 4'd1;
  assign read_waiting_alone = read_ready ? read_waiting_taken : read_waiting_kept;
  assign read_waiting_after_write = read_ready || (read_after_write && l2_wr_valid) ? read_waiting_taken
                                                                                   : read_waiting_kept;
  assign read_waiting_free = l2_wr_ready ? read_waiting_after_write : read_waiting_alone;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_drain_wait <= '0;
      read_head <= '0;
      read_issue <= '0;
      read_tail <= '0;
      read_count <= '0;
      read_waiting <= '0;
    end else begin
      for (int r = 0; r < READS; r++) begin
        if (read_push && read_tail == 3'(r)) begin
          read_valid[r] <= 1'b1;
          read_drain_wait[r] <= read_new_drain_wait;
        end else begin
          if (read_accept && read_head == 3'(r)) begin
            read_valid[r] <= 1'b0;
          end
          if (drain_done) begin
            read_drain_wait[r] <= 1'b0;
          end
        end
      end
      if (read_push) begin
        read_tail <= read_tail + 1'b1;
      end
      if (read_load) begin
        read_issue <= read_issue + 1'b1;
      end
      if (read_accept) begin
        read_head <= read_head + 1'b1;
      end
      read_count <= l2_rd_ready ? read_count_taken : read_count_kept;
      read_waiting <= read_output_free ? read_waiting_free : read_waiting_kept;
    end
  end

  // Clear write waits as write beats are taken
  for (genvar r = 0; r < READS; r++) begin : gen_read_wait
    always_ff @(posedge clk) begin
      if (rst) begin
        read_write_wait[r] <= '0;
      end else begin
        for (int w = 0; w < WRITES; w++) begin
          if (read_push && read_tail == 3'(r)) begin
            read_write_wait[r][w] <= read_new_wait[w];
          end else if (write_accept && !output_from_drain && write_head == 3'(w)) begin
            read_write_wait[r][w] <= 1'b0;
          end
        end
      end
    end
  end

  // Read queue entries
  for (genvar r = 0; r < READS; r++) begin : gen_read_entry
    logic        load;
    logic        gated_clk;
    logic [13:0] tile_q;
    logic [1:0]  sector_q;
    logic        decode_q;

    assign load = read_push && read_tail == 3'(r);

    ztm_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // Compressed tiles are read at the payload sector
    always_ff @(posedge gated_clk) begin
      tile_q <= read_command.tile;
      sector_q <= read_command.kind == READ_RESPONSE ? read_command.sector : 2'd0;
      decode_q <= read_command.kind != READ_RESPONSE;
    end

    assign read_tile[r] = tile_q;
    assign read_sector[r] = sector_q;
    assign read_decode[r] = decode_q;
  end

  // Mark the queued write on the port
  always_comb begin
    for (int w = 0; w < WRITES; w++) begin
      write_head_bit[w] = l2_wr_valid && !output_from_drain && write_head == 3'(w);
    end
  end

  // Drive the read port
  assign read_ready = read_waiting != '0 && read_write_wait[read_issue] == '0 && !read_drain_wait[read_issue] &&
                      (decode_room || !read_decode[read_issue]);

  // Load a read that waits only for the write beat on the port, or for the last drain beat, at the
  // edge that takes that beat
  assign read_after_write = read_waiting != '0 && (decode_room || !read_decode[read_issue]) &&
                            (output_from_drain ? output_last_beat && read_write_wait[read_issue] == '0
                                               : read_write_wait[read_issue] == write_head_bit &&
                                                 !read_drain_wait[read_issue]);
  assign read_output_free = !l2_rd_valid || l2_rd_ready;
  assign read_load = read_output_free && (read_ready || (read_after_write && write_accept));
  assign read_output_enable = read_output_free && (read_ready || read_after_write);
  assign read_accept = l2_rd_valid && l2_rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_rd_valid <= 1'b0;
    end else if (read_output_free) begin
      l2_rd_valid <= read_load;
    end
  end

  // Load the read register like the write one, without the write handshake
  always_ff @(posedge clk) begin
    if (read_output_enable) begin
      l2_rd_tile <= read_tile[read_issue];
      l2_rd_sector <= read_sector[read_issue];
    end
  end

  // Keep a tag for every read until its return
  assign tag_count_kept = tag_count + 5'(read_push);
  assign tag_count_taken = tag_count_kept - 5'(l2_ret_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_head <= '0;
      tag_tail <= '0;
      tag_count <= '0;
    end else begin
      if (read_push) begin
        tag_tail <= tag_tail + 1'b1;
      end
      if (return_accept) begin
        tag_head <= tag_head + 1'b1;
      end
      tag_count <= l2_ret_valid ? tag_count_taken : tag_count_kept;
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : gen_tag
    logic gated_clk;
    tag_t tag_q;

    ztm_clock_gate u_tag_gate (
      .clk       (clk),
      .enable    (read_push && tag_tail == 4'(t)),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag_q <= '{kind: read_command.kind,
                 sector: read_command.sector,
                 slot: read_command.slot,
                 format: read_command.format};
    end

    assign tag_fifo[t] = tag_q;
  end

  // Register every return, and pass decode returns through a buffer that reads reserve
  assign return_accept = l2_ret_valid && l2_ret_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
      l2_ret_ready <= 1'b0;
    end else begin
      return_valid <= return_accept;
      l2_ret_ready <= fill_done;
    end
  end

  // Open the return gate while any read is outstanding, since l2_ret_valid arrives too late for
  // the gate. Data loaded without a return is never used, because return_valid stays low.
  ztm_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (l2_ret_ready && tag_count != '0),
    .scan_en   (scan_en),
    .gated_clk (return_gated_clk)
  );

  always_ff @(posedge return_gated_clk) begin
    return_tag <= tag_fifo[tag_head];
    return_data <= l2_ret_data;
  end

  assign l2_response_valid = return_valid && return_tag.kind == READ_RESPONSE;
  assign l2_response_data = return_data;

  // A decode read leaves only with a buffer entry reserved for its return, so l2_ret_ready can
  // stay high while the decoder and the merge unit stall.
  assign decode_push = return_valid && return_tag.kind != READ_RESPONSE;
  assign decode_pop = job_valid && job_ready;
  assign decode_room = decode_reserved != 3'(DECODES);
  assign reserved_kept = decode_reserved - 3'(decode_pop);
  assign reserved_loaded = reserved_kept + 3'(read_decode[read_issue]);

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_head <= '0;
      decode_tail <= '0;
      decode_count <= '0;
      decode_reserved <= '0;
    end else begin
      if (decode_push) begin
        decode_tail <= decode_tail + 1'b1;
      end
      if (decode_pop) begin
        decode_head <= decode_head + 1'b1;
      end
      decode_count <= decode_count + 3'(decode_push) - 3'(decode_pop);
      decode_reserved <= read_load ? reserved_loaded : reserved_kept;
    end
  end

  for (genvar e = 0; e < DECODES; e++) begin : gen_decode
    logic         load;
    logic         gated_clk;
    tag_t         tag_q;
    logic [511:0] data_q;

    assign load = decode_push && decode_tail == 2'(e);

    ztm_clock_gate u_decode_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tag_q <= return_tag;
      data_q <= return_data;
    end

    assign decode_tag[e] = tag_q;
    assign decode_data[e] = data_q;
  end

  assign head_tag = decode_tag[decode_head];
  assign job_valid = decode_count != '0;
  assign job_payload = decode_data[decode_head];
  assign job_format = head_tag.format;
  assign job_expand = head_tag.kind == READ_EXPAND;
  assign job_slot = head_tag.slot;
  assign job_sector = head_tag.sector;

  // Hold one eviction for the S stage
  assign evict_load = l2_evict_valid && l2_evict_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_valid <= 1'b0;
      l2_evict_ready <= 1'b0;
    end else begin
      evict_valid <= evict_load || (evict_valid && !evict_advance);
      l2_evict_ready <= accept_enable && !evict_load && !(evict_valid && !evict_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (evict_load) begin
      evict_tile <= l2_evict_tile;
    end
  end

  assign idle = write_count == '0 && read_count == '0 && tag_count == '0 && !drain_busy &&
                !return_valid && decode_count == '0 && !evict_valid;

  // One D-stage command a cycle reaches the L2 queues
  assert property (@(posedge clk) disable iff (rst) !(read_command.valid && write_command.valid));
  assert property (@(posedge clk) disable iff (rst) write_push |-> write_count + write_pushes <= 4'(WRITES));
  assert property (@(posedge clk) disable iff (rst) read_push |-> read_count != 4'(READS) && tag_count != 5'(TAGS));
  assert property (@(posedge clk) disable iff (rst) drain_push |-> !drain_busy);
  assert property (@(posedge clk) disable iff (rst) decode_push |-> decode_count != 3'(DECODES));

  // The registered choice and its copies equal the choice worked out from the queue state
  assert property (@(posedge clk) disable iff (rst) drain_select == (drain_ready || (drain_after_read && !write_ready)));
  assert property (@(posedge clk) disable iff (rst) drain_select_copy == {WRITE_BANDS{drain_select}});

endmodule
