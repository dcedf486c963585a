// Request pipeline control

module ztm_control
  import ztm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // ROP skid head
  input  logic                  rop_valid,
  input  logic [TILE_BITS-1:0]  rop_tile,
  input  logic [1:0]            rop_sector,
  input  logic [1:0]            rop_op,
  input  logic [2:0]            rop_index,
  input  logic [2:0]            rop_format,
  input  logic [PTR_BITS-1:0]   rop_pointer,
  output logic                  rop_advance,
  input  logic                  rop_skid_valid,
  input  logic [1:0]            rop_skid_op,
  input  logic                  rop_port_valid,
  input  logic [1:0]            rop_port_op,

  // eviction head
  input  logic                  evict_valid,
  input  logic [TILE_BITS-1:0]  evict_tile,
  output logic                  evict_advance,

  // tracker
  output logic                  s_valid,
  output logic [TILE_BITS-1:0]  s_tile,
  input  logic                  skid_hold,
  input  logic                  port_hold,
  input  logic                  evict_hold,
  output logic                  r1_valid,
  output logic [TILE_BITS-1:0]  r1_tile,
  output op_t                   r1_op,
  output logic                  m_valid,
  output logic [TILE_BITS-1:0]  m_tile,
  output op_t                   m_op,
  output logic                  d_valid,
  output logic [TILE_BITS-1:0]  d_tile,
  output op_t                   d_op,
  input  logic                  d_slot_hit,
  input  logic [SLOT_BITS-1:0]  d_slot,
  input  logic [SLOT_BITS-1:0]  free_slot,
  input  logic [SLOT_BITS:0]    slot_available,
  output logic                  allocate,

  // metadata
  output logic                  s_advance,
  input  logic                  skid_bank_busy,
  input  logic                  port_bank_busy,
  input  logic                  evict_bank_busy,
  output logic                  d_write,
  input  logic [7:0]            d_byte,
  output logic [7:0]            d_new_byte,
  input  logic                  fill_done,

  // credits
  input  logic [4:0]            response_available,
  input  logic [3:0]            read_available,
  input  logic [4:0]            tag_available,
  input  logic [3:0]            write_available,

  input  logic [255:0]          cv_values,

  // D-stage commands
  output response_command_t     response_command,
  output read_command_t         read_command,
  output write_command_t        write_command,
  output expand_command_t       expand_command,
  output join_command_t         join_command,
  output logic                  free_c,
  output logic [PTR_BITS-1:0]   free_c_pointer,

  // quiesce and idle
  input  logic                  quiesce,
  output logic                  accept_enable,
  input  logic                  rop_in_idle,
  input  logic                  tracker_idle,
  input  logic                  l2_idle,
  input  logic                  response_idle,
  input  logic                  stage_idle,
  input  logic                  merge_idle,
  input  logic                  decomp_idle,
  input  logic                  meta_idle,
  output logic                  core_idle
);

  typedef struct packed {
    logic [TILE_BITS-1:0] tile;
    op_t                  op;
    logic [1:0]           sector;
    logic [2:0]           index;
    logic [2:0]           format;
    logic [PTR_BITS-1:0]  pointer;
  } request_t;

  typedef struct packed {
    logic [1:0] response;
    logic [1:0] read;
    logic [2:0] write;
    logic [1:0] slot;
  } need_t;

  logic       prefer_evict;
  logic       select_evict;
  request_t   s_request;
  request_t   r1_request;
  request_t   m_request;
  request_t   d_request;

  need_t      r1_need;
  need_t      m_need;
  need_t      d_need;
  logic [5:0] reserved_response;
  logic [5:0] reserved_read;
  logic [5:0] reserved_write;
  logic [6:0] reserved_slot;
  logic [4:0] credit_ok;
  logic       skid_passes;
  logic       port_passes;
  logic       evict_passes;
  logic       rop_passes;

  logic [1:0] state;
  logic [2:0] clear_index;
  logic [2:0] payload_format;
  logic [31:0] clear_value;
  logic       is_read;
  logic       is_full_write;
  logic       is_masked_write;
  logic       is_fast_clear;
  logic       is_evict;
  logic       cleared;
  logic       compressed;
  logic       expanded;
  logic       joins;
  logic       expands;

  logic       last_valid;
  request_t   last_request;
  request_t   m_copy;
  logic       m_from_d;
  logic       m_keeps_d;
  logic       m_keeps_last;
  logic       m_keeps_byte;
  logic       d_may_write;

  logic [1:0] closed_history;
  logic       units_idle;

  // Resource needs of an operation
  function automatic need_t need_of(logic valid, op_t op);
    need_t need;
    need = '0;
    if (valid) begin
      case (op)
        OP_READ: begin
          need.response = 2'd1;
          need.read = 2'd1;
        end
        OP_FULL_WRITE: begin
          need.write = 3'd1;
        end
        OP_MASKED_WRITE: begin
          need.read = 2'd1;
          need.write = 3'd1;
          need.slot = 2'd1;
        end
        OP_EVICT: begin
          need.read = 2'd1;
          need.write = 3'd2;
          need.slot = 2'd1;
        end
        default: begin
          need = '0;
        end
      endcase
    end
    return need;
  endfunction

  // Byte written by a full write or fast clear, whatever the tile held
  function automatic logic sets_byte(op_t op);
    return op == OP_FULL_WRITE || op == OP_FAST_CLEAR;
  endfunction

  function automatic logic [7:0] byte_set_by(request_t request);
    if (request.op == OP_FULL_WRITE) begin
      return {request.format, 3'd0, STATE_COMPRESSED};
    end
    return {3'd0, request.index, STATE_CLEARED};
  endfunction

  // A masked write or eviction leaves its tile expanded
  function automatic logic leaves_expanded(op_t op);
    return op == OP_MASKED_WRITE || op == OP_EVICT;
  endfunction

  function automatic logic keeps_byte(request_t source, request_t request);
    if (source.tile != request.tile) begin
      return 1'b0;
    end
    if (sets_byte(source.op) && sets_byte(request.op)) begin
      return byte_set_by(source) == byte_set_by(request);
    end
    return leaves_expanded(source.op) && leaves_expanded(request.op);
  endfunction

  // Alternate the two sources when both wait
  assign select_evict = evict_valid && (!rop_valid || prefer_evict);
  assign s_valid = rop_valid || evict_valid;

  always_comb begin
    if (select_evict) begin
      s_request.tile = evict_tile;
      s_request.op = OP_EVICT;
      s_request.sector = '0;
      s_request.index = '0;
      s_request.format = '0;
      s_request.pointer = '0;
    end else begin
      s_request.tile = rop_tile;
      s_request.op = op_t'({1'b0, rop_op});
      s_request.sector = rop_sector;
      s_request.index = rop_index;
      s_request.format = rop_format;
      s_request.pointer = rop_pointer;
    end
  end

  assign s_tile = s_request.tile;

  // Sum the reservations held in R1, M and D
  assign r1_need = need_of(r1_valid, r1_request.op);
  assign m_need = need_of(m_valid, m_request.op);
  assign d_need = need_of(d_valid, d_request.op);

  assign reserved_response = 6'(r1_need.response) + 6'(m_need.response) + 6'(d_need.response);
  assign reserved_read = 6'(r1_need.read) + 6'(m_need.read) + 6'(d_need.read);
  assign reserved_write = 6'(r1_need.write) + 6'(m_need.write) + 6'(d_need.write);
  assign reserved_slot = 7'(r1_need.slot) + 7'(m_need.slot) + 7'(d_need.slot);

  // Check the credits for every op that S can hold
  for (genvar k = 0; k < 5; k++) begin : gen_credit
    need_t need;

    assign need = need_of(1'b1, op_t'(k));
    assign credit_ok[k] =
      6'(response_available) >= reserved_response + 6'(need.response) &&
      6'(read_available) >= reserved_read + 6'(need.read) &&
      6'(tag_available) >= reserved_read + 6'(need.read) &&
      6'(write_available) >= reserved_write + 6'(need.write) &&
      slot_available >= reserved_slot + 7'(need.slot);
  end

  // Decide each candidate as if it stood in S
  assign skid_passes = !skid_hold && !skid_bank_busy && credit_ok[{1'b0, rop_skid_op}];
  assign port_passes = !port_hold && !port_bank_busy && credit_ok[{1'b0, rop_port_op}];
  assign evict_passes = !evict_hold && !evict_bank_busy && credit_ok[OP_EVICT];

  // Pick the decision of the request in S. The selects come from registers alone, so the
  // tile compares behind each candidate run without waiting for the head select.
  assign rop_passes = rop_skid_valid ? skid_passes : rop_port_valid && port_passes;
  assign rop_advance = !select_evict && rop_passes;
  assign evict_advance = select_evict && evict_passes;
  assign s_advance = rop_advance || evict_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_evict <= 1'b1;
    end else if (rop_advance) begin
      prefer_evict <= 1'b1;
    end else if (evict_advance) begin
      prefer_evict <= 1'b0;
    end
  end

  // Move requests through R1, M and D
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      m_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      r1_valid <= s_advance;
      m_valid <= r1_valid;
      d_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_request <= s_request;
    m_request <= r1_request;
    d_request <= m_request;
  end

  // Keep the request that left D, the older of the two that M forwards from
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= d_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_request <= d_request;
  end

  // Keep a copy of the M request for the write prediction, away from the tracker's CAM load
  always_ff @(posedge clk) begin
    m_copy <= r1_request;
  end

  // Predict at M which requests leave the byte as it is. Only the decision that M forwards
  // from, on the same tile, whose new byte follows from its op alone is trusted, so every
  // other request writes.
  assign m_from_d = d_valid && d_request.tile[11:0] == m_copy.tile[11:0];
  assign m_keeps_d = d_valid && keeps_byte(d_request, m_copy);
  assign m_keeps_last = last_valid && keeps_byte(last_request, m_copy);
  assign m_keeps_byte = m_keeps_d || (!m_from_d && m_keeps_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      d_may_write <= 1'b0;
    end else begin
      d_may_write <= m_valid && m_copy.op != OP_READ && !m_keeps_byte;
    end
  end

  assign r1_tile = r1_request.tile;
  assign r1_op = r1_request.op;
  assign m_tile = m_request.tile;
  assign m_op = m_request.op;
  assign d_tile = d_request.tile;
  assign d_op = d_request.op;

  // Decode the tile byte
  assign state = d_byte[1:0];
  assign clear_index = d_byte[4:2];
  assign payload_format = d_byte[7:5];

  // Select the clear value as an AND-OR, because the index comes late from the macro word
  always_comb begin
    clear_value = '0;
    for (int i = 0; i < 8; i++) begin
      clear_value = clear_value | ({32{clear_index == 3'(i)}} & cv_values[32*i +: 32]);
    end
  end

  assign cleared = state == STATE_CLEARED;
  assign compressed = state == STATE_COMPRESSED;
  assign expanded = state[1];

  // Decode the op at M, so the D decision starts from flops
  always_ff @(posedge clk) begin
    is_read <= m_request.op == OP_READ;
    is_full_write <= m_request.op == OP_FULL_WRITE;
    is_masked_write <= m_request.op == OP_MASKED_WRITE;
    is_fast_clear <= m_request.op == OP_FAST_CLEAR;
    is_evict <= m_request.op == OP_EVICT;
  end

  // Choose the action
  assign joins = (is_read || is_masked_write) && d_slot_hit;
  assign expands = (is_masked_write && !d_slot_hit && !expanded) || (is_evict && !expanded);

  always_comb begin
    response_command = '0;
    response_command.valid = d_valid && is_read;
    response_command.clear_value = clear_value;
    if (joins) begin
      response_command.source = SOURCE_SERVE;
    end else if (cleared) begin
      response_command.source = SOURCE_CLEAR;
    end else if (compressed) begin
      response_command.source = SOURCE_DECODE;
    end else begin
      response_command.source = SOURCE_L2;
    end
  end

  always_comb begin
    read_command = '0;
    read_command.tile = d_request.tile;
    read_command.sector = d_request.sector;
    read_command.slot = free_slot;
    read_command.format = payload_format;
    if (is_read) begin
      read_command.valid = d_valid && !joins && !cleared;
      if (compressed) begin
        read_command.kind = READ_DECODE_RESPONSE;
      end else begin
        read_command.kind = READ_RESPONSE;
      end
    end else begin
      read_command.valid = d_valid && expands && compressed;
      read_command.kind = READ_EXPAND;
      read_command.sector = '0;
    end
  end

  always_comb begin
    write_command = '0;
    write_command.tile = d_request.tile;
    write_command.sector = d_request.sector;
    write_command.pointer = d_request.pointer;
    if (is_full_write) begin
      write_command.valid = d_valid;
      write_command.kind = WRITE_FULL;
    end else if (is_masked_write) begin
      write_command.valid = d_valid && !d_slot_hit && expanded;
      write_command.kind = WRITE_FORWARD;
    end else begin
      write_command.valid = d_valid && is_evict && expanded;
      write_command.kind = WRITE_EVICT_EMPTY;
    end
  end

  always_comb begin
    expand_command = '0;
    expand_command.valid = d_valid && expands;
    expand_command.slot = free_slot;
    expand_command.tile = d_request.tile;
    expand_command.evict = is_evict;
    expand_command.from_clear = cleared;
    expand_command.clear_value = clear_value;
    expand_command.own_valid = is_masked_write;
    expand_command.own_pointer = d_request.pointer;
    expand_command.own_sector = d_request.sector;
  end

  always_comb begin
    join_command = '0;
    join_command.valid = d_valid && joins;
    join_command.slot = d_slot;
    join_command.sector = d_request.sector;
    join_command.pointer = d_request.pointer;
    if (is_read) begin
      join_command.kind = JOIN_SERVE;
    end else begin
      join_command.kind = JOIN_MERGE;
    end
  end

  assign allocate = d_valid && expands;

  // Free the entries of reads and fast clears
  assign free_c = d_valid && (is_read || is_fast_clear);
  assign free_c_pointer = d_request.pointer;

  // Write the word back whenever the byte may change. A masked write or eviction that finds
  // its tile expanded, and a merge into a slot, leave the byte as it is and take no bank cycle.
  assign d_write = d_may_write && !(is_masked_write && d_slot_hit) &&
                   !((is_masked_write || is_evict) && expanded);

  always_comb begin
    d_new_byte = d_byte;
    if (is_full_write) begin
      d_new_byte = {d_request.format, 3'd0, STATE_COMPRESSED};
    end else if (is_fast_clear) begin
      d_new_byte = {3'd0, d_request.index, STATE_CLEARED};
    end else if (expands) begin
      d_new_byte = {3'd0, 3'd0, STATE_EXPANDED};
    end
  end

  // Gate acceptance
  assign accept_enable = fill_done && !quiesce;

  // Report idle only after acceptance has been closed for two edges.
  // A request or eviction taken at the last open edge is in a port register by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      closed_history <= '0;
    end else begin
      closed_history <= {closed_history[0], !accept_enable};
    end
  end

  assign units_idle = rop_in_idle && tracker_idle && l2_idle && response_idle &&
    stage_idle && merge_idle && decomp_idle && meta_idle && !r1_valid && !m_valid && !d_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= closed_history[1] && units_idle;
    end
  end

  // Action checks
  assert property (@(posedge clk) disable iff (rst)
    d_valid && (is_full_write || is_fast_clear || is_evict) |-> !d_slot_hit);
  assert property (@(posedge clk) disable iff (rst) allocate |-> slot_available != '0);
  assert property (@(posedge clk) disable iff (rst) d_valid && !d_write |-> d_new_byte == d_byte);

endmodule
