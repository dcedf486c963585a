// Staging slot tracker

module ztm_tracker
  import ztm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // S-stage match of each candidate
  input  logic [TILE_BITS-1:0]  skid_tile,
  input  logic [1:0]            skid_op,
  output logic                  skid_hold,
  input  logic [TILE_BITS-1:0]  port_tile,
  input  logic [1:0]            port_op,
  output logic                  port_hold,
  input  logic [TILE_BITS-1:0]  evict_tile,
  output logic                  evict_hold,

  // requests in flight
  input  logic                  r1_valid,
  input  logic [TILE_BITS-1:0]  r1_tile,
  input  op_t                   r1_op,
  input  logic                  m_valid,
  input  logic [TILE_BITS-1:0]  m_tile,
  input  op_t                   m_op,
  input  logic                  d_valid,
  input  logic [TILE_BITS-1:0]  d_tile,
  input  op_t                   d_op,

  // D-stage lookup
  output logic                  d_slot_hit,
  output logic [SLOT_BITS-1:0]  d_slot,

  // allocation at D
  output logic [SLOT_BITS-1:0]  free_slot,
  output logic [SLOT_BITS:0]    slot_available,
  input  logic                  allocate,

  // from staging
  input  logic                  close_valid,
  input  logic [SLOT_BITS-1:0]  close_slot,
  input  logic                  retire_valid,
  input  logic [SLOT_BITS-1:0]  retire_slot,
  input  logic [SLOT_BITS-1:0]  drain_candidate_slot,
  output logic                  drain_candidate_in_flight,

  output logic                  idle
);

  logic [SLOTS-1:0]          entry_valid;
  logic [SLOTS-1:0]          entry_closed;
  logic [TILE_BITS-1:0]      entry_tile [SLOTS];

  logic [SLOT_BITS-1:0]      free_fifo [SLOTS];
  logic [SLOT_BITS-1:0]      free_read;
  logic [SLOT_BITS-1:0]      free_write;
  logic [SLOT_BITS:0]        free_count;
  logic [SLOT_BITS-1:0]      free_read_next;
  logic [SLOT_BITS-1:0]      free_head;
  logic [SLOT_BITS-1:0]      head_stay;
  logic [SLOT_BITS-1:0]      head_after;

  localparam int CANDIDATES = 3;

  logic [TILE_BITS-1:0]      s_candidate_tile [CANDIDATES];
  op_t                       s_candidate_op [CANDIDATES];
  logic [CANDIDATES-1:0]     s_candidate_hold;
  logic [SLOTS-1:0]          m_match;
  logic                      m_hit;
  logic [SLOT_BITS-1:0]      m_slot;
  logic                      bypass;
  logic [TILE_BITS-1:0]      candidate_tile;

  // Gather the skid head, the port request and the eviction
  assign s_candidate_tile[0] = skid_tile;
  assign s_candidate_op[0] = op_t'({1'b0, skid_op});
  assign s_candidate_tile[1] = port_tile;
  assign s_candidate_op[1] = op_t'({1'b0, port_op});
  assign s_candidate_tile[2] = evict_tile;
  assign s_candidate_op[2] = OP_EVICT;

  // Decide the hold of every candidate as if it stood in S. The control picks one
  // afterwards, which keeps the head and source selects out of the slot compare.
  for (genvar c = 0; c < CANDIDATES; c++) begin : gen_candidate
    logic [SLOTS-1:0] match;
    logic             any_slot;
    logic             closed_slot;
    logic             expander_in_flight;
    logic             joins;

    // Match against every slot
    always_comb begin
      for (int i = 0; i < SLOTS; i++) begin
        match[i] = entry_valid[i] && entry_tile[i] == s_candidate_tile[c];
      end
    end

    assign any_slot = |match;
    assign closed_slot = |(match & entry_closed);

    // Find masked writes and evictions of the tile in flight
    assign expander_in_flight =
      (r1_valid && (r1_op == OP_MASKED_WRITE || r1_op == OP_EVICT) && r1_tile == s_candidate_tile[c]) ||
      (m_valid && (m_op == OP_MASKED_WRITE || m_op == OP_EVICT) && m_tile == s_candidate_tile[c]) ||
      (d_valid && (d_op == OP_MASKED_WRITE || d_op == OP_EVICT) && d_tile == s_candidate_tile[c]);

    assign joins = s_candidate_op[c] == OP_READ || s_candidate_op[c] == OP_MASKED_WRITE;
    assign s_candidate_hold[c] = joins ? closed_slot : any_slot || expander_in_flight;
  end

  assign skid_hold = s_candidate_hold[0];
  assign port_hold = s_candidate_hold[1];
  assign evict_hold = s_candidate_hold[2];

  // Match M against every slot
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      m_match[i] = entry_valid[i] && entry_tile[i] == m_tile;
    end
  end

  // Encode the M hit
  always_comb begin
    m_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (m_match[i]) begin
        m_slot = m_slot | SLOT_BITS'(i);
      end
    end
  end

  assign m_hit = |m_match;

  // Bypass the allocation made by the request one ahead
  assign bypass = allocate && d_tile == m_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_slot_hit <= 1'b0;
    end else begin
      d_slot_hit <= m_valid && (m_hit || bypass);
    end
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      d_slot <= free_slot;
    end else begin
      d_slot <= m_slot;
    end
  end

  // Update entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_closed <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (retire_valid && retire_slot == SLOT_BITS'(i)) begin
          entry_valid[i] <= 1'b0;
          entry_closed[i] <= 1'b0;
        end else if (allocate && free_slot == SLOT_BITS'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_closed[i] <= 1'b0;
        end else if (close_valid && close_slot == SLOT_BITS'(i)) begin
          entry_closed[i] <= 1'b1;
        end
      end
    end
  end

  // Load entry tiles on allocation
  for (genvar i = 0; i < SLOTS; i++) begin : gen_entry
    logic                 load;
    logic                 gated_clk;
    logic [TILE_BITS-1:0] tile_q;

    assign load = allocate && free_slot == SLOT_BITS'(i);

    ztm_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      tile_q <= d_tile;
    end

    assign entry_tile[i] = tile_q;
  end

  // Keep the free-slot FIFO
  assign slot_available = free_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_read <= '0;
      free_write <= '0;
      free_count <= (SLOT_BITS+1)'(SLOTS);
    end else begin
      if (allocate) begin
        free_read <= free_read + 1'b1;
      end
      if (retire_valid) begin
        free_write <= free_write + 1'b1;
      end
      free_count <= free_count + (SLOT_BITS+1)'(retire_valid) - (SLOT_BITS+1)'(allocate);
    end
  end

  // Fill the FIFO with every slot after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < SLOTS; i++) begin
        free_fifo[i] <= SLOT_BITS'(i);
      end
    end else if (retire_valid) begin
      free_fifo[free_write] <= retire_slot;
    end
  end

  // Register the FIFO head. Both candidates are read from the pointers, and the late allocate
  // only picks one. A retire into an emptied FIFO becomes the head at once.
  assign free_read_next = free_read + 1'b1;
  assign head_stay = retire_valid && free_write == free_read ? retire_slot : free_fifo[free_read];
  assign head_after = retire_valid && free_write == free_read_next ? retire_slot : free_fifo[free_read_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      free_head <= '0;
    end else if (allocate) begin
      free_head <= head_after;
    end else begin
      free_head <= head_stay;
    end
  end

  assign free_slot = free_head;

  // Check the drain candidate against requests in flight
  assign candidate_tile = entry_tile[drain_candidate_slot];

  assign drain_candidate_in_flight =
    (r1_valid && r1_tile == candidate_tile) ||
    (m_valid && m_tile == candidate_tile) ||
    (d_valid && d_tile == candidate_tile);

  assign idle = free_count == (SLOT_BITS+1)'(SLOTS);

  // Slot bookkeeping checks
  assert property (@(posedge clk) disable iff (rst) allocate |-> free_count != '0);
  assert property (@(posedge clk) disable iff (rst) retire_valid |-> entry_valid[retire_slot]);
  assert property (@(posedge clk) disable iff (rst) close_valid |-> entry_valid[close_slot]);
  assert property (@(posedge clk) disable iff (rst) free_count != '0 |-> free_head == free_fifo[free_read]);

endmodule
