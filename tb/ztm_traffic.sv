// Taranaki-ZTM request generator

package ztm_traffic_pkg;

  import ztm_reference::*;

  typedef struct packed {
    logic [1:0]   op;
    logic [13:0]  tile;
    logic [1:0]   sector;
    logic [63:0]  mask;
    logic [511:0] data;
    logic [2:0]   index;
    logic [2:0]   format;
    longint       not_before;
  } request_t;

  typedef struct packed {
    logic [13:0] tile;
    longint      not_before;
  } eviction_t;

  class ztm_traffic;
    ztm_model model;
    int unsigned state;

    request_t requests[$];
    eviction_t evictions[$];

    // Tile states as the queued requests will leave them
    int projected[int];
    longint last_request[int];
    longint last_eviction[int];
    longint generated_requests;
    longint generated_evictions;
    int hot_tiles[$];
    int next_fresh;

    function new(ztm_model model, int seed);
      this.model = model;
      state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
      if (state == 0) state = 1;
      next_fresh = 0;
      forget();
    endfunction

    // Queues and projections are dropped when the block is reset
    function void forget();
      requests.delete();
      evictions.delete();
      projected.delete();
      last_request.delete();
      last_eviction.delete();
      generated_requests = 0;
      generated_evictions = 0;
    endfunction

    function int unsigned random_word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [511:0] random_sector();
      logic [511:0] value;
      for (int i = 0; i < 16; i++) begin
        value[32 * i +: 32] = random_word();
      end
      return value;
    endfunction

    // At least eight bytes, so that a merge always shows in the drained tile
    function logic [63:0] random_mask();
      logic [63:0] mask;
      mask = {random_word(), random_word()};
      mask[8 * random_below(8) +: 8] = 8'hFF;
      return mask;
    endfunction

    function int projected_state(int tile);
      return projected.exists(tile) ? projected[tile] : STATE_CLEARED;
    endfunction

    function void send(int op, int tile, int sector, logic [63:0] mask, logic [511:0] data, int index, int format,
                       longint not_before);
      request_t item;
      item.op = 2'(op);
      item.tile = 14'(tile);
      item.sector = 2'(sector);
      item.mask = mask;
      item.data = data;
      item.index = 3'(index);
      item.format = 3'(format);
      item.not_before = not_before;
      requests.push_back(item);
      generated_requests++;
      last_request[tile] = generated_requests;
      case (op)
        OP_FULL_WRITE: projected[tile] = STATE_COMPRESSED;
        OP_MASKED_WRITE: projected[tile] = STATE_EXPANDED;
        OP_FAST_CLEAR: projected[tile] = STATE_CLEARED;
        default: begin
        end
      endcase
    endfunction

    function void read(int tile, int sector, longint not_before);
      send(OP_READ, tile, sector, random_mask(), random_sector(), random_below(8), random_below(8), not_before);
    endfunction

    function void full_write(int tile, logic [511:0] payload, int format, longint not_before);
      send(OP_FULL_WRITE, tile, random_below(4), random_mask(), payload, random_below(8), format, not_before);
    endfunction

    function void masked_write(int tile, int sector, logic [63:0] mask, logic [511:0] data, longint not_before);
      send(OP_MASKED_WRITE, tile, sector, mask, data, random_below(8), random_below(8), not_before);
    endfunction

    function void fast_clear(int tile, int index, longint not_before);
      send(OP_FAST_CLEAR, tile, random_below(4), random_mask(), random_sector(), index, random_below(8), not_before);
    endfunction

    function void evict(int tile, longint not_before);
      eviction_t item;
      item.tile = 14'(tile);
      item.not_before = not_before;
      evictions.push_back(item);
      generated_evictions++;
      last_eviction[tile] = generated_evictions;
      projected[tile] = STATE_EXPANDED;
    endfunction

    // Random operation of a given kind; clears never use index 7
    function void operation(int op, int tile, longint not_before);
      case (op)
        OP_READ: read(tile, random_below(4), not_before);
        OP_FULL_WRITE: full_write(tile, random_sector(), random_below(8), not_before);
        OP_MASKED_WRITE: masked_write(tile, random_below(4), random_mask(), random_sector(), not_before);
        OP_FAST_CLEAR: fast_clear(tile, 1 + random_below(6), not_before);
        default: evict(tile, not_before);
      endcase
    endfunction

    function void prepare_tile(int tile, int state_wanted);
      case (state_wanted)
        STATE_CLEARED: fast_clear(tile, 1 + random_below(6), 0);
        STATE_COMPRESSED: full_write(tile, random_sector(), random_below(8), 0);
        default: masked_write(tile, random_below(4), random_mask(), random_sector(), 0);
      endcase
    endfunction

    function void read_tile(int tile, longint not_before);
      for (int sector = 0; sector < 4; sector++) begin
        read(tile, sector, not_before);
      end
    endfunction

    // Tiles not used before in the run, spread over banks and rows
    function int fresh_tile();
      next_fresh++;
      return (next_fresh * 2477 + 613) % 16384;
    endfunction

    // Hot tiles share metadata words
    function void choose_hot_tiles(int words);
      int base;
      hot_tiles.delete();
      for (int i = 0; i < words; i++) begin
        base = random_below(4096);
        hot_tiles.push_back(base);
        hot_tiles.push_back(base | (1 << 12));
        hot_tiles.push_back(base | (2 << 12));
        if (chance(50)) hot_tiles.push_back(base | (3 << 12));
      end
    endfunction

    // A request and an eviction of one tile are never both undecided, so their order is known
    function bit request_allowed(int tile);
      return !last_eviction.exists(tile) || last_eviction[tile] <= model.decided_eviction;
    endfunction

    function bit eviction_allowed(int tile);
      return request_allowed(tile) && (!last_request.exists(tile) || last_request[tile] <= model.decided_request);
    endfunction

    function int pick_tile();
      if (hot_tiles.size() > 0 && chance(85)) return hot_tiles[random_below(hot_tiles.size())];
      return random_below(16384);
    endfunction

    function longint gap(int percent);
      return chance(percent) ? cycle + 1 + random_below(6) : 0;
    endfunction

    function void random_request(int gap_percent);
      int tile;
      int pick;
      logic [63:0] mask;
      tile = -1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        pick = pick_tile();
        if (request_allowed(pick)) begin
          tile = pick;
          break;
        end
      end
      if (tile < 0) return;
      pick = random_below(100);
      if (pick < 38) begin
        read(tile, random_below(4), gap(gap_percent));
      end else if (pick < 52) begin
        full_write(tile, random_sector(), random_below(8), gap(gap_percent));
      end else if (pick < 88) begin
        mask = random_mask();
        if (projected_state(tile) != STATE_EXPANDED && chance(10)) mask = '0;
        masked_write(tile, random_below(4), mask, random_sector(), gap(gap_percent));
      end else begin
        fast_clear(tile, 1 + random_below(6), gap(gap_percent));
      end
    endfunction

    function void random_eviction(int gap_percent);
      int pick;
      for (int attempt = 0; attempt < 8; attempt++) begin
        pick = pick_tile();
        if (eviction_allowed(pick)) begin
          evict(pick, gap(gap_percent));
          return;
        end
      end
    endfunction
  endclass

endpackage
