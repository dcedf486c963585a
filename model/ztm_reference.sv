// Taranaki-ZTM reference model

package ztm_reference;

  typedef logic [2047:0] tile_data_t;
  typedef logic [1023:0] half_data_t;
  typedef logic [511:0] sector_data_t;

  localparam int TILES = 16384;

  localparam int OP_READ = 0;
  localparam int OP_FULL_WRITE = 1;
  localparam int OP_MASKED_WRITE = 2;
  localparam int OP_FAST_CLEAR = 3;
  localparam int OP_EVICT = 4;

  localparam int STATE_CLEARED = 0;
  localparam int STATE_COMPRESSED = 1;
  localparam int STATE_EXPANDED = 2;

  typedef enum int {
    EVENT_FULL_WRITE,
    EVENT_FORWARD,
    EVENT_DRAIN,
    EVENT_EMPTY_EVICT,
    EVENT_READ,
    EVENT_PAYLOAD_READ
  } event_kind_t;

  // Failure reporting

  int failures = 0;
  int failure_limit = 40;
  longint cycle = 0;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_READ: return "read";
      OP_FULL_WRITE: return "full write";
      OP_MASKED_WRITE: return "masked write";
      OP_FAST_CLEAR: return "fast clear";
      default: return "eviction";
    endcase
  endfunction

  // Pixel functions

  function automatic tile_data_t clear_fill(logic [31:0] value);
    return {64{value}};
  endfunction

  function automatic int residual_width(logic [2:0] format);
    case (format)
      3'd1: return 2;
      3'd2: return 4;
      3'd3: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic tile_data_t decode_payload(sector_data_t payload, logic [2:0] format);
    tile_data_t tile;
    int width;
    logic [23:0] anchor;
    logic [23:0] slope_x;
    logic [23:0] slope_y;
    logic [7:0] stencil;
    logic [23:0] residual;
    logic [23:0] depth;
    logic [23:0] x;
    logic [23:0] y;
    width = residual_width(format);
    anchor = payload[23:0];
    slope_x = payload[47:24];
    slope_y = payload[71:48];
    stencil = payload[79:72];
    for (int i = 0; i < 64; i++) begin
      residual = '0;
      for (int b = 0; b < width; b++) begin
        residual[b] = payload[80 + width * i + b];
      end
      for (int b = width; b < 24; b++) begin
        if (width > 0) begin
          residual[b] = residual[width - 1];
        end
      end
      x = 24'(i % 8);
      y = 24'(i / 8);
      depth = anchor + x * slope_x + y * slope_y + residual;
      tile[32 * i +: 32] = {stencil, depth};
    end
    return tile;
  endfunction

  function automatic tile_data_t merge_sector(tile_data_t tile, int sector, logic [63:0] mask,
                                              sector_data_t data);
    for (int b = 0; b < 64; b++) begin
      if (mask[b]) begin
        tile[512 * sector + 8 * b +: 8] = data[8 * b +: 8];
      end
    end
    return tile;
  endfunction

  // Compare only the enabled bytes of a beat
  function automatic bit bytes_match(half_data_t seen, half_data_t expected, logic [127:0] enable);
    for (int k = 0; k < 128; k++) begin
      if (enable[k] && seen[8 * k +: 8] !== expected[8 * k +: 8]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int first_byte_difference(logic [2047:0] seen, logic [2047:0] expected, int bytes);
    for (int k = 0; k < bytes; k++) begin
      if (seen[8 * k +: 8] !== expected[8 * k +: 8]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // One expected transfer on an L2 channel
  class l2_event;
    event_kind_t kind;
    int tile;
    int sector;
    longint number;
    bit from_eviction;
    logic [63:0] mask;
    sector_data_t data;
    bit evict;

    // reads and forwards decided while the tile had a staging slot
    bit joinable;
    bit optional;
    l2_event window;
    int writes_before;

    // drain: tile contents after 0, 1, 2 ... joined masked writes
    tile_data_t snapshots[$];
    int joined_writes;
    bit half0_seen;
    half_data_t half0_data;

    bit consumed;
    longint consumed_cycle;

    function new(event_kind_t kind, int tile);
      this.kind = kind;
      this.tile = tile;
      sector = 0;
      number = 0;
      from_eviction = 0;
      mask = '0;
      data = '0;
      evict = 0;
      joinable = 0;
      optional = 0;
      window = null;
      writes_before = 0;
      joined_writes = -1;
      half0_seen = 0;
      half0_data = '0;
      consumed = 0;
      consumed_cycle = -1;
    endfunction

    function bit is_read();
      return kind == EVENT_READ || kind == EVENT_PAYLOAD_READ;
    endfunction

    function bit is_write();
      return !is_read();
    endfunction

    function string describe();
      string name;
      case (kind)
        EVENT_FULL_WRITE: name = "full write beat";
        EVENT_FORWARD: name = $sformatf("forward of sector %0d", sector);
        EVENT_DRAIN: name = evict ? "eviction drain" : "expansion drain";
        EVENT_EMPTY_EVICT: name = "empty eviction beats";
        EVENT_READ: name = $sformatf("read of sector %0d", sector);
        default: name = "payload read";
      endcase
      return $sformatf("%s of tile 0x%04h (%s %0d)", name, tile,
                       from_eviction ? "eviction" : "request", number);
    endfunction
  endclass

  // Scoreboard state of the whole block
  class ztm_model;
    logic [7:0] metadata[TILES];
    sector_data_t payload[int];
    tile_data_t expanded[int];
    l2_event window[int];

    logic [31:0] clear_value[8];
    logic [31:0] clear_value_next[8];
    bit clear_value_changing[8];
    bit clear_value_new_seen[8];

    sector_data_t response_expected[$];
    sector_data_t response_alternative[$];
    bit response_has_alternative[$];
    int response_index[$];
    longint response_sequence[$];
    string response_text[$];

    l2_event events[$];

    longint request_sequence;
    longint eviction_sequence;
    longint decided_request;
    longint decided_eviction;

    int expansions;
    int drains_seen;
    int beats_seen;
    int reads_seen;
    int responses_seen;

    function new();
      reset();
    endfunction

    // Block reset: metadata zero, clear values zero, accepted work abandoned
    function void reset();
      for (int t = 0; t < TILES; t++) begin
        metadata[t] = 8'h00;
      end
      payload.delete();
      expanded.delete();
      window.delete();
      for (int i = 0; i < 8; i++) begin
        clear_value[i] = '0;
        clear_value_next[i] = '0;
        clear_value_changing[i] = 0;
        clear_value_new_seen[i] = 0;
      end
      response_expected.delete();
      response_alternative.delete();
      response_has_alternative.delete();
      response_index.delete();
      response_sequence.delete();
      response_text.delete();
      events.delete();
      request_sequence = 0;
      eviction_sequence = 0;
      decided_request = 0;
      decided_eviction = 0;
    endfunction

    // MBIST leaves every tile cleared with index 0 and keeps the clear values
    function void mbist_clear();
      for (int t = 0; t < TILES; t++) begin
        metadata[t] = 8'h00;
      end
      payload.delete();
      expanded.delete();
      window.delete();
    endfunction

    function int state_of(int tile);
      int state;
      state = metadata[tile][1:0];
      return state == 3 ? STATE_EXPANDED : state;
    endfunction

    function int index_of(int tile);
      return metadata[tile][4:2];
    endfunction

    function int format_of(int tile);
      return metadata[tile][7:5];
    endfunction

    // Tile contents as the ROP sees them
    function tile_data_t logical(int tile);
      case (state_of(tile))
        STATE_CLEARED: return clear_fill(clear_value[index_of(tile)]);
        STATE_COMPRESSED: return decode_payload(payload[tile], 3'(format_of(tile)));
        default: return expanded[tile];
      endcase
    endfunction

    // Clear-value register writes
    function void clear_value_begin(int index, logic [31:0] value);
      clear_value_next[index] = value;
      clear_value_changing[index] = 1;
      clear_value_new_seen[index] = 0;
    endfunction

    function void clear_value_commit(int index);
      clear_value[index] = clear_value_next[index];
      clear_value_changing[index] = 0;
    endfunction

    // A write whose outcome is unknown until it is repeated
    function void clear_value_unknown(int index);
      clear_value_next[index] = clear_value[index];
      clear_value_changing[index] = 0;
    endfunction

    function void push_event(l2_event item, bit from_eviction);
      item.number = from_eviction ? eviction_sequence : request_sequence;
      item.from_eviction = from_eviction;
      events.push_back(item);
    endfunction

    function void close_window(int tile);
      if (window.exists(tile)) begin
        window.delete(tile);
      end
    endfunction

    // Expansion of a cleared or compressed tile into a staging slot
    function void expand(int tile, bit from_eviction, bit own_write, int sector, logic [63:0] mask,
                         sector_data_t data);
      l2_event drain;
      l2_event payload_read;
      tile_data_t contents;
      if (state_of(tile) == STATE_COMPRESSED) begin
        payload_read = new(EVENT_PAYLOAD_READ, tile);
        payload_read.data = payload[tile];
        push_event(payload_read, from_eviction);
      end else if (clear_value_changing[index_of(tile)]) begin
        fail($sformatf("bench: tile 0x%04h expands while its clear value is being rewritten", tile));
      end
      contents = logical(tile);
      if (own_write) begin
        contents = merge_sector(contents, sector, mask, data);
      end
      drain = new(EVENT_DRAIN, tile);
      drain.evict = from_eviction;
      drain.snapshots.push_back(contents);
      push_event(drain, from_eviction);
      metadata[tile] = 8'h02;
      payload.delete(tile);
      expanded[tile] = contents;
      window[tile] = drain;
      expansions++;
    endfunction

    // ROP request, applied at its handshake in request order
    function void request(int op, int tile, int sector, logic [63:0] mask, sector_data_t data,
                          int index, int format);
      l2_event item;
      tile_data_t contents;
      int state;
      request_sequence++;
      state = state_of(tile);
      case (op)
        OP_READ: begin
          contents = logical(tile);
          response_expected.push_back(contents[512 * sector +: 512]);
          response_has_alternative.push_back(0);
          response_alternative.push_back('0);
          response_index.push_back(-1);
          response_sequence.push_back(request_sequence);
          response_text.push_back($sformatf("read %0d of tile 0x%04h sector %0d (%s)", request_sequence,
                                            tile, sector, state == STATE_CLEARED ? "cleared" :
                                            state == STATE_COMPRESSED ? "compressed" : "expanded"));
          if (state == STATE_CLEARED && clear_value_changing[index_of(tile)]) begin
            contents = clear_fill(clear_value_next[index_of(tile)]);
            response_alternative[$] = contents[511:0];
            response_has_alternative[$] = 1;
            response_index[$] = index_of(tile);
          end
          if (state == STATE_COMPRESSED) begin
            item = new(EVENT_PAYLOAD_READ, tile);
            item.data = payload[tile];
            push_event(item, 0);
          end else if (state == STATE_EXPANDED) begin
            item = new(EVENT_READ, tile);
            item.sector = sector;
            item.data = contents[512 * sector +: 512];
            if (window.exists(tile)) begin
              item.joinable = 1;
              item.window = window[tile];
              item.writes_before = window[tile].snapshots.size() - 1;
            end
            push_event(item, 0);
          end
        end
        OP_FULL_WRITE: begin
          item = new(EVENT_FULL_WRITE, tile);
          item.data = data;
          push_event(item, 0);
          close_window(tile);
          metadata[tile] = {3'(format), 3'b000, 2'b01};
          payload[tile] = data;
          expanded.delete(tile);
        end
        OP_MASKED_WRITE: begin
          if (state != STATE_EXPANDED) begin
            expand(tile, 0, 1, sector, mask, data);
          end else begin
            contents = merge_sector(expanded[tile], sector, mask, data);
            item = new(EVENT_FORWARD, tile);
            item.sector = sector;
            item.mask = mask;
            item.data = data;
            if (window.exists(tile)) begin
              item.joinable = 1;
              item.window = window[tile];
              item.writes_before = window[tile].snapshots.size() - 1;
              window[tile].snapshots.push_back(contents);
            end
            push_event(item, 0);
            expanded[tile] = contents;
          end
        end
        default: begin
          close_window(tile);
          metadata[tile] = {3'b000, 3'(index), 2'b00};
          payload.delete(tile);
          expanded.delete(tile);
        end
      endcase
    endfunction

    // L2 eviction, applied at its handshake
    function void eviction(int tile);
      l2_event item;
      eviction_sequence++;
      if (state_of(tile) == STATE_EXPANDED) begin
        item = new(EVENT_EMPTY_EVICT, tile);
        item.evict = 1;
        push_event(item, 1);
        close_window(tile);
      end else begin
        expand(tile, 1, 0, 0, '0, '0);
      end
    endfunction

    function void mark_decided(l2_event item);
      if (item.from_eviction) begin
        if (item.number > decided_eviction) decided_eviction = item.number;
      end else begin
        if (item.number > decided_request) decided_request = item.number;
      end
    endfunction

    function void consume(l2_event item, longint when);
      item.consumed = 1;
      item.consumed_cycle = when;
    endfunction

    // Settle a drain window once the drained contents are known
    function void resolve_window(l2_event drain, int joined);
      drain.joined_writes = joined;
      if (window.exists(drain.tile) && window[drain.tile] == drain) begin
        window.delete(drain.tile);
      end
      foreach (events[i]) begin
        if (!events[i].consumed && events[i].joinable && events[i].window == drain) begin
          events[i].joinable = 0;
          if (events[i].kind == EVENT_FORWARD) begin
            if (events[i].writes_before < joined) begin
              consume(events[i], -1);
            end
          end else if (events[i].writes_before < joined) begin
            consume(events[i], -1);
          end else if (events[i].writes_before == joined) begin
            events[i].optional = 1;
          end
        end
      end
    endfunction

    function void prune();
      l2_event kept[$];
      if (events.size() < 64) return;
      foreach (events[i]) begin
        if (!events[i].consumed) kept.push_back(events[i]);
      end
      events = kept;
    endfunction

    // Write beat accepted by the L2 at edge 'when'
    function void l2_write(longint when, int tile, bit half, bit evict, half_data_t data,
                           logic [127:0] enable);
      l2_event item;
      half_data_t expected;
      logic [127:0] expected_enable;
      tile_data_t drained;
      int joined;
      int difference;
      beats_seen++;
      item = null;
      foreach (events[i]) begin
        if (!events[i].consumed && events[i].tile == tile) begin
          if (events[i].is_write()) begin
            item = events[i];
            break;
          end
          if (events[i].optional) begin
            consume(events[i], -1);
          end else begin
            fail($sformatf("write beat of tile 0x%04h accepted before the L2 read for %s",
                           tile, events[i].describe()));
            consume(events[i], -1);
          end
        end
      end
      if (item == null) begin
        fail($sformatf("unexpected write beat: tile 0x%04h half %0d evict %0d enables %032h",
                       tile, half, evict, enable));
        return;
      end
      mark_decided(item);
      case (item.kind)
        EVENT_FULL_WRITE: begin
          expected_enable = {64'h0, {64{1'b1}}};
          expected = {512'h0, item.data};
          if (half !== 1'b0 || evict !== 1'b0 || enable !== expected_enable ||
              !bytes_match(data, expected, expected_enable)) begin
            fail($sformatf("%s: got half %0d evict %0d enables %032h, data %s", item.describe(), half,
                           evict, enable, bytes_match(data, expected, expected_enable) ? "right" : "wrong"));
          end
          consume(item, when);
        end
        EVENT_FORWARD: begin
          expected_enable = item.sector[0] ? {item.mask, 64'h0} : {64'h0, item.mask};
          expected = item.sector[0] ? {item.data, 512'h0} : {512'h0, item.data};
          if (half !== 1'(item.sector >> 1) || evict !== 1'b0 || enable !== expected_enable ||
              !bytes_match(data, expected, expected_enable)) begin
            fail($sformatf("%s: got half %0d evict %0d enables %032h (expected %032h), data %s",
                           item.describe(), half, evict, enable, expected_enable,
                           bytes_match(data, expected, expected_enable) ? "right" : "wrong"));
          end
          consume(item, when);
        end
        EVENT_EMPTY_EVICT: begin
          if (evict !== 1'b1 || enable !== '0 || half !== item.half0_seen) begin
            fail($sformatf("%s: got half %0d evict %0d enables %032h", item.describe(), half, evict,
                           enable));
          end
          if (item.half0_seen) begin
            consume(item, when);
          end
          item.half0_seen = 1;
        end
        default: begin
          if (evict !== item.evict || enable !== {128{1'b1}} || half !== item.half0_seen) begin
            fail($sformatf("%s: got half %0d evict %0d enables %032h", item.describe(), half, evict,
                           enable));
          end
          if (!item.half0_seen) begin
            item.half0_seen = 1;
            item.half0_data = data;
          end else begin
            drained = {data, item.half0_data};
            joined = -1;
            for (int k = item.snapshots.size() - 1; k >= 0; k--) begin
              if (drained === item.snapshots[k]) begin
                joined = k;
                break;
              end
            end
            if (joined < 0) begin
              difference = first_byte_difference(drained, item.snapshots[0], 256);
              fail($sformatf("%s: drained tile matches no merge of the %0d masked writes that could join (byte %0d got %02h, expected %02h without joins)",
                             item.describe(), item.snapshots.size() - 1, difference,
                             drained[8 * difference +: 8], item.snapshots[0][8 * difference +: 8]));
              joined = item.snapshots.size() - 1;
            end
            resolve_window(item, joined);
            consume(item, when);
            drains_seen++;
          end
        end
      endcase
      prune();
    endfunction

    // Read accepted by the L2 at edge 'when'; 'stored' is the L2 sector at that edge
    function void l2_read(longint when, int tile, int sector, sector_data_t stored);
      l2_event item;
      l2_event fallback;
      l2_event blocking;
      int difference;
      reads_seen++;
      item = null;
      fallback = null;
      blocking = null;

      // An optional read that was not joined is taken only when no mandatory read fits
      foreach (events[i]) begin
        if (!events[i].consumed && events[i].tile == tile) begin
          if (events[i].is_write()) begin
            blocking = events[i];
            break;
          end
          if (events[i].joinable) begin
            fail($sformatf("L2 read of tile 0x%04h sector %0d while its staged contents were not drained (%s)",
                           tile, sector, events[i].describe()));
            return;
          end
          if (events[i].optional) begin
            if (fallback == null && events[i].kind == EVENT_READ && events[i].sector == sector) begin
              fallback = events[i];
            end
            continue;
          end
          item = events[i];
          break;
        end
      end
      if (item != null && fallback != null &&
          (item.kind == EVENT_PAYLOAD_READ ? sector != 0 : item.sector != sector)) begin
        item = fallback;
      end else if (item == null) begin
        item = fallback;
      end
      if (item == null) begin
        if (blocking != null) begin
          fail($sformatf("L2 read of tile 0x%04h sector %0d accepted before %s", tile, sector, blocking.describe()));
        end else begin
          fail($sformatf("unexpected L2 read of tile 0x%04h sector %0d", tile, sector));
        end
        return;
      end
      mark_decided(item);
      if (item.kind == EVENT_PAYLOAD_READ && sector != 0) begin
        fail($sformatf("%s: got sector %0d", item.describe(), sector));
      end else if (item.kind == EVENT_READ && sector != item.sector) begin
        fail($sformatf("%s: got sector %0d", item.describe(), sector));
      end else if (stored !== item.data) begin
        difference = first_byte_difference({1536'h0, stored}, {1536'h0, item.data}, 64);
        fail($sformatf("%s: the L2 holds other data when the read is accepted (byte %0d is %02h, expected %02h)",
                       item.describe(), difference, stored[8 * difference +: 8],
                       item.data[8 * difference +: 8]));
      end
      consume(item, when);
      prune();
    endfunction

    // Response handshake
    function void response(sector_data_t data);
      sector_data_t expected;
      int difference;
      int index;
      bit matched;
      responses_seen++;
      if (response_expected.size() == 0) begin
        fail("response with no read outstanding");
        return;
      end
      expected = response_expected.pop_front();
      index = response_index.pop_front();
      if (response_sequence[0] > decided_request) decided_request = response_sequence[0];
      void'(response_sequence.pop_front());
      matched = data === expected;
      if (response_has_alternative.pop_front()) begin
        if (data === response_alternative[0]) begin
          clear_value_new_seen[index] = 1;
          matched = 1;
        end else if (matched && clear_value_new_seen[index]) begin
          fail($sformatf("%s: old clear value returned after the new one", response_text[0]));
        end
      end
      void'(response_alternative.pop_front());
      if (!matched) begin
        difference = first_byte_difference({1536'h0, data}, {1536'h0, expected}, 64);
        fail($sformatf("%s: response byte %0d is %02h, expected %02h", response_text[0], difference,
                       data[8 * difference +: 8], expected[8 * difference +: 8]));
      end
      void'(response_text.pop_front());
    endfunction

    function int responses_pending();
      return response_expected.size();
    endfunction

    function int events_pending();
      int count;
      count = 0;
      foreach (events[i]) begin
        if (!events[i].consumed && !events[i].optional) count++;
      end
      return count;
    endfunction

    function bit tile_busy(int tile);
      foreach (events[i]) begin
        if (!events[i].consumed && !events[i].optional && events[i].tile == tile) return 1;
      end
      return 0;
    endfunction

    // Everything accepted so far is known to have passed the decision
    function void all_decided();
      decided_request = request_sequence;
      decided_eviction = eviction_sequence;
    endfunction

    function void report_pending();
      int shown;
      shown = 0;
      foreach (events[i]) begin
        if (!events[i].consumed && !events[i].optional && shown < 8) begin
          fail($sformatf("never seen: %s", events[i].describe()));
          shown++;
        end
      end
      if (response_expected.size() > 0) begin
        fail($sformatf("%0d responses never seen, first %s", response_expected.size(), response_text[0]));
      end
    endfunction

    // What the L2 must hold for a tile; 0 where it is free
    function bit expected_l2(int tile, int sector, output sector_data_t value);
      tile_data_t contents;
      value = '0;
      case (state_of(tile))
        STATE_COMPRESSED: begin
          if (sector != 0) return 0;
          value = payload[tile];
          return 1;
        end
        STATE_EXPANDED: begin
          contents = expanded[tile];
          value = contents[512 * sector +: 512];
          return 1;
        end
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
