-- Taranaki-ZTM request pipeline

const
  -- tiles 0x0000, 0x1000, 0x0010 and 0x0020, all in bank 0
  TILES: 4;
  KEYS: 3;
  LANES: 2;
  BANKS: 1;
  HISTORY_DEPTH: 3;
  SECTORS: 2;
  SLOTS: 2;
  FREE_REQUESTS: 3;

  -- free runs use the first three tiles and evict only the first two
  FREE_TILES: 3;
  EVICTION_TILES: 2;

  -- ROP requests numbered ten per tile
  TILE_REQUESTS: 10;
  NO_REQUEST: TILES * TILE_REQUESTS;

  MAX_REQUESTS: 5;
  ACCESS_DEPTH: 4;
  PENDING_DEPTH: 4;
  WRITE_DEPTH: 3;
  READ_DEPTH: 2;
  RESPONSE_DEPTH: 2;

  -- proposed fixes, set false to replay the counterexamples
  MERGE_WAITS_FOR_COMPLETE: true;
  MERGE_BEHIND_JOINED_READS: true;
  EVICTION_ALLOWS_EARLIER_BEATS: true;
  DRAIN_COUNTS_S_RESERVATION: true;

  FREE: 0;
  CLOSE_FIRST: 1;
  FOUR_MERGES_CLEARED: 2;
  FOUR_MERGES_COMPRESSED: 3;
  SAME_TILE_RUN: 4;
  SHARED_WORD: 5;
  MBIST_WITH_READS: 6;
  BANK_HOLD: 7;
  SCENARIOS: 8;

type
  tile_t: 0..TILES-1;
  key_t: 0..KEYS-1;
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  sector_t: 0..SECTORS-1;
  value_t: 0..1;
  slot_t: 0..SLOTS-1;
  serial_t: 0..MAX_REQUESTS-1;
  count_t: 0..MAX_REQUESTS;
  scenario_t: 0..SCENARIOS-1;
  pending_count_t: 0..PENDING_DEPTH;
  tile_data_t: array [sector_t] of value_t;

  op_t: enum { READ, FULL_WRITE, MASKED_WRITE, FAST_CLEAR, EVICT };
  state_t: enum { CLEARED, COMPRESSED, EXPANDED };

  meta_t: record
    state: state_t;
    index: value_t;
  end;

  request_t: record
    op: op_t;
    tile: tile_t;
    sector: sector_t;
    value: value_t;
    serial: serial_t;
    expected: value_t;
  end;

  slot_state_t: enum { FREE_SLOT, FILL, COMPLETE, CLOSED, DRAIN };

  slot_entry_t: record
    state: slot_state_t;
    tile: tile_t;
    evict: boolean;
    from_decode: boolean;
    decode_started: boolean;
    pending: pending_count_t;
    serial: serial_t;
    beat: sector_t;
    data: tile_data_t;
  end;

  access_kind_t: enum { ACCESS_FILL, ACCESS_SERVE, ACCESS_MERGE };

  access_t: record
    kind: access_kind_t;
    slot: slot_t;
    sector: sector_t;
    value: value_t;
    own: boolean;
    response: 0..RESPONSE_DEPTH-1;
  end;

  merge_t: record
    sector: sector_t;
    value: value_t;
    joined: boolean;
  end;

  read_tag_t: enum { TAG_RESPONSE, TAG_READ_DECODE, TAG_EXPAND };

  l2_read_t: record
    tile: tile_t;
    sector: sector_t;
    tag: read_tag_t;
    response: 0..RESPONSE_DEPTH-1;
    slot: slot_t;
    response_sector: sector_t;
    serial: serial_t;
    waits: 0..WRITE_DEPTH;
    value: value_t;
  end;

  l2_write_t: record
    tile: tile_t;
    sector: sector_t;
    value: value_t;
    enabled: boolean;
    evict: boolean;
    serial: serial_t;
    waits: 0..READ_DEPTH;
  end;

  response_t: record
    filled: boolean;
    value: value_t;
    expected: value_t;
  end;

  decoder_t: record
    busy: boolean;
    expand: boolean;
    slot: slot_t;
    sector: sector_t;
    response: 0..RESPONSE_DEPTH-1;
    payload: value_t;
  end;

  eviction_state_t: enum { NOT_ASKED, ASKED, HALF_ANSWERED };

  mbist_t: enum { MBIST_IDLE, MBIST_WAITING, MBIST_DONE };

  word_t: array [lane_t] of meta_t;
  stage_t: 0..2;

  stage_entry_t: record
    valid: boolean;
    request: request_t;
    reads_macro: boolean;
    buffered: boolean;
    word: word_t;
  end;

  keyed_word_t: record
    valid: boolean;
    key: key_t;
    word: word_t;
  end;

  bank_signals_t: record
    s_skip: boolean;
    s_read: boolean;
    d_write: boolean;
    same_key: boolean;
    s_bank_busy: boolean;
    granted: boolean;
    retire: boolean;
    d_to_buffer: boolean;
    d_direct: boolean;
  end;

var
  scenario: scenario_t;
  issued: count_t;
  serial_next: count_t;

  -- skid head and eviction register
  s_valid: boolean;
  s_request: request_t;
  evict_valid: boolean;
  evict_tile: tile_t;

  -- inputs of this cycle, and whether S takes a ROP request at the next edge
  inputs_chosen: boolean;
  rop_open: boolean;
  rop_valid: boolean;
  rop_request: request_t;
  l2_evict_valid: boolean;
  l2_evict_tile: tile_t;

  -- R1, M and D
  pipe: array [stage_t] of stage_entry_t;
  evict_turn: boolean;

  -- metadata words, bank writes loaded for the next edge, write buffer and D decisions
  macro: array [key_t] of word_t;
  bank_write: array [bank_t] of keyed_word_t;
  buffer: keyed_word_t;
  history: array [1..HISTORY_DEPTH] of keyed_word_t;

  slots: array [slot_t] of slot_entry_t;
  order_count: 0..SLOTS;
  order: array [0..SLOTS-1] of slot_t;

  access_count: 0..ACCESS_DEPTH;
  access: array [0..ACCESS_DEPTH-1] of access_t;
  pending_count: array [slot_t] of pending_count_t;
  pending: array [slot_t] of array [0..PENDING_DEPTH-1] of merge_t;

  decoder: decoder_t;

  write_count: 0..WRITE_DEPTH;
  writes: array [0..WRITE_DEPTH-1] of l2_write_t;
  read_count: 0..READ_DEPTH;
  reads: array [0..READ_DEPTH-1] of l2_read_t;
  return_count: 0..READ_DEPTH;
  returns: array [0..READ_DEPTH-1] of l2_read_t;

  response_head: 0..RESPONSE_DEPTH-1;
  response_count: 0..RESPONSE_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of response_t;

  -- L2 slice and its view of the channels
  l2: array [tile_t] of tile_data_t;
  l2_last_serial: array [tile_t] of count_t;
  eviction_state: array [tile_t] of eviction_state_t;
  eviction_serial: array [tile_t] of count_t;

  mbist: mbist_t;
  rest: boolean;

  -- serial order
  reference_meta: array [tile_t] of meta_t;
  reference_l2: array [tile_t] of tile_data_t;

-- scenario scripts

function script_length(sc: scenario_t): count_t;
begin
  switch sc
  case FREE: return FREE_REQUESTS;
  case CLOSE_FIRST: return 3;
  case FOUR_MERGES_CLEARED: return 4;
  case FOUR_MERGES_COMPRESSED: return 4;
  case SAME_TILE_RUN: return 5;
  case SHARED_WORD: return 4;
  case MBIST_WITH_READS: return 2;
  case BANK_HOLD: return 5;
  else return 0;
  end;
end;

function script_op(sc: scenario_t; position: count_t): op_t;
begin
  switch sc
  case CLOSE_FIRST:
    if position = 2 then return READ; end;
    return MASKED_WRITE;
  case FOUR_MERGES_CLEARED, FOUR_MERGES_COMPRESSED:
    return MASKED_WRITE;
  case SAME_TILE_RUN:
    switch position
    case 0: return MASKED_WRITE;
    case 1: return FULL_WRITE;
    case 2: return FAST_CLEAR;
    case 3: return MASKED_WRITE;
    else return READ;
    end;
  case SHARED_WORD:
    switch position
    case 0, 1: return FAST_CLEAR;
    case 2: return MASKED_WRITE;
    else return FULL_WRITE;
    end;
  case BANK_HOLD:
    switch position
    case 0: return MASKED_WRITE;
    case 4: return READ;
    else return FAST_CLEAR;
    end;
  else
    return READ;
  end;
end;

function script_tile(sc: scenario_t; position: count_t): tile_t;
begin
  if sc = SHARED_WORD & (position = 1 | position = 3) then
    return 1;
  end;
  if sc = BANK_HOLD then
    switch position
    case 1: return 0;
    case 2, 4: return 2;
    else return 3;
    end;
  end;
  return 0;
end;

function script_sector(sc: scenario_t; position: count_t): sector_t;
begin
  switch sc
  case CLOSE_FIRST:
    if position = 0 then return 0; end;
    return 1;
  case FOUR_MERGES_CLEARED, FOUR_MERGES_COMPRESSED, MBIST_WITH_READS:
    return position % 2;
  case SAME_TILE_RUN:
    if position = 0 then return 1; end;
    return 0;
  else
    return 0;
  end;
end;

-- address map
function tile_key(t: tile_t): key_t;
begin
  switch t
  case 2: return 1;
  case 3: return 2;
  else return 0;
  end;
end;

function tile_lane(t: tile_t): lane_t;
begin
  if t = 1 then return 1; end;
  return 0;
end;

function key_bank(k: key_t): bank_t;
begin
  return 0;
end;

-- shared helpers

function logical(state: meta_t; data: tile_data_t; k: sector_t): value_t;
begin
  switch state.state
  case CLEARED: return state.index;
  case COMPRESSED: return (data[0] + k) % 2;
  else return data[k];
  end;
end;

procedure set_meta(var m: meta_t; s: state_t; index: value_t);
begin
  m.state := s;
  m.index := index;
end;

procedure trim_request(var r: request_t);
begin
  if r.op != READ & r.op != MASKED_WRITE then
    undefine r.sector;
  end;
  if r.op = READ | r.op = EVICT then
    undefine r.value;
  end;
  if r.op != READ then
    undefine r.expected;
  end;
end;

-- apply one request in the serial order
procedure reference_step(var r: request_t);
var
  old: tile_data_t;
  m: meta_t;
begin
  m := reference_meta[r.tile];
  for k: sector_t do
    old[k] := logical(m, reference_l2[r.tile], k);
  end;

  switch r.op
  case READ:
    r.expected := old[r.sector];
  case FULL_WRITE:
    reference_l2[r.tile][0] := r.value;
    set_meta(reference_meta[r.tile], COMPRESSED, 0);
  case MASKED_WRITE:
    if m.state != EXPANDED then
      reference_l2[r.tile] := old;
    end;
    reference_l2[r.tile][r.sector] := r.value;
    set_meta(reference_meta[r.tile], EXPANDED, 0);
  case FAST_CLEAR:
    set_meta(reference_meta[r.tile], CLEARED, r.value);
  case EVICT:
    reference_l2[r.tile] := old;
    set_meta(reference_meta[r.tile], EXPANDED, 0);
  end;
end;

function slot_of(t: tile_t): 0..SLOTS;
begin
  for i: slot_t do
    if slots[i].state != FREE_SLOT & slots[i].tile = t then
      return i;
    end;
  end;
  return SLOTS;
end;

function slots_used(): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for i: slot_t do
    if slots[i].state != FREE_SLOT then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(t: tile_t): boolean;
begin
  for i: stage_t do
    if pipe[i].valid then
      if pipe[i].request.tile = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function expander_in_flight(t: tile_t): boolean;
begin
  for i: stage_t do
    if pipe[i].valid then
      if pipe[i].request.tile = t
         & (pipe[i].request.op = MASKED_WRITE | pipe[i].request.op = EVICT) then
        return true;
      end;
    end;
  end;
  return false;
end;

function serve_queued(s: slot_t): boolean;
begin
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if access[i].kind = ACCESS_SERVE & access[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

-- credits reserved by op when a request leaves S
function needs_response(op: op_t): 0..1;
begin
  if op = READ then return 1; end;
  return 0;
end;

function needs_read(op: op_t): 0..1;
begin
  if op = READ | op = MASKED_WRITE | op = EVICT then return 1; end;
  return 0;
end;

function needs_writes(op: op_t): 0..2;
begin
  switch op
  case FULL_WRITE, MASKED_WRITE: return 1;
  case EVICT: return 2;
  else return 0;
  end;
end;

function needs_slot(op: op_t): 0..1;
begin
  if op = MASKED_WRITE | op = EVICT then return 1; end;
  return 0;
end;

function reserved_writes(): 0..6;
var
  n: 0..6;
begin
  n := 0;
  for i: stage_t do
    if pipe[i].valid then
      n := n + needs_writes(pipe[i].request.op);
    end;
  end;
  return n;
end;

function has_credits(op: op_t): boolean;
var
  responses_held: 0..RESPONSE_DEPTH+4;
  reads_held: 0..2*READ_DEPTH+5;
  slots_held: 0..SLOTS+4;
begin
  responses_held := response_count + needs_response(op);
  reads_held := read_count + return_count + needs_read(op);
  slots_held := slots_used() + needs_slot(op);
  for i: stage_t do
    if pipe[i].valid then
      responses_held := responses_held + needs_response(pipe[i].request.op);
      reads_held := reads_held + needs_read(pipe[i].request.op);
      slots_held := slots_held + needs_slot(pipe[i].request.op);
    end;
  end;
  return responses_held <= RESPONSE_DEPTH
       & reads_held <= READ_DEPTH
       & write_count + reserved_writes() + needs_writes(op) <= WRITE_DEPTH
       & slots_held <= SLOTS;
end;

-- hold table at S
function holds(r: request_t): boolean;
var
  s: 0..SLOTS;
begin
  s := slot_of(r.tile);
  switch r.op
  case READ, MASKED_WRITE:
    if s != SLOTS then
      return slots[s].state = CLOSED | slots[s].state = DRAIN;
    end;
    return false;
  else
    return s != SLOTS | expander_in_flight(r.tile);
  end;
end;

-- queues

procedure push_write(t: tile_t; k: sector_t; v: value_t; enabled: boolean; evict: boolean; serial: serial_t);
var
  w: l2_write_t;
begin
  if write_count = WRITE_DEPTH then
    error "write queue overflow";
  end;
  w.tile := t;
  w.sector := k;
  if enabled then
    w.value := v;
  else
    undefine w.value;
  end;
  w.enabled := enabled;
  w.evict := evict;
  w.serial := serial;
  w.waits := 0;
  for i: 0..READ_DEPTH-1 do
    if i < read_count then
      if reads[i].tile = t then
        w.waits := w.waits + 1;
      end;
    end;
  end;
  writes[write_count] := w;
  write_count := write_count + 1;
end;

procedure push_read(var q: l2_read_t);
begin
  if read_count = READ_DEPTH then
    error "read queue overflow";
  end;
  q.waits := 0;
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      if writes[i].tile = q.tile then
        q.waits := q.waits + 1;
      end;
    end;
  end;
  undefine q.value;
  reads[read_count] := q;
  read_count := read_count + 1;
end;

function new_response(filled: boolean; v: value_t; expected: value_t): 0..RESPONSE_DEPTH-1;
var
  id: 0..RESPONSE_DEPTH-1;
begin
  if response_count = RESPONSE_DEPTH then
    error "response queue overflow";
  end;
  id := (response_head + response_count) % RESPONSE_DEPTH;
  responses[id].filled := filled;
  if filled then
    responses[id].value := v;
  else
    undefine responses[id].value;
  end;
  responses[id].expected := expected;
  response_count := response_count + 1;
  return id;
end;

procedure fill_response(id: 0..RESPONSE_DEPTH-1; v: value_t);
begin
  if responses[id].filled then
    error "response filled twice";
  end;
  responses[id].filled := true;
  responses[id].value := v;
end;

procedure push_access(a: access_t);
begin
  if access_count = ACCESS_DEPTH then
    error "staging access queue overflow";
  end;
  access[access_count] := a;
  access_count := access_count + 1;
end;

procedure push_pending(s: slot_t; k: sector_t; v: value_t; joined: boolean);
begin
  if pending_count[s] = PENDING_DEPTH then
    error "pending-write list overflow";
  end;
  pending[s][pending_count[s]].sector := k;
  pending[s][pending_count[s]].value := v;
  pending[s][pending_count[s]].joined := joined;
  pending_count[s] := pending_count[s] + 1;
end;

-- tracker messages

procedure slot_fill_done(s: slot_t);
begin
  if slots[s].state != FILL then
    error "fill done for a slot not in fill";
  end;
  slots[s].state := COMPLETE;
end;

procedure slot_access_done(s: slot_t);
begin
  if slots[s].state = FREE_SLOT | slots[s].state = DRAIN then
    error "staging access to a free or draining slot";
  end;
  if slots[s].pending = 0 then
    error "pending count underflow";
  end;
  slots[s].pending := slots[s].pending - 1;
end;

procedure slot_join(s: slot_t);
begin
  if slots[s].state = FREE_SLOT | slots[s].state = DRAIN then
    error "join after the drain started";
  end;
  slots[s].pending := slots[s].pending + 1;
end;

procedure slot_retire(s: slot_t);
begin
  if slots[s].state != DRAIN then
    error "retire of a slot not draining";
  end;
  if slots[s].pending != 0 then
    error "slot retires with pending accesses";
  end;
  slots[s].state := FREE_SLOT;
  undefine slots[s].tile;
  undefine slots[s].evict;
  undefine slots[s].from_decode;
  undefine slots[s].decode_started;
  undefine slots[s].serial;
  undefine slots[s].beat;
  undefine slots[s].data;
  slots[s].pending := 0;
  for i: 0..SLOTS-2 do
    if i + 1 < order_count then
      order[i] := order[i+1];
    end;
  end;
  undefine order[order_count-1];
  order_count := order_count - 1;
end;

-- expansion at D
procedure expand(r: request_t; m: meta_t; var w: word_t);
var
  s: slot_t;
  a: access_t;
  q: l2_read_t;
  found: boolean;
begin
  found := false;
  for i: slot_t do
    if !found & slots[i].state = FREE_SLOT then
      s := i;
      found := true;
    end;
  end;
  if !found then
    error "expansion without a free slot";
  end;

  slots[s].state := FILL;
  slots[s].tile := r.tile;
  slots[s].evict := r.op = EVICT;
  slots[s].from_decode := m.state = COMPRESSED;
  slots[s].decode_started := false;
  slots[s].pending := 0;
  slots[s].serial := r.serial;
  order[order_count] := s;
  order_count := order_count + 1;

  if m.state = CLEARED then
    a.kind := ACCESS_FILL;
    a.slot := s;
    a.value := m.index;
    a.own := r.op = MASKED_WRITE;
    undefine a.sector;
    undefine a.response;
    push_access(a);

    -- the fill applies its own merge from the pending list
    if a.own then
      push_pending(s, r.sector, r.value, false);
    end;
  else
    q.tile := r.tile;
    q.sector := 0;
    q.tag := TAG_EXPAND;
    q.slot := s;
    undefine q.response;
    undefine q.response_sector;
    q.serial := r.serial;
    push_read(q);
    if r.op = MASKED_WRITE then
      push_pending(s, r.sector, r.value, false);
    end;
  end;

  set_meta(w[tile_lane(r.tile)], EXPANDED, 0);
end;

-- decision at D
procedure decide(r: request_t; var w: word_t);
var
  s: 0..SLOTS;
  m: meta_t;
  a: access_t;
  q: l2_read_t;
  id: 0..RESPONSE_DEPTH-1;
begin
  s := slot_of(r.tile);
  m := w[tile_lane(r.tile)];

  switch r.op
  case READ:
    if s != SLOTS then
      slot_join(s);
      id := new_response(false, 0, r.expected);
      a.kind := ACCESS_SERVE;
      a.slot := s;
      a.sector := r.sector;
      undefine a.value;
      undefine a.own;
      a.response := id;
      push_access(a);
    else
      switch m.state
      case CLEARED:
        id := new_response(true, m.index, r.expected);
      case COMPRESSED:
        id := new_response(false, 0, r.expected);
        q.tile := r.tile;
        q.sector := 0;
        q.tag := TAG_READ_DECODE;
        q.response := id;
        q.response_sector := r.sector;
        undefine q.slot;
        q.serial := r.serial;
        push_read(q);
      else
        id := new_response(false, 0, r.expected);
        q.tile := r.tile;
        q.sector := r.sector;
        q.tag := TAG_RESPONSE;
        q.response := id;
        undefine q.response_sector;
        undefine q.slot;
        q.serial := r.serial;
        push_read(q);
      end;
    end;

  case FULL_WRITE:
    if s != SLOTS then
      error "full write meets a slot";
    end;
    push_write(r.tile, 0, r.value, true, false, r.serial);
    set_meta(w[tile_lane(r.tile)], COMPRESSED, 0);

  case FAST_CLEAR:
    if s != SLOTS then
      error "fast clear meets a slot";
    end;
    set_meta(w[tile_lane(r.tile)], CLEARED, r.value);

  case MASKED_WRITE:
    if s != SLOTS then
      slot_join(s);
      if slots[s].from_decode & !slots[s].decode_started
         & !(MERGE_BEHIND_JOINED_READS & serve_queued(s)) then
        push_pending(s, r.sector, r.value, true);
      else
        a.kind := ACCESS_MERGE;
        a.slot := s;
        a.sector := r.sector;
        a.value := r.value;
        undefine a.own;
        undefine a.response;
        push_access(a);
      end;
    elsif m.state = EXPANDED then
      push_write(r.tile, r.sector, r.value, true, false, r.serial);
    else
      expand(r, m, w);
    end;

  case EVICT:
    if s != SLOTS then
      error "eviction meets a slot";
    end;
    if m.state = EXPANDED then
      push_write(r.tile, 0, 0, false, true, r.serial);
      push_write(r.tile, 1, 0, false, true, r.serial);
    else
      expand(r, m, w);
    end;
  end;
end;

-- words seen at D

function request_key(i: stage_t): key_t;
begin
  return tile_key(pipe[i].request.tile);
end;

-- newest of the last three decisions on this key, 0 for none
function history_hit(k: key_t): 0..HISTORY_DEPTH;
begin
  for i: 1..HISTORY_DEPTH do
    if history[i].valid then
      if history[i].key = k then
        return i;
      end;
    end;
  end;
  return 0;
end;

function d_word(): word_t;
var
  hit: 0..HISTORY_DEPTH;
begin
  hit := history_hit(request_key(2));
  if hit != 0 then
    return history[hit].word;
  end;
  if !pipe[2].reads_macro & !pipe[2].buffered then
    error "skipped request with no earlier decision of its key";
  end;
  return pipe[2].word;
end;

function d_writes(): boolean;
var
  w: word_t;
  r: request_t;
begin
  if !pipe[2].valid then
    return false;
  end;
  w := d_word();
  r := pipe[2].request;
  switch r.op
  case FULL_WRITE, FAST_CLEAR:
    return true;
  case MASKED_WRITE, EVICT:
    return slot_of(r.tile) = SLOTS & w[tile_lane(r.tile)].state != EXPANDED;
  else
    return false;
  end;
end;

-- metadata bank signals of this cycle
procedure bank_signals(var g: bank_signals_t);
var
  s_key: key_t;
  s_bank: bank_t;
  d_key: key_t;
  d_bank: bank_t;
  buffer_bank: bank_t;
begin
  g.s_skip := false;
  g.s_read := false;
  if s_valid then
    s_key := tile_key(s_request.tile);
    s_bank := key_bank(s_key);
    for i: stage_t do
      if pipe[i].valid then
        if request_key(i) = s_key then
          g.s_skip := true;
        end;
      end;
    end;
    if buffer.valid then
      if buffer.key = s_key then
        g.s_skip := true;
      end;
    end;
    g.s_read := !g.s_skip;
  end;

  g.d_write := d_writes();
  if pipe[2].valid then
    d_key := request_key(2);
    d_bank := key_bank(d_key);
  end;
  if buffer.valid then
    buffer_bank := key_bank(buffer.key);
  end;

  g.same_key := false;
  if buffer.valid & g.d_write then
    g.same_key := d_key = buffer.key;
  end;

  g.s_bank_busy := false;
  if g.s_read & g.d_write & buffer.valid then
    g.s_bank_busy := d_bank = s_bank & buffer_bank = s_bank & d_key != buffer.key;
  end;
  g.granted := g.s_read & !g.s_bank_busy;

  g.retire := false;
  if buffer.valid & !g.same_key then
    g.retire := true;
    if g.granted then
      g.retire := buffer_bank != s_bank;
    end;
  end;

  g.d_to_buffer := false;
  if g.d_write & !g.same_key then
    if g.granted then
      g.d_to_buffer := d_bank = s_bank;
    end;
    if buffer.valid then
      g.d_to_buffer := g.d_to_buffer | buffer_bank = d_bank;
    end;
  end;
  g.d_direct := g.d_write & !g.same_key & !g.d_to_buffer;
end;

function s_advances(): boolean;
var
  g: bank_signals_t;
begin
  if !s_valid then
    return false;
  end;
  bank_signals(g);
  return !holds(s_request) & has_credits(s_request.op) & !g.s_bank_busy;
end;

function buffer_retires(): boolean;
var
  g: bank_signals_t;
begin
  bank_signals(g);
  return g.retire;
end;

function bank_writes_loaded(): boolean;
begin
  for b: bank_t do
    if bank_write[b].valid then
      return true;
    end;
  end;
  return false;
end;

function history_valid(): boolean;
begin
  for i: 1..HISTORY_DEPTH do
    if history[i].valid then
      return true;
    end;
  end;
  return false;
end;

function s_free_at_edge(): boolean;
begin
  return !s_valid | s_advances();
end;

function accepting(): boolean;
begin
  return mbist != MBIST_WAITING & issued < script_length(scenario);
end;

function rop_taken(): boolean;
begin
  return accepting() & s_free_at_edge() & !(evict_valid & evict_turn);
end;

function access_go(): boolean;
var
  a: access_t;
begin
  if access_count = 0 then
    return false;
  end;
  a := access[0];
  switch a.kind
  case ACCESS_SERVE:
    return slots[a.slot].state != FILL;
  case ACCESS_MERGE:
    return !MERGE_WAITS_FOR_COMPLETE | slots[a.slot].state != FILL;
  else
    return true;
  end;
end;

function return_go(): boolean;
begin
  return return_count > 0 & (returns[0].tag = TAG_RESPONSE | !decoder.busy);
end;

function oldest_is(s: slot_state_t): boolean;
begin
  if order_count = 0 then
    return false;
  end;
  return slots[order[0]].state = s;
end;

function drain_go(): boolean;
begin
  if !oldest_is(CLOSED) then
    return false;
  end;
  return slots[order[0]].pending = 0 & !in_flight(slots[order[0]].tile);
end;

function beat_go(): boolean;
begin
  return oldest_is(DRAIN) & write_count + reserved_writes() < WRITE_DEPTH;
end;

function all_empty(): boolean;
begin
  return !s_valid & !evict_valid
       & !pipe[0].valid & !pipe[1].valid & !pipe[2].valid
       & !bank_writes_loaded() & !buffer.valid & !history_valid()
       & slots_used() = 0 & access_count = 0 & !decoder.busy
       & write_count = 0 & read_count = 0 & return_count = 0
       & response_count = 0;
end;

function quiescent(): boolean;
begin
  return issued = script_length(scenario) & all_empty() & mbist != MBIST_WAITING;
end;

function progress_possible(): boolean;
begin
  return pipe[0].valid | pipe[1].valid | pipe[2].valid
       | bank_writes_loaded() | history_valid() | buffer_retires()
       | s_advances()
       | (evict_valid & s_free_at_edge())
       | (accepting() & s_free_at_edge())
       | access_go() | decoder.busy | return_go()
       | (write_count > 0 & writes[0].waits = 0)
       | (read_count > 0 & reads[0].waits = 0)
       | (response_count > 0 & responses[response_head].filled)
       | oldest_is(COMPLETE) | drain_go() | beat_go()
       | (mbist = MBIST_WAITING & all_empty());
end;

-- one clock edge

-- A decision is kept only while a request in R1, M or D of its key can still reach D with it.
procedure forget_unused_history();
var
  used: boolean;
begin
  for i: 1..HISTORY_DEPTH do
    if history[i].valid then
      used := false;
      for j: stage_t do
        if pipe[j].valid & i <= j + 1 then
          if request_key(j) = history[i].key then
            used := true;
          end;
        end;
      end;
      if !used then
        history[i].valid := false;
        undefine history[i].key;
        undefine history[i].word;
      end;
    end;
  end;
end;

procedure pop_write();
begin
  for i: 0..WRITE_DEPTH-2 do
    if i + 1 < write_count then
      writes[i] := writes[i+1];
    end;
  end;
  undefine writes[write_count-1];
  write_count := write_count - 1;
end;

procedure pop_read();
begin
  for i: 0..READ_DEPTH-2 do
    if i + 1 < read_count then
      reads[i] := reads[i+1];
    end;
  end;
  undefine reads[read_count-1];
  read_count := read_count - 1;
end;

procedure pop_return();
begin
  for i: 0..READ_DEPTH-2 do
    if i + 1 < return_count then
      returns[i] := returns[i+1];
    end;
  end;
  undefine returns[return_count-1];
  return_count := return_count - 1;
end;

procedure pop_access();
begin
  for i: 0..ACCESS_DEPTH-2 do
    if i + 1 < access_count then
      access[i] := access[i+1];
    end;
  end;
  undefine access[access_count-1];
  access_count := access_count - 1;
end;

procedure l2_write(w: l2_write_t);
begin
  if w.serial < l2_last_serial[w.tile] then
    error "L2 write out of request order";
  end;
  l2_last_serial[w.tile] := w.serial;

  if w.evict then
    switch eviction_state[w.tile]
    case ASKED:
      if w.sector != 0 then
        error "eviction answered with half 1 first";
      end;
      eviction_state[w.tile] := HALF_ANSWERED;
    case HALF_ANSWERED:
      if w.sector != 1 then
        error "eviction answered with half 0 twice";
      end;
      eviction_state[w.tile] := NOT_ASKED;
      undefine eviction_serial[w.tile];
    else
      error "eviction beat without an eviction request";
    end;
  elsif eviction_state[w.tile] = HALF_ANSWERED then
    error "beat between the two eviction beats";
  elsif eviction_state[w.tile] = ASKED then
    if !EVICTION_ALLOWS_EARLIER_BEATS then
      error "beat of a tile waiting for its eviction answer";
    elsif !isundefined(eviction_serial[w.tile]) then
      if w.serial > eviction_serial[w.tile] then
        error "later beat of a tile waiting for its eviction answer";
      end;
    end;
  end;

  if w.enabled then
    l2[w.tile][w.sector] := w.value;
  end;
  for i: 0..READ_DEPTH-1 do
    if i < read_count then
      if reads[i].tile = w.tile & reads[i].waits > 0 then
        reads[i].waits := reads[i].waits - 1;
      end;
    end;
  end;
end;

procedure l2_read(q: l2_read_t);
var
  r: l2_read_t;
begin
  r := q;
  if r.serial < l2_last_serial[r.tile] then
    error "L2 read out of request order";
  end;
  l2_last_serial[r.tile] := r.serial;
  r.value := l2[r.tile][r.sector];
  returns[return_count] := r;
  return_count := return_count + 1;
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      if writes[i].tile = r.tile & writes[i].waits > 0 then
        writes[i].waits := writes[i].waits - 1;
      end;
    end;
  end;
end;

procedure staging_access();
var
  a: access_t;
  s: slot_t;
begin
  a := access[0];
  s := a.slot;
  switch a.kind
  case ACCESS_FILL:
    for k: sector_t do
      slots[s].data[k] := a.value;
    end;
    if a.own then
      slots[s].data[pending[s][0].sector] := pending[s][0].value;
      pending_count[s] := 0;
      undefine pending[s];
    end;
    slot_fill_done(s);
  case ACCESS_SERVE:
    if slots[s].state = FREE_SLOT | slots[s].state = DRAIN then
      error "serve from a free or draining slot";
    end;
    fill_response(a.response, slots[s].data[a.sector]);
    slot_access_done(s);
  case ACCESS_MERGE:
    slots[s].data[a.sector] := a.value;
    slot_access_done(s);
  end;
  pop_access();
end;

procedure decode_step();
var
  s: slot_t;
  k: sector_t;
  v: value_t;
begin
  if !decoder.expand then
    fill_response(decoder.response, (decoder.payload + decoder.sector) % 2);
    decoder.busy := false;
  else
    s := decoder.slot;
    k := decoder.sector;
    v := (decoder.payload + k) % 2;
    for i: 0..PENDING_DEPTH-1 do
      if i < pending_count[s] then
        if pending[s][i].sector = k then
          v := pending[s][i].value;
          if pending[s][i].joined then
            slot_access_done(s);
          end;
        end;
      end;
    end;
    slots[s].data[k] := v;
    if k = SECTORS-1 then
      pending_count[s] := 0;
      undefine pending[s];
      slot_fill_done(s);
      decoder.busy := false;
    else
      decoder.sector := k + 1;
    end;
  end;
  if !decoder.busy then
    undefine decoder.expand;
    undefine decoder.slot;
    undefine decoder.sector;
    undefine decoder.response;
    undefine decoder.payload;
  end;
end;

procedure take_return();
var
  q: l2_read_t;
begin
  q := returns[0];
  switch q.tag
  case TAG_RESPONSE:
    fill_response(q.response, q.value);
  case TAG_READ_DECODE:
    decoder.busy := true;
    decoder.expand := false;
    decoder.sector := q.response_sector;
    decoder.response := q.response;
    decoder.payload := q.value;
  case TAG_EXPAND:
    if slots[q.slot].state != FILL | !slots[q.slot].from_decode then
      error "expansion return for a slot not waiting for it";
    end;
    decoder.busy := true;
    decoder.expand := true;
    decoder.slot := q.slot;
    decoder.sector := 0;
    decoder.payload := q.value;
    slots[q.slot].decode_started := true;
  end;
  pop_return();
end;

procedure clock_edge(write_ready: boolean; read_ready: boolean; return_valid: boolean;
                     response_ready: boolean; start_mbist: boolean);
var
  g: bank_signals_t;
  advance: boolean;
  s_free: boolean;
  close_go: boolean;
  start_go: boolean;
  beat: boolean;
  access_now: boolean;
  decode_now: boolean;
  return_now: boolean;
  mbist_now: boolean;
  decided: word_t;
  old_macro: array [key_t] of word_t;
  old_buffer: keyed_word_t;
  hit: 0..HISTORY_DEPTH;
  s: slot_t;
begin
  -- decide on the current state
  bank_signals(g);
  advance := s_advances();
  s_free := !s_valid | advance;
  if rop_valid & !rop_open then
    error "ROP request offered while S is not free";
  end;
  close_go := oldest_is(COMPLETE);
  start_go := drain_go();
  beat := beat_go();
  if DRAIN_COUNTS_S_RESERVATION & advance then
    beat := beat & write_count + reserved_writes() + needs_writes(s_request.op) < WRITE_DEPTH;
  end;
  access_now := access_go();
  decode_now := decoder.busy;
  return_now := return_valid & return_go();
  mbist_now := mbist = MBIST_WAITING & all_empty();
  old_macro := macro;
  old_buffer := buffer;

  cover "D word enters the write buffer" g.d_to_buffer;
  cover "write buffer retires as D enters it" g.retire & g.d_to_buffer;
  cover "write buffer takes D word of its own key" g.same_key;
  cover "S skips on the write buffer key alone" g.s_skip & buffer.valid
    & !(pipe[0].valid & request_key(0) = buffer.key)
    & !(pipe[1].valid & request_key(1) = buffer.key)
    & !(pipe[2].valid & request_key(2) = buffer.key);
  cover "S holds for three words of one bank" g.s_bank_busy;

  -- ROP takes the head response
  if response_ready & response_count > 0 then
    if responses[response_head].filled then
      if responses[response_head].value != responses[response_head].expected then
        error "read returned a value other than the serial order's";
      end;
      undefine responses[response_head];
      response_head := (response_head + 1) % RESPONSE_DEPTH;
      response_count := response_count - 1;
    end;
  end;

  -- L2 channels
  if write_ready & write_count > 0 then
    if writes[0].waits = 0 then
      l2_write(writes[0]);
      pop_write();
    end;
  end;
  if read_ready & read_count > 0 then
    if reads[0].waits = 0 then
      l2_read(reads[0]);
      pop_read();
    end;
  end;

  -- staging and decoder
  if access_now then
    staging_access();
  end;
  if decode_now then
    decode_step();
  end;

  -- decision at D
  if pipe[2].valid then
    hit := history_hit(request_key(2));
    cover "D word from the decision three cycles ahead" hit = 3;
    cover "D word from the write buffer" hit = 0 & pipe[2].buffered;
    decided := d_word();
    decide(pipe[2].request, decided);
  end;

  -- D saw the decode flag of the previous edge
  if return_now then
    take_return();
  end;

  -- drain sequencer
  if close_go then
    slots[order[0]].state := CLOSED;
  end;
  if start_go then
    slots[order[0]].state := DRAIN;
    slots[order[0]].beat := 0;
  end;
  if beat then
    s := order[0];
    push_write(slots[s].tile, slots[s].beat, slots[s].data[slots[s].beat], true,
               slots[s].evict, slots[s].serial);
    if slots[s].beat = SECTORS-1 then
      slot_retire(s);
    else
      slots[s].beat := slots[s].beat + 1;
    end;
  end;

  -- write the banks loaded at the last edge
  for b: bank_t do
    if bank_write[b].valid then
      if pipe[0].valid then
        if pipe[0].reads_macro & key_bank(request_key(0)) = b then
          error "metadata bank read and write in one cycle";
        end;
      end;
      macro[bank_write[b].key] := bank_write[b].word;
    end;
  end;

  -- load one access per bank
  for b: bank_t do
    if g.retire & key_bank(old_buffer.key) = b then
      if g.d_direct & key_bank(request_key(2)) = b then
        error "buffer write and D write on one metadata bank";
      end;
      if g.granted & key_bank(tile_key(s_request.tile)) = b then
        error "buffer write and S read on one metadata bank";
      end;
      bank_write[b] := old_buffer;
    elsif g.d_direct & key_bank(request_key(2)) = b then
      if g.granted & key_bank(tile_key(s_request.tile)) = b then
        error "D write and S read on one metadata bank";
      end;
      bank_write[b].valid := true;
      bank_write[b].key := request_key(2);
      bank_write[b].word := decided;
    else
      bank_write[b].valid := false;
      undefine bank_write[b].key;
      undefine bank_write[b].word;
    end;
  end;

  -- update the write buffer
  if g.same_key then
    buffer.word := decided;
  elsif g.d_to_buffer then
    buffer.valid := true;
    buffer.key := request_key(2);
    buffer.word := decided;
  elsif g.retire then
    buffer.valid := false;
    undefine buffer.key;
    undefine buffer.word;
  end;

  -- record every D decision
  for i: 1..HISTORY_DEPTH-1 do
    history[HISTORY_DEPTH+1-i] := history[HISTORY_DEPTH-i];
  end;
  history[1].valid := pipe[2].valid;
  if pipe[2].valid then
    history[1].key := request_key(2);
    history[1].word := decided;
  else
    undefine history[1].key;
    undefine history[1].word;
  end;

  -- move the pipeline
  pipe[2] := pipe[1];
  pipe[1] := pipe[0];
  if pipe[1].valid then
    if pipe[1].reads_macro then
      pipe[1].word := old_macro[request_key(1)];
    end;
  end;
  undefine pipe[0];
  pipe[0].valid := false;
  if advance then
    s_request.serial := serial_next;
    reference_step(s_request);
    if s_request.op = EVICT then
      eviction_serial[s_request.tile] := serial_next;
    end;
    serial_next := serial_next + 1;
    pipe[0].valid := true;
    pipe[0].request := s_request;
    pipe[0].reads_macro := g.s_read;
    pipe[0].buffered := false;
    undefine pipe[0].word;
    if old_buffer.valid then
      if old_buffer.key = tile_key(s_request.tile) then
        pipe[0].buffered := true;
        pipe[0].word := old_buffer.word;
      end;
    end;
    s_valid := false;
    undefine s_request;
  end;
  forget_unused_history();

  -- refill S, eviction and ROP alternating
  if s_free then
    if evict_valid & (evict_turn | !rop_valid) then
      s_request.op := EVICT;
      s_request.tile := evict_tile;
      trim_request(s_request);
      s_valid := true;
      evict_valid := false;
      undefine evict_tile;
      evict_turn := false;
    elsif rop_valid then
      s_request := rop_request;
      s_valid := true;
      issued := issued + 1;
      evict_turn := true;
    end;
  end;

  -- L2 eviction request
  if l2_evict_valid then
    evict_valid := true;
    evict_tile := l2_evict_tile;
    eviction_state[l2_evict_tile] := ASKED;
    issued := issued + 1;
  end;

  -- MBIST
  if mbist_now then
    for k: key_t do
      for l: lane_t do
        set_meta(macro[k][l], CLEARED, 0);
      end;
    end;
    for t: tile_t do
      set_meta(reference_meta[t], CLEARED, 0);
    end;
    mbist := MBIST_DONE;
  end;
  if start_mbist then
    mbist := MBIST_WAITING;
  end;

  inputs_chosen := false;
  rop_valid := false;
  undefine rop_request;
  l2_evict_valid := false;
  undefine l2_evict_tile;
  rop_open := rop_taken();
end;

-- start states

procedure initialise(sc: scenario_t; first: 0..2; second: 0..2; third: 0..2);
var
  kind: 0..2;
begin
  scenario := sc;
  issued := 0;
  serial_next := 0;
  s_valid := false;
  undefine s_request;
  evict_valid := false;
  undefine evict_tile;
  inputs_chosen := false;
  rop_valid := false;
  undefine rop_request;
  l2_evict_valid := false;
  undefine l2_evict_tile;
  for i: stage_t do
    pipe[i].valid := false;
    undefine pipe[i].request;
    undefine pipe[i].reads_macro;
    undefine pipe[i].buffered;
    undefine pipe[i].word;
  end;
  evict_turn := true;
  for b: bank_t do
    bank_write[b].valid := false;
    undefine bank_write[b].key;
    undefine bank_write[b].word;
  end;
  buffer.valid := false;
  undefine buffer.key;
  undefine buffer.word;
  for i: 1..HISTORY_DEPTH do
    history[i].valid := false;
    undefine history[i].key;
    undefine history[i].word;
  end;
  rest := false;
  order_count := 0;
  undefine order;
  for i: slot_t do
    slots[i].state := FREE_SLOT;
    slots[i].pending := 0;
    undefine slots[i].tile;
    undefine slots[i].evict;
    undefine slots[i].from_decode;
    undefine slots[i].decode_started;
    undefine slots[i].serial;
    undefine slots[i].beat;
    undefine slots[i].data;
    pending_count[i] := 0;
  end;
  undefine pending;
  access_count := 0;
  undefine access;
  decoder.busy := false;
  undefine decoder.expand;
  undefine decoder.slot;
  undefine decoder.sector;
  undefine decoder.response;
  undefine decoder.payload;
  write_count := 0;
  undefine writes;
  read_count := 0;
  undefine reads;
  return_count := 0;
  undefine returns;
  response_head := 0;
  response_count := 0;
  undefine responses;
  mbist := MBIST_IDLE;

  -- tile kinds: 0 cleared, 1 compressed with payload 1, 2 expanded 1 0
  for k: key_t do
    for l: lane_t do
      set_meta(macro[k][l], CLEARED, 0);
    end;
  end;
  for t: tile_t do
    switch t
    case 0: kind := first;
    case 1: kind := second;
    case 2: kind := third;
    else kind := 0;
    end;
    l2[t][0] := 0;
    l2[t][1] := 0;
    set_meta(reference_meta[t], CLEARED, 0);
    if kind = 1 then
      l2[t][0] := 1;
      set_meta(reference_meta[t], COMPRESSED, 0);
    end;
    if kind = 2 then
      l2[t][0] := 1;
      set_meta(reference_meta[t], EXPANDED, 0);
    end;
    macro[tile_key(t)][tile_lane(t)] := reference_meta[t];
    l2_last_serial[t] := 0;
    eviction_state[t] := NOT_ASKED;
    undefine eviction_serial[t];
  end;
  reference_l2 := l2;
  rop_open := rop_taken();
end;

-- Tiles 0x0000 and 0x1000 are symmetric in free runs, so one order of each pair of kinds
-- is enough.
ruleset first: 0..2; second: 0..2 do
  startstate "free requests"
  begin
    if first <= second then
      initialise(FREE, first, second, 0);
    else
      initialise(FREE, second, first, 0);
    end;
  end;
endruleset;

startstate "close first"
begin
  initialise(CLOSE_FIRST, 0, 0, 0);
end;

startstate "four merges into a cleared tile"
begin
  initialise(FOUR_MERGES_CLEARED, 0, 0, 0);
end;

startstate "four merges into a compressed tile"
begin
  initialise(FOUR_MERGES_COMPRESSED, 1, 0, 0);
end;

startstate "same-tile run"
begin
  initialise(SAME_TILE_RUN, 2, 0, 0);
end;

startstate "shared word"
begin
  initialise(SHARED_WORD, 1, 2, 0);
end;

startstate "mbist with reads outstanding"
begin
  initialise(MBIST_WITH_READS, 2, 0, 0);
end;

startstate "bank hold on three words"
begin
  initialise(BANK_HOLD, 0, 0, 0);
end;

-- inputs from the ROP and the L2 eviction port

function request_op(n: 0..NO_REQUEST): op_t;
begin
  switch n % TILE_REQUESTS
  case 0, 1: return READ;
  case 2, 3: return FULL_WRITE;
  case 4, 5, 6, 7: return MASKED_WRITE;
  else return FAST_CLEAR;
  end;
end;

function request_sector(n: 0..NO_REQUEST): sector_t;
begin
  switch n % TILE_REQUESTS
  case 1: return 1;
  case 6, 7: return 1;
  else return 0;
  end;
end;

function request_value(n: 0..NO_REQUEST): value_t;
begin
  if n % TILE_REQUESTS < 2 then return 0; end;
  return n % 2;
end;

-- The ruleset numbers the requests rather than ranging over op, tile, sector and value,
-- because every instance evaluates its guard in every state. For the same reason the guard
-- reads rop_open, which the edge sets. The last n and the last e stand for no request and
-- no eviction.
--
-- The tile of the second word writes only the value 1 in free runs, to keep the run
-- within its time limit. Every such write still changes the tile.
ruleset n: 0..NO_REQUEST; e: 0..EVICTION_TILES do
  rule "inputs"
    !inputs_chosen
    & (n = NO_REQUEST
       | (rop_open
          & (scenario = FREE & n / TILE_REQUESTS < FREE_TILES
             & (n / TILE_REQUESTS != 2 | n % TILE_REQUESTS < 2 | request_value(n) = 1)
             | (scenario != FREE
                & request_op(n) = script_op(scenario, issued)
                & n / TILE_REQUESTS = script_tile(scenario, issued)
                & request_sector(n) = script_sector(scenario, issued)))))
    & (e = EVICTION_TILES
       | (scenario = FREE & accepting() & !evict_valid
          & eviction_state[e] = NOT_ASKED
          & (n = NO_REQUEST | issued + 2 <= script_length(scenario))))
  ==>
  begin
    inputs_chosen := true;
    rop_valid := n != NO_REQUEST;
    if n != NO_REQUEST then
      rop_request.op := request_op(n);
      rop_request.tile := n / TILE_REQUESTS;
      rop_request.sector := request_sector(n);
      rop_request.value := request_value(n);
      trim_request(rop_request);
    end;
    l2_evict_valid := e != EVICTION_TILES;
    if e != EVICTION_TILES then
      l2_evict_tile := e;
    end;
  end;
endruleset;

-- readies and L2 returns, then the edge

ruleset write_ready: boolean; read_ready: boolean; return_valid: boolean;
        response_ready: boolean; start_mbist: boolean do
  rule "clock edge"
    inputs_chosen
    & (!write_ready | (write_count > 0 & writes[0].waits = 0))
    & (!read_ready | (read_count > 0 & reads[0].waits = 0))
    & (!return_valid | return_go())
    & (!response_ready | (response_count > 0 & responses[response_head].filled))
    & (!start_mbist | ((scenario = FREE | scenario = MBIST_WITH_READS) & mbist = MBIST_IDLE))
  ==>
  begin
    clock_edge(write_ready, read_ready, return_valid, response_ready, start_mbist);
  end;
endruleset;

-- budget spent and every unit idle
rule "finished"
  quiescent()
==>
begin
  rest := !rest;
end;

-- properties

invariant "one slot per tile"
  forall i: slot_t do forall j: slot_t do
    (i != j & slots[i].state != FREE_SLOT & slots[j].state != FREE_SLOT)
    -> slots[i].tile != slots[j].tile
  end end;

invariant "final metadata and L2 equal the serial order"
  quiescent()
  -> (l2 = reference_l2
      & forall t: tile_t do macro[tile_key(t)][tile_lane(t)] = reference_meta[t] end);

invariant "progress while requests are outstanding"
  inputs_chosen | quiescent() | progress_possible();
