// Taranaki-ZTM testbench

`include "ztm_traffic.sv"
`include "ztm_tap_driver.sv"
`include "ztm_reg_driver.sv"

module ztm_tb;

  import ztm_reference::*;
  import ztm_traffic_pkg::*;

  localparam int READ = 0;
  localparam int FULL_WRITE = 1;
  localparam int MASKED_WRITE = 2;
  localparam int FAST_CLEAR = 3;
  localparam int EVICTION = 4;

  // Clocks

  real clk_period;
  bit tck_running;
  real tck_stretch;
  real tck_last_rise;

  // Start the clocks low, so that time zero has no edge before the bench state is set
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  // Design ports

  logic          rst_n;
  logic          rop_req_valid;
  logic          rop_req_ready;
  logic [13:0]   rop_req_tile;
  logic [1:0]    rop_req_sector;
  logic [1:0]    rop_req_op;
  logic [63:0]   rop_req_mask;
  logic [511:0]  rop_req_data;
  logic [2:0]    rop_req_index;
  logic [2:0]    rop_req_format;
  logic          rop_rsp_valid;
  logic          rop_rsp_ready;
  logic [511:0]  rop_rsp_data;
  logic          l2_wr_valid;
  logic          l2_wr_ready;
  logic [13:0]   l2_wr_tile;
  logic          l2_wr_half;
  logic          l2_wr_evict;
  logic [1023:0] l2_wr_data;
  logic [127:0]  l2_wr_byte_enable;
  logic          l2_rd_valid;
  logic          l2_rd_ready;
  logic [13:0]   l2_rd_tile;
  logic [1:0]    l2_rd_sector;
  logic          l2_ret_valid;
  logic          l2_ret_ready;
  logic [511:0]  l2_ret_data;
  logic          l2_evict_valid;
  logic          l2_evict_ready;
  logic [13:0]   l2_evict_tile;
  logic          rst_reg_n;
  logic          reg_req;
  logic          reg_write;
  logic [2:0]    reg_index;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          tms;
  logic          tdi;
  logic          trst_n;
  logic          tdo;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  taranaki_ztm dut (.*);

  longint cycle = 0;

  ztm_tap_driver tap (
    .tck(tck),
    .tdo(tdo),
    .clk_cycle(cycle),
    .tms(tms),
    .tdi(tdi)
  );

  ztm_reg_driver registers (
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_index(reg_index),
    .reg_wdata(reg_wdata)
  );

  ztm_model model;

  // Run settings

  string test_name;
  int seed;
  int lanes;
  real watchdog_ns;

  // Readies have their own random stream, so stimulus does not depend on them

  int unsigned ready_state;

  function automatic bit ready_chance(int percent);
    if (percent >= 100) return 1;
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return int'(ready_state % 100) < percent;
  endfunction

  ztm_traffic traffic;

  function automatic int unsigned random_word();
    return traffic.random_word();
  endfunction

  function automatic int random_below(int limit);
    return traffic.random_below(limit);
  endfunction

  function automatic bit chance(int percent);
    return traffic.chance(percent);
  endfunction

  function automatic logic [511:0] random_sector();
    return traffic.random_sector();
  endfunction

  function automatic logic [63:0] random_mask();
    return traffic.random_mask();
  endfunction

  // ROP driver, eviction requester and L2 slice

  typedef struct packed {
    logic [511:0] data;
    longint       due;
  } return_t;

  request_t request_current;
  bit request_presenting;
  eviction_t eviction_current;
  bit eviction_presenting;
  return_t return_queue[$];
  longint last_return_due;
  logic [511:0] l2_memory[int];

  int response_ready_pct;
  int write_ready_pct;
  int read_ready_pct;
  bit response_hold;
  bit write_hold;
  bit read_hold;
  int return_latency;
  int return_jitter;

  // Counters

  longint accepted_requests;
  longint accepted_evictions;
  longint response_count;
  longint write_beats;
  longint read_count;
  longint read_accept_cycle[$];
  int last_read_latency;
  int longest_return_wait;
  int return_wait;
  int beats_by_tile[int];
  longint read_entries;
  longint write_entries;
  longint read_edge_by_tile[int];
  longint write_edge_by_tile[int];
  longint last_request_edge;
  bit stall_watch;
  string stall_notes[$];
  string accepted_history;

  // Reset bookkeeping

  bit block_in_reset = 1'b1;
  longint reset_first_edge;
  longint fill_end_edge;
  bit fill_checked;

  // Outputs as sampled at the falling edge, for the test program

  logic sampled_request_ready;
  logic sampled_eviction_ready;
  logic sampled_return_ready;

  // Held-output checks

  bit held_response;
  logic [511:0] held_response_data;
  bit held_write;
  logic [1170:0] held_write_payload;
  bit held_read;
  logic [15:0] held_read_payload;

  // MBIST window seen from the ports

  int mbist_phase;
  longint mbist_update_cycle;
  longint mbist_close_cycle;
  longint mbist_open_cycle;
  int mbist_closed_run;

  // Generator state

  bit traffic_enable;
  int traffic_remaining;
  int traffic_eviction_pct;
  int traffic_gap_pct;

  function automatic void fatal(string text);
    fail(text);
    $display("BENCH FAIL run %s stopped", test_name);
    $finish;
  endfunction

  function automatic string hex_tile(int tile);
    return $sformatf("0x%04h", tile);
  endfunction

  // L2 slice memory

  function automatic logic [511:0] l2_memory_read(int tile, int sector);
    int key;
    key = tile * 4 + sector;
    if (l2_memory.exists(key)) return l2_memory[key];
    return {16{32'hA5000000 | 32'(key)}};
  endfunction

  function automatic void l2_memory_write(int tile, bit half, logic [1023:0] data, logic [127:0] enable);
    logic [511:0] sector;
    int number;
    for (int part = 0; part < 2; part++) begin
      if (enable[64 * part +: 64] != '0) begin
        number = 2 * half + part;
        sector = l2_memory_read(tile, number);
        for (int b = 0; b < 64; b++) begin
          if (enable[64 * part + b]) begin
            sector[8 * b +: 8] = data[512 * part + 8 * b +: 8];
          end
        end
        l2_memory[tile * 4 + number] = sector;
      end
    end
  endfunction

  // Clock-domain state after a reset of the block

  function automatic void drive_idle();
    rop_req_valid = 1'b0;
    l2_evict_valid = 1'b0;
    l2_ret_valid = 1'b0;
    rop_rsp_ready = 1'b0;
    l2_wr_ready = 1'b0;
    l2_rd_ready = 1'b0;
  endfunction

  function automatic void forget_traffic();
    return_queue.delete();
    request_presenting = 0;
    eviction_presenting = 0;
    read_accept_cycle.delete();
    read_entries = 0;
    write_entries = 0;
    held_response = 0;
    held_write = 0;
    held_read = 0;
    last_return_due = 0;
    traffic.forget();
    mbist_phase = 0;
    model.reset();
  endfunction

  // Output checks

  function automatic void check_quiet(string where);
    if (rop_rsp_valid !== 1'b0 || l2_wr_valid !== 1'b0 || l2_rd_valid !== 1'b0) begin
      fail($sformatf("valid output high %s (rop_rsp %b, l2_wr %b, l2_rd %b)", where, rop_rsp_valid,
                     l2_wr_valid, l2_rd_valid));
    end
    if (rop_req_ready !== 1'b0 || l2_evict_ready !== 1'b0 || l2_ret_ready !== 1'b0) begin
      fail($sformatf("ready output high %s (rop_req %b, l2_evict %b, l2_ret %b)", where, rop_req_ready,
                     l2_evict_ready, l2_ret_ready));
    end
  endfunction

  function automatic void check_known();
    if ($isunknown({rop_req_ready, rop_rsp_valid, l2_wr_valid, l2_rd_valid, l2_ret_ready, l2_evict_ready})) begin
      fail("control output unknown");
    end
    if (rop_rsp_valid === 1'b1 && $isunknown(rop_rsp_data)) begin
      fail("rop_rsp_data unknown under rop_rsp_valid");
    end
    if (l2_wr_valid === 1'b1 && $isunknown({l2_wr_tile, l2_wr_half, l2_wr_evict, l2_wr_byte_enable})) begin
      fail("L2 write beat fields unknown under l2_wr_valid");
    end
    if (l2_rd_valid === 1'b1 && $isunknown({l2_rd_tile, l2_rd_sector})) begin
      fail("L2 read fields unknown under l2_rd_valid");
    end
  endfunction

  function automatic void check_held();
    if (held_response && (rop_rsp_valid !== 1'b1 || rop_rsp_data !== held_response_data)) begin
      fail("rop_rsp_valid fell or rop_rsp_data changed before the handshake");
    end
    if (held_write && (l2_wr_valid !== 1'b1 || {l2_wr_tile, l2_wr_half, l2_wr_evict, l2_wr_data,
                                                l2_wr_byte_enable} !== held_write_payload)) begin
      fail("l2_wr_valid fell or the beat changed before the handshake");
    end
    if (held_read && (l2_rd_valid !== 1'b1 || {l2_rd_tile, l2_rd_sector} !== held_read_payload)) begin
      fail("l2_rd_valid fell or the read changed before the handshake");
    end
  endfunction

  // MBIST seen from the ports: both readies must fall soon after the start and stay low

  function automatic void watch_mbist();
    bit closed_now;
    closed_now = rop_req_ready === 1'b0 && l2_evict_ready === 1'b0;
    case (mbist_phase)
      1: begin
        if (cycle > mbist_update_cycle + 32) begin
          if (!closed_now) begin
            fail($sformatf("ports still open %0d cycles after the MBIST start", cycle - mbist_update_cycle));
            mbist_closed_run = 0;
          end else begin
            mbist_closed_run++;
          end
          if (mbist_closed_run >= 32) begin
            mbist_phase = 2;
            mbist_close_cycle = cycle;
            model.mbist_clear();
            traffic.projected.delete();
            $display("cycle %0d: ports closed for MBIST", cycle);
          end
        end
      end
      2: begin
        if (!closed_now) begin
          mbist_phase = 3;
          mbist_open_cycle = cycle;
          $display("cycle %0d: ports open again after MBIST", cycle);
          if (cycle - mbist_close_cycle < 2560) begin
            fail($sformatf("ports opened %0d cycles after closing, shorter than one March C- pass",
                           cycle - mbist_close_cycle));
          end
          if (model.responses_pending() > 0 || model.events_pending() > 0) begin
            fail($sformatf("ports open after MBIST with work accepted before it unfinished (%0d responses, %0d L2 transfers)",
                           model.responses_pending(), model.events_pending()));
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // One clk cycle of the ROP, the eviction requester and the L2 slice

  function automatic void engine_step();
    bit fire_request;
    bit fire_eviction;
    bit fire_response;
    bit fire_write;
    bit fire_read;
    bit fire_return;
    logic [511:0] stored;
    longint due;

    check_known();
    check_held();
    if (!fill_checked) begin
      if (cycle - 1 <= fill_end_edge) begin
        check_quiet("during the reset fill");
      end else begin
        fill_checked = 1;
      end
    end
    watch_mbist();
    sampled_request_ready = rop_req_ready;
    sampled_eviction_ready = l2_evict_ready;
    sampled_return_ready = l2_ret_ready;

    // Readies toward the block
    rop_rsp_ready = !response_hold && ready_chance(response_ready_pct);
    l2_wr_ready = !write_hold && ready_chance(write_ready_pct);
    l2_rd_ready = !read_hold && ready_chance(read_ready_pct);

    // L2 returns, in read order
    if (return_queue.size() > 0 && return_queue[0].due <= cycle) begin
      l2_ret_valid = 1'b1;
      l2_ret_data = return_queue[0].data;
    end else begin
      l2_ret_valid = 1'b0;
    end

    // Requests and evictions hold until their handshake
    if (!request_presenting && traffic.requests.size() > 0 && traffic.requests[0].not_before <= cycle) begin
      request_current = traffic.requests.pop_front();
      request_presenting = 1;
    end
    rop_req_valid = request_presenting;
    rop_req_op = request_current.op;
    rop_req_tile = request_current.tile;
    rop_req_sector = request_current.sector;
    rop_req_mask = request_current.mask;
    rop_req_data = request_current.data;
    rop_req_index = request_current.index;
    rop_req_format = request_current.format;
    if (!eviction_presenting && traffic.evictions.size() > 0 && traffic.evictions[0].not_before <= cycle) begin
      eviction_current = traffic.evictions.pop_front();
      eviction_presenting = 1;
    end
    l2_evict_valid = eviction_presenting;
    l2_evict_tile = eviction_current.tile;

    // Transfers at the coming edge
    fire_read = l2_rd_valid === 1'b1 && l2_rd_ready;
    fire_write = l2_wr_valid === 1'b1 && l2_wr_ready;
    fire_response = rop_rsp_valid === 1'b1 && rop_rsp_ready;
    fire_return = l2_ret_valid && l2_ret_ready === 1'b1;
    fire_request = rop_req_valid && rop_req_ready === 1'b1;
    fire_eviction = l2_evict_valid && l2_evict_ready === 1'b1;

    // A return may wait while the block has no room, but never for long
    if (l2_ret_valid && !fire_return) begin
      return_wait++;
      if (return_wait > longest_return_wait) longest_return_wait = return_wait;
      if (return_wait == 256) fail("l2_ret_ready low for 256 cycles with a return waiting");
    end else begin
      return_wait = 0;
    end

    // Reads see the memory before this edge's write beat
    if (fire_read) begin
      stored = l2_memory_read(l2_rd_tile, l2_rd_sector);
      model.l2_read(cycle, l2_rd_tile, l2_rd_sector, stored);
      due = cycle + return_latency + (return_jitter > 0 ? random_below(return_jitter + 1) : 0);
      if (due < last_return_due) due = last_return_due;
      last_return_due = due;
      return_queue.push_back('{data: stored, due: due});
      read_count++;
      read_entries++;
      read_edge_by_tile[l2_rd_tile] = cycle;
    end
    if (fire_write) begin
      if (fire_read && l2_rd_tile == l2_wr_tile) begin
        fail($sformatf("L2 read and write beat of tile %s accepted at one edge", hex_tile(l2_wr_tile)));
      end
      model.l2_write(cycle, l2_wr_tile, l2_wr_half, l2_wr_evict, l2_wr_data, l2_wr_byte_enable);
      l2_memory_write(l2_wr_tile, l2_wr_half, l2_wr_data, l2_wr_byte_enable);
      write_beats++;
      write_edge_by_tile[l2_wr_tile] = cycle;

      // Count write queue entries. Drain beats enable every byte and do not use the queue.
      if (l2_wr_byte_enable !== '1) write_entries++;
      if (beats_by_tile.exists(l2_wr_tile)) beats_by_tile[l2_wr_tile]++;
      else beats_by_tile[l2_wr_tile] = 1;
    end
    if (fire_return) begin
      void'(return_queue.pop_front());
    end
    if (fire_response) begin
      model.response(rop_rsp_data);
      response_count++;
      if (read_accept_cycle.size() > 0) begin
        last_read_latency = int'(cycle - read_accept_cycle.pop_front());
      end
    end

    // Apply a same-edge eviction first, the order the block uses after reset
    if (fire_eviction) begin
      if (mbist_phase == 2) fail("eviction accepted while the ports are closed for MBIST");
      model.eviction(l2_evict_tile);
      eviction_presenting = 0;
      accepted_evictions++;
    end
    if (stall_watch && rop_req_valid && !fire_request && stall_notes.size() < 8) begin
      stall_notes.push_back($sformatf("edge %0d: %s of tile %s sector %0d waits; accepted before it: %s", cycle,
                                      op_name(rop_req_op), hex_tile(rop_req_tile), rop_req_sector, accepted_history));
    end
    if (fire_request) begin
      accepted_history = $sformatf("%s %s/%0d, %s", op_name(rop_req_op), hex_tile(rop_req_tile), rop_req_sector,
                                   accepted_history.substr(0, accepted_history.len() > 300 ? 299 : accepted_history.len() - 1));
      if (mbist_phase == 2) fail("request accepted while the ports are closed for MBIST");
      model.request(rop_req_op, rop_req_tile, rop_req_sector, rop_req_mask, rop_req_data, rop_req_index,
                    rop_req_format);
      if (rop_req_op == READ) read_accept_cycle.push_back(cycle);
      request_presenting = 0;
      accepted_requests++;
      last_request_edge = cycle;
    end

    held_response = rop_rsp_valid === 1'b1 && !fire_response;
    held_response_data = rop_rsp_data;
    held_write = l2_wr_valid === 1'b1 && !fire_write;
    held_write_payload = {l2_wr_tile, l2_wr_half, l2_wr_evict, l2_wr_data, l2_wr_byte_enable};
    held_read = l2_rd_valid === 1'b1 && !fire_read;
    held_read_payload = {l2_rd_tile, l2_rd_sector};
  endfunction

  always @(negedge clk) begin
    cycle++;
    ztm_reference::cycle = cycle;
    if (block_in_reset) begin
      drive_idle();
      if (cycle > reset_first_edge) check_quiet("in reset");
    end else begin
      engine_step();
    end
  end

  // Register port: reg_ack is low from the first clk_reg edge of a reset, power-on included, and never
  // unknown once reset has acted

  int reg_reset_edges;
  bit reg_port_checked;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) reg_reset_edges++;
    else reg_reset_edges = 0;
  end

  always @(negedge clk_reg) begin
    if (reg_reset_edges > 0 && reg_ack !== 1'b0) fail($sformatf("reg_ack %b in register-port reset", reg_ack));
    if (reg_port_checked && $isunknown(reg_ack)) fail("reg_ack unknown");
  end

  // TDO changes on the falling edge of tck only

  logic tdo_after_rise;
  int tap_resets;
  int tap_resets_before;

  always @(negedge trst_n) tap_resets++;

  always @(posedge tck) begin
    #0.5;
    tdo_after_rise = tdo;
    tap_resets_before = tap_resets;
    #9.0;
    if (trst_n === 1'b1 && tck === 1'b1 && tap_resets == tap_resets_before && tdo !== tdo_after_rise) begin
      fail("tdo changed while tck was high");
    end
  end

  // TDO is known from the first TAP reset on, also while tck is stopped

  bit tap_reset_seen = 1'b0;

  always @(negedge clk) begin
    if (trst_n === 1'b0) tap_reset_seen = 1;
    if (tap_reset_seen && $isunknown(tdo)) fail("tdo unknown after a TAP reset");
  end

  // Test program helpers

  task automatic tick(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void read(int tile, int sector, longint not_before = 0);
    traffic.read(tile, sector, not_before);
  endfunction

  function automatic void full_write(int tile, logic [511:0] payload, int format, longint not_before = 0);
    traffic.full_write(tile, payload, format, not_before);
  endfunction

  function automatic void masked_write(int tile, int sector, logic [63:0] mask, logic [511:0] data,
                                       longint not_before = 0);
    traffic.masked_write(tile, sector, mask, data, not_before);
  endfunction

  function automatic void fast_clear(int tile, int index, longint not_before = 0);
    traffic.fast_clear(tile, index, not_before);
  endfunction

  function automatic void evict(int tile, longint not_before = 0);
    traffic.evict(tile, not_before);
  endfunction

  function automatic void operation(int op, int tile, longint not_before = 0);
    traffic.operation(op, tile, not_before);
  endfunction

  function automatic void prepare_tile(int tile, int state);
    traffic.prepare_tile(tile, state);
  endfunction

  function automatic void read_tile(int tile, longint not_before = 0);
    traffic.read_tile(tile, not_before);
  endfunction

  function automatic int fresh_tile();
    return traffic.fresh_tile();
  endfunction

  function automatic void choose_hot_tiles(int words);
    traffic.choose_hot_tiles(words);
  endfunction

  function automatic bit bench_idle();
    return traffic.requests.size() == 0 && !request_presenting && traffic.evictions.size() == 0 &&
           !eviction_presenting && return_queue.size() == 0 && model.responses_pending() == 0 &&
           model.events_pending() == 0;
  endfunction

  task automatic wait_idle(string where, int limit = 30000);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < 12) begin
      @(posedge clk);
      if (bench_idle()) quiet++;
      else quiet = 0;
      if (cycle - start > limit) begin
        model.report_pending();
        fatal($sformatf("%s: block not idle after %0d cycles (%0d requests and %0d evictions queued)", where,
                        limit, traffic.requests.size() + request_presenting,
                        traffic.evictions.size() + eviction_presenting));
      end
    end
    model.all_decided();
  endtask

  // Every sector of a tile against the L2 as the model expects it
  function automatic void check_l2_tile(int tile, string where);
    logic [511:0] expected;
    logic [511:0] stored;
    for (int sector = 0; sector < 4; sector++) begin
      if (model.expected_l2(tile, sector, expected)) begin
        stored = l2_memory_read(tile, sector);
        if (stored !== expected) begin
          fail($sformatf("%s: L2 holds other data in tile %s sector %0d (%s)", where, hex_tile(tile), sector,
                         model.state_of(tile) == STATE_COMPRESSED ? "payload" : "expanded"));
        end
      end
    end
  endfunction

  function automatic void check_l2_all(string where);
    int tile;
    int checked;
    checked = 0;
    foreach (model.payload[key]) begin
      tile = key;
      check_l2_tile(tile, where);
      checked++;
    end
    foreach (model.expanded[key]) begin
      tile = key;
      check_l2_tile(tile, where);
      checked++;
    end
    $display("cycle %0d: %s: L2 contents of %0d tiles match the model", cycle, where, checked);
  endfunction

  // Resets

  task automatic assert_block_reset(real phase);
    @(posedge clk);
    #(phase * clk_period);
    rst_n = 1'b0;
    block_in_reset = 1;
    reset_first_edge = cycle + 1;
    traffic_enable = 0;
    forget_traffic();
  endtask

  task automatic release_block_reset(real phase);
    @(posedge clk);
    #(phase * clk_period);
    rst_n = 1'b1;
    block_in_reset = 0;
    fill_end_edge = cycle + 256;
    fill_checked = 0;
  endtask

  task automatic wait_ports_open(string where);
    longint start;
    start = cycle;
    while (!(sampled_request_ready === 1'b1 && sampled_eviction_ready === 1'b1 &&
             sampled_return_ready === 1'b1)) begin
      @(posedge clk);
      if (cycle > fill_end_edge + 64 && cycle - start > 64) begin
        fatal($sformatf("%s: readies still low %0d cycles after the reset fill", where, cycle - fill_end_edge));
      end
    end
  endtask

  task automatic pulse_block_reset(int length, real phase);
    assert_block_reset(phase);
    repeat (length - 1) @(posedge clk);
    release_block_reset(phase);
  endtask

  task automatic pulse_register_reset(int length);
    @(negedge clk_reg);
    #0.7;
    rst_reg_n = 1'b0;
    repeat (length) @(posedge clk_reg);
    #0.7;
    rst_reg_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(real length_ns);
    #1.3;
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // Register port

  task automatic register_write(int index, logic [31:0] value);
    logic [31:0] unused;
    int status;
    model.clear_value_begin(index, value);
    registers.transfer(1, index, value, unused, status);
    if (status != registers.DONE) fatal($sformatf("register write %0d did not complete (status %0d)", index, status));
    model.clear_value_commit(index);
  endtask

  task automatic register_read(int index, output logic [31:0] value);
    int status;
    registers.transfer(0, index, '0, value, status);
    if (status != registers.DONE) fatal($sformatf("register read %0d did not complete (status %0d)", index, status));
  endtask

  task automatic register_check(int index, string where);
    logic [31:0] value;
    register_read(index, value);
    if (value !== model.clear_value[index]) begin
      fail($sformatf("%s: clear value %0d reads %08h, expected %08h", where, index, value,
                     model.clear_value[index]));
    end
  endtask

  // TAP

  localparam logic [31:0] IDCODE_VALUE = 32'h0A7D0001;

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap.shift_ir(code, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("IR capture %b, expected xx01", captured));
  endtask

  task automatic tap_check_idcode(string where);
    logic [63:0] out;
    tap.shift_dr('0, 32, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("%s: IDCODE %08h, expected %08h", where, out[31:0], IDCODE_VALUE));
  endtask

  task automatic tap_status(output logic [26:0] status);
    logic [63:0] out;
    tap.shift_dr('0, 27, out);
    status = out[26:0];
  endtask

  task automatic tap_start_level(bit level);
    logic [63:0] out;
    tap_instruction(tap.IR_MBIST_START);
    tap.shift_dr({63'h0, level}, 1, out);
  endtask

  // Start MBIST, poll until done and return the cycles from the start's Update-DR
  task automatic run_mbist(string where, output int cycles, input bit expect_closure = 1,
                           input logic [23:0] expected_fail = '0);
    logic [26:0] status;
    logic [63:0] out;
    int polls;
    tap_start_level(1);
    mbist_update_cycle = tap.update_cycle;
    mbist_closed_run = 0;
    if (expect_closure) mbist_phase = 1;
    $display("cycle %0d: %s: MBIST start level written", cycle, where);
    tap_instruction(tap.IR_MBIST_STATUS);

    // Poll the done bit alone, then read the whole status
    polls = 0;
    do begin
      tap.shift_dr('0, 1, out);
      polls++;
      if (polls > 200) fatal($sformatf("%s: MBIST not done after %0d status reads", where, polls));
    end while (out[0] !== 1'b1);
    cycles = int'(tap.capture_cycle - mbist_update_cycle);
    tap_status(status);
    $display("cycle %0d: %s: MBIST done after %0d cycles, status %07h", cycle, where, cycles, status);
    if (status[1] !== (expected_fail == '0)) fail($sformatf("%s: MBIST pass bit is %b", where, status[1]));
    if (status[2] !== 1'b0) fail($sformatf("%s: MBIST running bit still %b with done", where, status[2]));
    if (status[26:3] !== expected_fail) begin
      fail($sformatf("%s: MBIST fail bits %06h, expected %06h", where, status[26:3], expected_fail));
    end
    if (expect_closure && mbist_phase != 3) begin
      while (mbist_phase != 3) begin
        @(posedge clk);
        if (cycle - tap.capture_cycle > 256) fatal($sformatf("%s: ports not open 256 cycles after MBIST done", where));
      end
    end
  endtask

  // Random traffic

  task automatic traffic_process();
    while (traffic_enable && traffic_remaining > 0) begin
      @(posedge clk);
      if (!traffic_enable) break;
      if (traffic.requests.size() < 3) begin
        traffic.random_request(traffic_gap_pct);
        traffic_remaining--;
      end
      if (traffic.evictions.size() == 0 && chance(traffic_eviction_pct)) begin
        traffic.random_eviction(traffic_gap_pct);
      end
    end
    traffic_enable = 0;
  endtask

  task automatic start_traffic(int count);
    traffic_enable = 1;
    traffic_remaining = count;
    fork
      traffic_process();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_enable = 0;
    @(posedge clk);
  endtask

  task automatic wait_traffic(int limit = 100000);
    longint start;
    start = cycle;
    while (traffic_enable) begin
      @(posedge clk);
      if (cycle - start > limit) fatal("random traffic did not finish");
    end
  endtask

  function automatic void set_readies(int response, int write, int read_pct, int latency, int jitter);
    response_ready_pct = response;
    write_ready_pct = write;
    read_ready_pct = read_pct;
    return_latency = latency;
    return_jitter = jitter;
  endfunction

  `include "ztm_runs.svh"

  // Clock generators with non-harmonic phase offsets

  initial begin
    #0.13;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.07;
    forever begin
      #2.0;
      clk_reg = ~clk_reg;
    end
  end

  initial begin
    #3.31;
    forever begin
      #10.0;
      if (tck_running && !tck && tck_stretch > 0.0) begin
        #(tck_stretch);
        tck_stretch = 0.0;
      end
      if (tck_running) tck = ~tck;
    end
  end

  always @(posedge tck) tck_last_rise = $realtime;

  // Run

  initial begin
    clk_period = 0.68;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lanes=%d", lanes)) lanes = 32;
    void'($value$plusargs("period_ns=%f", clk_period));
    ready_state = 32'h7F4A7C15 ^ (seed * 32'hC2B2AE35);
    if (ready_state == 0) ready_state = 1;
    case (test_name)
      "latency": watchdog_ns = 20000.0;
      "stream", "workload", "random": watchdog_ns = 40000.0;
      "register_sweep": watchdog_ns = 2000000.0;
      "register_reset_write": watchdog_ns = 3000000.0;
      "resets": watchdog_ns = 300000.0;
      default: watchdog_ns = 150000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fatal($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
    join_none
    model = new();
    traffic = new(model, seed);
    cycle = 0;
    tck_running = 1;
    tck_stretch = 0.0;
    tck_last_rise = 0.0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();
    rop_req_tile = '0;
    rop_req_sector = '0;
    rop_req_op = '0;
    rop_req_mask = '0;
    rop_req_data = '0;
    rop_req_index = '0;
    rop_req_format = '0;
    l2_ret_data = '0;
    l2_evict_tile = '0;
    request_current = '0;
    eviction_current = '0;
    request_presenting = 0;
    eviction_presenting = 0;
    last_return_due = 0;
    set_readies(100, 100, 100, 4, 0);
    response_hold = 0;
    write_hold = 0;
    read_hold = 0;
    accepted_requests = 0;
    accepted_evictions = 0;
    response_count = 0;
    write_beats = 0;
    read_count = 0;
    read_entries = 0;
    write_entries = 0;
    last_read_latency = 0;
    longest_return_wait = 0;
    return_wait = 0;
    last_request_edge = 0;
    stall_watch = 0;
    accepted_history = "";
    block_in_reset = 1;
    reset_first_edge = 1;
    fill_end_edge = 0;
    fill_checked = 1;
    sampled_request_ready = 1'b0;
    sampled_eviction_ready = 1'b0;
    sampled_return_ready = 1'b0;
    held_response = 0;
    held_write = 0;
    held_read = 0;
    held_response_data = '0;
    held_write_payload = '0;
    held_read_payload = '0;
    mbist_phase = 0;
    mbist_update_cycle = 0;
    mbist_close_cycle = 0;
    mbist_open_cycle = 0;
    mbist_closed_run = 0;
    traffic_enable = 0;
    traffic_remaining = 0;
    traffic_eviction_pct = 10;
    traffic_gap_pct = 10;
    reg_reset_edges = 0;
    reg_port_checked = 0;
    tap_resets = 0;
    tap_resets_before = 0;
    $display("run %s, seed %0d, clk period %0.3f ns, %0d lanes", test_name, seed, clk_period, lanes);

    power_on();
    case (test_name)
      "workload": run_workload();
      "stream": run_stream();
      "bank_streams": run_bank_streams();
      "latency": run_latency();
      "mbist": run_mbist_test();
      "resets": run_resets();
      "hazards": run_hazards();
      "random": run_random();
      "register_sweep": run_register_sweep();
      "register_reset_write": run_register_reset_write();
      default: fatal($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
