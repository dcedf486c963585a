// Taranaki-ZTM bench runs

  // Two operations back to back; an eviction leads by two cycles so that its order is fixed
  function automatic void issue_pair(int first, int first_tile, int second, int second_tile);
    longint start;
    start = cycle + 4;
    operation(first, first_tile, start);
    operation(second, second_tile, start + ((first == EVICTION && second != EVICTION) ? 2 : 1));
  endfunction

  function automatic string state_name(int state);
    case (state)
      STATE_CLEARED: return "cleared";
      STATE_COMPRESSED: return "compressed";
      default: return "expanded";
    endcase
  endfunction

  task automatic watch_no_mbist(int cycles, string where);
    repeat (cycles) begin
      @(posedge clk);
      if (sampled_request_ready !== 1'b1 || sampled_eviction_ready !== 1'b1) begin
        fail($sformatf("%s: readies fell on an idle block, so MBIST started", where));
        return;
      end
    end
  endtask

  // Power-on reset of all three domains

  task automatic power_on();
    tick(45);
    #(0.2 * clk_period);
    rst_reg_n = 1'b1;
    trst_n = 1'b1;
    rst_n = 1'b1;
    block_in_reset = 0;
    fill_end_edge = cycle + 256;
    fill_checked = 0;
    reg_port_checked = 1;
    tap.move(1'b0);
    wait_ports_open("power-on reset");
    $display("cycle %0d: reset fill done", cycle);
  endtask

  task automatic finish_run();
    traffic_enable = 0;
    wait_idle("end of run");
    model.report_pending();
    check_l2_all("end of run");
    $display("cycle %0d: %0d requests, %0d evictions, %0d responses, %0d write beats, %0d L2 reads, %0d expansions",
             cycle, accepted_requests, accepted_evictions, response_count, write_beats, read_count,
             model.drains_seen);
    $display("longest wait for l2_ret_ready: %0d cycles", longest_return_wait);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d failures", test_name, failures);
    end
    $finish;
  endtask

  // Latency of a cleared read on an idle block

  task automatic run_latency();
    int tiles[4];
    int worst;
    tiles[0] = 14'h0123;
    tiles[1] = 14'h1A5C;
    tiles[2] = 14'h2F0E;
    tiles[3] = 14'h3001;
    register_write(5, 32'h3C12_5678);
    register_write(2, 32'h00AB_CDEF);
    fast_clear(tiles[0], 5);
    fast_clear(tiles[1], 2);
    fast_clear(tiles[2], 5);
    wait_idle("latency setup");
    worst = 0;
    for (int i = 0; i < 4; i++) begin
      tick(20);
      read(tiles[i], i);
      wait_idle("latency read");
      $display("cycle %0d: read of cleared tile %s answered %0d cycles after its request", cycle,
               hex_tile(tiles[i]), last_read_latency);
      if (last_read_latency > 6) begin
        fail($sformatf("cleared read of tile %s took %0d cycles, more than 6", hex_tile(tiles[i]),
                       last_read_latency));
      end
      if (last_read_latency > worst) worst = last_read_latency;
    end
    $display("FIGURE cleared_read_cycles %0d", worst);
  endtask

  // One sector a cycle in runs of four

  task automatic run_stream();
    int expanded_tiles[16][2];
    int cleared_tiles[16][2];
    int write_tiles[16][2];
    int bank;
    int choice;
    int kind;
    int requests;
    int accepted;
    longint accepted_before;
    longint window_start;

    // Prepare the tile states outside the window
    for (int i = 1; i <= 6; i++) register_write(i, random_word());
    for (bank = 0; bank < 16; bank++) begin
      for (int j = 0; j < 2; j++) begin
        expanded_tiles[bank][j] = (j << 12) | ((bank * 5 + 1) << 4) | bank;
        cleared_tiles[bank][j] = ((j + 2) << 12) | ((bank * 5 + 2) << 4) | bank;
        write_tiles[bank][j] = (j << 12) | ((bank * 5 + 3) << 4) | bank;
        masked_write(expanded_tiles[bank][j], random_below(4), random_mask(), random_sector());
        fast_clear(cleared_tiles[bank][j], 1 + random_below(6));
        full_write(write_tiles[bank][j], random_sector(), random_below(8));
      end
    end
    wait_idle("stream preparation");

    // Queue the stream; consecutive runs go to different banks
    requests = 0;
    for (int run = 0; requests < 2800; run++) begin
      bank = (run * 5) % 16;
      choice = random_below(2);
      kind = random_below(100);
      for (int sector = 0; sector < 4; sector++) begin
        if (kind < 20) begin
          read(expanded_tiles[bank][choice], sector);
        end else if (kind < 40) begin
          read(cleared_tiles[bank][choice], sector);
        end else if (kind < 60) begin
          if (chance(50)) read(expanded_tiles[bank][choice], sector);
          else masked_write(expanded_tiles[bank][choice], sector, random_mask(), random_sector());
        end else if (kind < 70) begin
          masked_write(expanded_tiles[bank][choice], sector, random_mask(), random_sector());
        end else if (kind < 85) begin
          full_write(write_tiles[bank][choice], random_sector(), random_below(8));
        end else begin
          if (chance(50)) full_write(write_tiles[bank][choice], random_sector(), random_below(8));
          else fast_clear(write_tiles[bank][choice], 1 + random_below(6));
        end
        requests++;
      end
    end
    $display("cycle %0d: stream of %0d requests queued", cycle, requests);

    // Count over a steady window after a short start
    accepted_before = accepted_requests;
    while (accepted_requests == accepted_before) @(posedge clk);
    tick(100);
    window_start = cycle;
    accepted_before = accepted_requests;
    stall_watch = 1;
    tick(2000);
    stall_watch = 0;
    accepted = int'(accepted_requests - accepted_before);
    foreach (stall_notes[i]) $display("stall at %s", stall_notes[i]);
    if (traffic.requests.size() == 0) fail("stream ran dry inside the window");
    $display("cycle %0d: %0d requests accepted in the 2000 cycles from cycle %0d", cycle, accepted, window_start);
    $display("FIGURE sector_rate_pct %0d", accepted * 100 / 2000);
    if (accepted < 2000) begin
      fail($sformatf("stream accepted %0d requests in 2000 cycles, short of one a cycle", accepted));
    end
    wait_idle("stream end");
    expansion_stream();
  endtask

  // Expansions inside a full-rate stream. Every other run of four writes a tile that has been
  // cleared since reset and reads its other sectors from staging, so its slot must drain while
  // requests keep entering R1.
  task automatic expansion_stream();
    int cleared_tiles[16];
    int written;
    int bank;
    int tile;
    int requests;
    int accepted;
    longint accepted_before;
    longint window_start;

    // Prepare one cleared tile per bank for the reads
    for (bank = 0; bank < 16; bank++) begin
      cleared_tiles[bank] = (1 << 12) | ((bank * 5 + 4) << 4) | bank;
      fast_clear(cleared_tiles[bank], 1 + random_below(6));
    end
    wait_idle("expansion stream preparation");

    // Queue runs of four sectors, alternating cleared reads and an expansion with its reads
    requests = 0;
    written = 0;
    for (int run = 0; requests < 2800; run++) begin
      bank = (run * 5) % 16;
      if (run % 2 == 0) begin
        tile = ((written % 4) << 12) | ((128 + written / 8) << 4) | bank;
        written++;
        masked_write(tile, 0, random_mask(), random_sector());
        for (int sector = 1; sector < 4; sector++) read(tile, sector);
      end else begin
        for (int sector = 0; sector < 4; sector++) read(cleared_tiles[bank], sector);
      end
      requests += 4;
    end
    $display("cycle %0d: expansion stream of %0d requests queued, %0d tiles expanded", cycle, requests, written);

    // Count over the same window as the plain stream
    accepted_before = accepted_requests;
    while (accepted_requests == accepted_before) @(posedge clk);
    tick(100);
    window_start = cycle;
    accepted_before = accepted_requests;
    tick(2000);
    accepted = int'(accepted_requests - accepted_before);
    if (traffic.requests.size() == 0) fail("expansion stream ran dry inside the window");
    $display("cycle %0d: %0d requests with expansions accepted in the 2000 cycles from cycle %0d", cycle, accepted,
             window_start);
    if (accepted < 2000) begin
      fail($sformatf("expansion stream accepted %0d requests in 2000 cycles, short of one a cycle", accepted));
    end
    wait_idle("expansion stream end");
  endtask

  // Requests over tiles that share metadata banks

  // Count the edges without an acceptance while a queued stream enters
  task automatic timed_stream(string name, int requests, output int lost, output int longest);
    longint start_count;
    longint first;
    longint seen;
    int gap;
    start_count = accepted_requests;
    while (accepted_requests == start_count) @(posedge clk);
    first = cycle;
    seen = accepted_requests - start_count;
    lost = 0;
    longest = 0;
    gap = 0;
    while (accepted_requests - start_count < requests) begin
      @(posedge clk);
      if (accepted_requests - start_count == seen) begin
        lost++;
        gap++;
        if (gap > longest) longest = gap;
      end else begin
        seen = accepted_requests - start_count;
        gap = 0;
      end
      if (cycle - first > 20 * requests) begin
        fail($sformatf("%s: stream stopped after %0d of %0d requests", name, seen, requests));
        break;
      end
    end
    $display("cycle %0d: %s: %0d requests in %0d cycles, %0d lost, longest wait %0d", cycle, name, requests,
             requests + lost, lost, longest);
    wait_idle(name);
  endtask

  // Queue one op over tiles in turn, then time it
  task automatic rotation_stream(string name, int op, int tiles[$], int requests);
    int lost;
    int longest;
    for (int k = 0; k < requests; k++) begin
      case (op)
        FULL_WRITE: full_write(tiles[k % tiles.size()], random_sector(), random_below(8));
        MASKED_WRITE: masked_write(tiles[k % tiles.size()], random_below(4), random_mask(), random_sector());
        FAST_CLEAR: fast_clear(tiles[k % tiles.size()], random_below(8));
        default: read(tiles[k % tiles.size()], random_below(4));
      endcase
    end
    timed_stream(name, requests, lost, longest);
    if (lost != 0) begin
      fail($sformatf("%s: %0d requests took %0d cycles, short of one a cycle", name, requests, requests + lost));
    end
  endtask

  // Listed ops over three tiles in each of ten words, half of the words in bank 0. Tile 0 of
  // a word stays expanded (reads, masked writes); tiles 1 and 2 take full writes and fast
  // clears, and reads while cleared. With spread set, no five consecutive requests reach
  // three words of one bank.
  task automatic mixed_stream(string name, int requests, bit spread, output int lost, output int longest);
    int words[10];
    int state[int];
    int recent_word[$];
    int word;
    int lane;
    int tile;
    int distinct;
    bit fits;
    for (int w = 0; w < 5; w++) words[w] = ((8'h21 + w) << 4);
    for (int w = 5; w < 10; w++) words[w] = ((8'h30 + w) << 4) | (3 * (w - 4));
    for (int w = 0; w < 10; w++) begin
      masked_write(words[w], 0, random_mask(), random_sector());
      for (lane = 1; lane < 3; lane++) begin
        fast_clear((lane << 12) | words[w], random_below(8));
        state[(lane << 12) | words[w]] = STATE_CLEARED;
      end
    end
    wait_idle({name, " preparation"});
    for (int k = 0; k < requests; k++) begin
      // pick a word that keeps the spread rule when asked to
      forever begin
        word = random_below(10);
        if (!spread) break;
        distinct = 1;
        for (int back = 0; back < 4 && back < recent_word.size(); back++) begin
          fits = recent_word[back] != word && (words[recent_word[back]] & 15) == (words[word] & 15);
          for (int other = 0; other < back; other++) begin
            if (recent_word[other] == recent_word[back]) fits = 0;
          end
          if (fits) distinct++;
        end
        fits = distinct <= 2;
        if (fits) break;
      end
      recent_word.push_front(word);
      lane = random_below(3);
      tile = (lane << 12) | words[word];
      if (lane == 0) begin
        if (chance(50)) read(tile, random_below(4));
        else masked_write(tile, random_below(4), random_mask(), random_sector());
      end else if (state[tile] == STATE_CLEARED && chance(30)) begin
        read(tile, random_below(4));
      end else if (chance(50)) begin
        full_write(tile, random_sector(), random_below(8));
        state[tile] = STATE_COMPRESSED;
      end else begin
        fast_clear(tile, random_below(8));
        state[tile] = STATE_CLEARED;
      end
    end
    timed_stream(name, requests, lost, longest);
  endtask

  task automatic run_bank_streams();
    int three[$];
    int two[$];
    int lost;
    int longest;
    int total_lost;
    three = '{14'h0120, 14'h0125, 14'h0129};
    two = '{14'h0120, 14'h0150};
    for (int i = 0; i < 8; i++) register_write(i, random_word());

    // Three banks in turn, then two rows of one bank in turn
    rotation_stream("fast clears over three banks", FAST_CLEAR, three, 200);
    rotation_stream("reads of cleared tiles over three banks", READ, three, 200);
    rotation_stream("full writes over three banks", FULL_WRITE, three, 200);
    foreach (three[i]) masked_write(three[i], 0, random_mask(), random_sector());
    wait_idle("expansion of three tiles");
    rotation_stream("masked writes to expanded tiles over three banks", MASKED_WRITE, three, 200);
    rotation_stream("reads of expanded tiles over three banks", READ, three, 200);
    rotation_stream("fast clears over two rows of bank 0", FAST_CLEAR, two, 200);
    rotation_stream("full writes over two rows of bank 0", FULL_WRITE, two, 200);
    foreach (two[i]) masked_write(two[i], 0, random_mask(), random_sector());
    wait_idle("expansion of two tiles");
    rotation_stream("masked writes to expanded tiles over two rows of bank 0", MASKED_WRITE, two, 200);

    // Mixed streams keep the rate when no five requests reach three words of one bank
    for (int run = 0; run < 3; run++) begin
      mixed_stream($sformatf("spread mixed stream %0d", run), 1500, 1, lost, longest);
      if (lost != 0) fail($sformatf("spread mixed stream %0d lost %0d cycles", run, lost));
    end

    // Otherwise a request waits at most three cycles for its bank
    total_lost = 0;
    for (int run = 0; run < 3; run++) begin
      mixed_stream($sformatf("mixed stream %0d", run), 1500, 0, lost, longest);
      total_lost += lost;
      if (longest > 3) fail($sformatf("mixed stream %0d: a request waited %0d cycles", run, longest));
    end
    $display("FIGURE bank_stream_lost_cycles %0d", total_lost);
  endtask

  // Peak workload: evictions and masked writes of compressed tiles

  task automatic run_workload();
    int evicted[$];
    int written[$];
    int tile;
    int drains;
    int window;
    longint accepted_before;
    longint drains_before;
    longint requests_before;
    longint evictions_before;
    real start_ns;

    for (int i = 0; i < 1400; i++) begin
      tile = (i * 37 + 5) % 16384;
      if (i < 700) evicted.push_back(tile);
      else written.push_back(tile);
      full_write(tile, random_sector(), random_below(4));
    end
    wait_idle("workload preparation", 60000);

    // Offer an eviction and a masked write every cycle
    foreach (evicted[i]) evict(evicted[i]);
    foreach (written[i]) masked_write(written[i], random_below(4), random_mask(), random_sector());
    accepted_before = accepted_requests + accepted_evictions;
    while (accepted_requests + accepted_evictions == accepted_before) @(posedge clk);
    tick(100);
    window = 1000;
    start_ns = $realtime;
    drains_before = model.drains_seen;
    requests_before = accepted_requests;
    evictions_before = accepted_evictions;
    tick(window);
    drains = int'(model.drains_seen - drains_before);
    $display("cycle %0d: %0d masked writes and %0d evictions accepted in the window", cycle,
             accepted_requests - requests_before, accepted_evictions - evictions_before);
    if (traffic.requests.size() == 0 || traffic.evictions.size() == 0) fail("workload ran dry inside the window");
    $display("cycle %0d: %0d expansions drained in %0d cycles", cycle, drains, window);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    $display("FIGURE lane_busy_pct %0d", drains * (64 / lanes) * 100 / window);
    $display("FIGURE staging_busy_pct %0d", drains * 16 * 100 / (8 * window));

    // Take back what was not offered yet
    traffic.requests.delete();
    traffic.evictions.delete();
    wait_idle("workload end", 60000);
  endtask

  // Stretch the low phase of tck so that its next rising edge, due 20 ns after the last, comes at the given time
  function automatic void tck_rise_at(real target);
    real due;
    due = tck_last_rise + 20.0;
    if (target < due - 0.001) fail($sformatf("tck edge asked for at %0.3f ns, before it is due at %0.3f ns", target, due));
    else tck_stretch = target - due;
  endfunction

  // First time from the given one that lies a quarter of a clk cycle after a rising clk edge
  function automatic real clk_quarter_after(real at);
    real offset;
    offset = at - 0.13 - 0.75 * clk_period;
    return at + clk_period * $ceil(offset / clk_period) - offset;
  endfunction

  // Start MBIST with the start level's tck edge a quarter cycle after a clk edge, so that every
  // such run has the same timing in clk
  task automatic start_mbist_aligned(output real start_time);
    bit out;
    tap_instruction(tap.IR_MBIST_START);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    tap.step(1'b1, 1'b1, out);
    tap.move(1'b1);
    start_time = clk_quarter_after(tck_last_rise + 20.0);
    tck_rise_at(start_time);
    tap.move(1'b0);
    mbist_update_cycle = cycle;
    mbist_closed_run = 0;
    mbist_phase = 1;
    tap_instruction(tap.IR_MBIST_STATUS);
  endtask

  task automatic finish_mbist_aligned(string where);
    while (mbist_phase != 3) begin
      @(posedge clk);
      if (cycle - mbist_update_cycle > 20000) fatal($sformatf("%s: ports not open 20000 cycles after the start", where));
    end
    poll_mbist_done(where);
    tap_start_level(0);
  endtask

  // Capture MBIST_STATUS as the synchronizers see it at a tck edge placed at the given time,
  // from Run-Test/Idle with MBIST_STATUS selected
  task automatic tap_status_at(real when, output logic [2:0] status);
    bit out;
    while (tck_last_rise + 40.0 <= when) tap.move(1'b0);
    tck_rise_at(when);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    for (int i = 0; i < 3; i++) begin
      tap.step(i == 2, 1'b0, out);
      status[i] = out;
    end
    tap.move(1'b1);
    tap.move(1'b0);
  endtask

  // Sample the status at one clk cycle of the end of MBIST per run, searching for the first cycle
  // that reads done. No sample may read done with running, and none before it may lack running.
  task automatic mbist_end_search();
    real start_time;
    logic [2:0] status;
    int open_after;
    int low;
    int high;
    int middle;
    bit low_known;
    bit high_known;
    int samples;
    start_mbist_aligned(start_time);
    finish_mbist_aligned("aligned MBIST");
    open_after = int'(mbist_open_cycle - mbist_update_cycle);
    $display("cycle %0d: aligned MBIST opened the ports %0d cycles after its start edge", cycle, open_after);
    low = open_after - 8;
    high = open_after + 1;
    low_known = 0;
    high_known = 0;
    samples = 0;
    while (!(low_known && high_known && high - low == 1)) begin
      if (high - low > 1) middle = (low + high) / 2;
      else if (!high_known) middle = high;
      else middle = low;
      start_mbist_aligned(start_time);
      tap_status_at(start_time + middle * clk_period, status);
      $display("cycle %0d: status %03b sampled %0d clk cycles after the MBIST start edge", cycle, status, middle);
      if (status[0] && status[2]) fail($sformatf("MBIST status reads done and running together %0d cycles after the start", middle));
      if (status[0] && !status[1]) fail($sformatf("MBIST status reads done without pass %0d cycles after the start", middle));
      if (!status[0] && !status[2]) fail($sformatf("MBIST status reads neither done nor running %0d cycles after the start", middle));
      if (status[0]) begin
        high = middle;
        high_known = 1;
        if (middle <= low) begin
          low = middle - 64;
          low_known = 0;
        end
      end else begin
        low = middle;
        low_known = 1;
        if (middle >= high) begin
          high = middle + 64;
          high_known = 0;
        end
      end
      finish_mbist_aligned("MBIST end sample");
      samples++;
      if (samples > 16) fatal("MBIST end search did not converge");
    end
    $display("cycle %0d: MBIST done first read %0d cycles after the start edge, with running low, in %0d runs", cycle,
             high, samples + 1);
  endtask

  // MBIST through the TAP

  task automatic run_mbist_test();
    int cycles;
    int tile;
    logic [26:0] status;

    register_write(0, 32'h5A5A_1234);
    register_write(3, 32'h0F0F_3C3C);
    for (int i = 0; i < 96; i++) begin
      tile = (i * 173 + 11) % 16384;
      case (i % 4)
        0: full_write(tile, random_sector(), random_below(8));
        1: fast_clear(tile, 3);
        2: masked_write(tile, random_below(4), random_mask(), random_sector());
        default: evict(tile);
      endcase
    end
    wait_idle("MBIST preparation");

    tap_instruction(tap.IR_MBIST_STATUS);
    tap_status(status);
    if (status[2] !== 1'b0) fail("MBIST running before its start");
    run_mbist("MBIST", cycles);
    tap_start_level(0);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= 20000) fail($sformatf("MBIST took %0d cycles, 20000 or more", cycles));

    // Every tile reads as cleared with index 0
    for (tile = 0; tile < 16384; tile++) read(tile, tile % 4);
    wait_idle("tile sweep after MBIST", 40000);
    $display("cycle %0d: all 16384 tiles read as cleared with index 0", cycle);

    choose_hot_tiles(8);
    start_traffic(400);
    wait_traffic();
    wait_idle("traffic after MBIST");

    mbist_end_search();
    for (int i = 0; i < 16; i++) read(fresh_tile(), i % 4);
    wait_idle("reads after the MBIST end search");
    mbist_stuck_cells();
  endtask

  // A run with one cell stuck at 0 in every macro must fail on all 24, and the next run, on whole
  // macros, must pass, so each macro's failure is held to the end of its run and cleared at the next
  task automatic mbist_stuck_cells();
    int cycles;

    fakeram7_256x32_faults::stuck_cell = 1'b1;
    fakeram7_64x256_faults::stuck_cell = 1'b1;
    run_mbist("MBIST with stuck cells", cycles, 1, 24'hFF_FFFF);
    fakeram7_256x32_faults::stuck_cell = 1'b0;
    fakeram7_64x256_faults::stuck_cell = 1'b0;
    tap_start_level(0);

    run_mbist("MBIST on whole macros", cycles);
    tap_start_level(0);
  endtask

  // Resets

  task automatic block_reset_in_traffic(real phase);
    int tile;
    int other;
    longint accepted_before;
    start_traffic(100000);
    tick(150 + random_below(60));
    assert_block_reset(phase);
    repeat (15) @(posedge clk);

    // Offer a read and an eviction from the first cycle after release
    tile = random_below(16384);
    other = tile ^ 14'h0155;
    read(tile, 1);
    evict(other);
    accepted_before = accepted_requests;
    release_block_reset(phase);
    while (accepted_requests == accepted_before) begin
      @(posedge clk);
      if (cycle > fill_end_edge + 64) fatal("read offered after rst_n was never accepted");
    end
    if (last_request_edge <= fill_end_edge) fail("read accepted inside the reset fill");
    $display("cycle %0d: rst_n at phase %0.2f, first request accepted at edge %0d, fill ended at %0d", cycle, phase,
             last_request_edge, fill_end_edge);
    wait_idle("after rst_n");
    register_check(1 + random_below(7), "clear value after rst_n");
    start_traffic(200);
    wait_traffic();
    wait_idle("traffic after rst_n");
  endtask

  task automatic register_reset_in_traffic(bit raise_in_reset);
    logic [31:0] data;
    logic [31:0] value;
    int status;
    start_traffic(100000);
    tick(60);
    value = random_word();

    // Write in flight when rst_reg_n is asserted
    fork
      registers.transfer(1, 7, value, data, status);
      begin
        @(posedge reg_req);
        @(posedge clk_reg);
        #0.9;
        rst_reg_n = 1'b0;
        #16.0;
        rst_reg_n = 1'b1;
      end
    join
    model.clear_value_unknown(7);
    $display("cycle %0d: write in flight at rst_reg_n ended with status %0d", cycle, status);
    if (status == registers.TIMED_OUT) fail("register write hung across rst_reg_n");

    // Repeat it from the first cycle after release, or hold a request through the reset
    value = random_word();
    if (raise_in_reset) begin
      fork
        begin
          @(negedge clk_reg);
          #0.9;
          rst_reg_n = 1'b0;
          #16.0;
          rst_reg_n = 1'b1;
        end
        begin
          @(negedge rst_reg_n);
          @(negedge clk_reg);
          model.clear_value_begin(7, value);
          registers.transfer(1, 7, value, data, status, 1);
          if (status != registers.DONE) fail("write requested during rst_reg_n never completed");
          model.clear_value_commit(7);
        end
      join
    end else begin
      register_write(7, value);
    end
    register_check(7, "after rst_reg_n");
    stop_traffic();
    wait_idle("traffic across rst_reg_n");
  endtask

  task automatic tap_reset_in_traffic();
    bit out;
    start_traffic(100000);
    tap_instruction(tap.IR_BYPASS);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    repeat (5) tap.step(1'b0, 1'b1, out);
    pulse_tap_reset(20.0);
    tap.move(1'b0);
    tap_check_idcode("first access after trst_n");
    stop_traffic();
    wait_idle("traffic across trst_n");
  endtask

  task automatic tap_reset_with_clock_stopped();
    bit out;
    int tile;
    logic [26:0] status;
    tile = fresh_tile();
    full_write(tile, random_sector(), 2);
    wait_idle("before the stopped-clock TAP reset");

    // Leave a one in the MBIST_START shift stage, one edge before Update-DR
    tap_instruction(tap.IR_MBIST_START);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    tap.step(1'b1, 1'b1, out);
    @(negedge tck);
    tck_running = 0;
    #50.0;
    trst_n = 1'b0;
    #20.0;
    trst_n = 1'b1;
    #50.0;
    tck_running = 1;

    // The edge that would have entered Update-DR finds the TAP in Test-Logic-Reset
    tap.move(1'b1);
    tap.move(1'b0);
    tap_check_idcode("TAP reset with tck stopped");
    watch_no_mbist(800, "TAP reset with tck stopped");
    read_tile(tile);
    wait_idle("tile after the stopped-clock TAP reset");
    tap_instruction(tap.IR_MBIST_STATUS);
    tap_status(status);
    if (status[2] !== 1'b0) fail("MBIST running after a TAP reset with tck stopped");
  endtask

  task automatic all_resets_together();
    int tile;
    start_traffic(100000);
    tick(120);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    trst_n = 1'b0;
    block_in_reset = 1;
    reset_first_edge = cycle + 1;
    traffic_enable = 0;
    forget_traffic();
    model.clear_value_unknown(7);
    tile = random_below(16384);
    fork
      begin
        repeat (16) @(posedge clk);
        #(0.3 * clk_period);
        read(tile, 3);
        evict(tile ^ 14'h2A0);
        rst_n = 1'b1;
        block_in_reset = 0;
        fill_end_edge = cycle + 256;
        fill_checked = 0;
        wait_ports_open("all resets together");
      end
      begin
        #16.0;
        rst_reg_n = 1'b1;
        register_write(7, random_word());
        register_check(7, "all resets together");
      end
      begin
        #20.0;
        trst_n = 1'b1;
        tap.move(1'b0);
        tap_check_idcode("all resets together");
      end
    join
    wait_idle("after all resets");
    start_traffic(200);
    wait_traffic();
    wait_idle("traffic after all resets");
  endtask

  // In scan mode the reset synchronizers pass rst_n straight through, as the tester uses it
  task automatic block_reset_in_scan_mode();
    int tile;
    tile = fresh_tile();
    full_write(tile, random_sector(), 5);
    register_write(4, random_word());
    wait_idle("before rst_n in scan mode");

    // Pulse rst_n with test_mode high and scan_en low, then leave scan mode
    @(negedge clk);
    test_mode = 1'b1;
    pulse_block_reset(16, 0.4);
    tick(8);
    test_mode = 1'b0;
    wait_ports_open("rst_n in scan mode");
    $display("cycle %0d: rst_n in scan mode released at edge %0d", cycle, fill_end_edge - 256);

    // The tile reads as cleared with the zero clear value
    register_check(4, "clear value after rst_n in scan mode");
    read_tile(tile);
    wait_idle("tile after rst_n in scan mode");
    start_traffic(200);
    wait_traffic();
    wait_idle("traffic after rst_n in scan mode");
  endtask

  // A reset pulse starting in each clk_reg cycle of a register write
  task automatic resets_across_register_transfer();
    logic [31:0] data;
    logic [31:0] value;
    int status;
    int length;
    int tile;
    register_write(7, random_word());
    length = registers.cycles_total;
    $display("cycle %0d: a register write takes %0d clk_reg cycles", cycle, length);
    tile = fresh_tile();
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k <= length; k++) begin
        value = random_word();
        fork
          registers.transfer(1, 7, value, data, status);
          begin
            @(posedge reg_req);
            repeat (k) @(posedge clk_reg);
            #0.9;
            if (kind == 0) begin
              rst_reg_n = 1'b0;
              #16.0;
              rst_reg_n = 1'b1;
            end else begin
              pulse_block_reset(16, 0.45);
            end
          end
        join
        model.clear_value_unknown(7);
        if (status == registers.TIMED_OUT) begin
          fail($sformatf("register write hung with %s from clk_reg cycle %0d", kind == 0 ? "rst_reg_n" : "rst_n", k));
        end
        if (kind == 1 && status != registers.DONE) begin
          fail($sformatf("register write in flight at rst_n from cycle %0d did not complete", k));
        end
        if (kind == 1) wait_ports_open("rst_n during a register write");
        register_write(7, random_word());
        register_check(7, $sformatf("%s from clk_reg cycle %0d", kind == 0 ? "rst_reg_n" : "rst_n", k));
        if (kind == 1) begin
          fast_clear(tile, 7);
          read(tile, k % 4);
          wait_idle("clear value 7 after rst_n");
        end
      end
    end
  endtask

  // rst_reg_n just after an acknowledge, while the requester already shows its next write with
  // reg_req low. With clk slower than clk_reg the finished request is still high in clk when
  // the port registers take the new fields, and that must not count as a second request.
  task automatic register_reset_after_acknowledge();
    real periods[2];
    real normal_period;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] stray;
    logic [31:0] seen;
    int status;
    normal_period = clk_period;
    periods[0] = normal_period;
    periods[1] = 20.0;
    foreach (periods[p]) begin
      register_write(5, random_word());
      value = random_word();
      stray = ~model.clear_value[5];

      // Write index 6 and reset the port at its acknowledge
      clk_period = periods[p];
      tick(4);
      model.clear_value_begin(6, value);
      fork
        registers.transfer(1, 6, value, data, status);
        begin
          @(posedge reg_ack);
          #1.0;
          rst_reg_n = 1'b0;
          registers.preset(1, 5, stray);
          #40.0;
          rst_reg_n = 1'b1;
        end
      join
      model.clear_value_commit(6);
      tick(4);
      clk_period = normal_period;
      tick(8);
      $display("cycle %0d: rst_reg_n at the acknowledge with clk at %0.2f ns, transfer status %0d", cycle,
               periods[p], status);

      // Check that only the acknowledged write landed
      register_read(5, seen);
      if (seen !== model.clear_value[5]) begin
        fail($sformatf("clear value 5 reads %08h after rst_reg_n with clk at %0.2f ns, expected %08h (the unrequested write was %08h)",
                       seen, periods[p], model.clear_value[5], stray));
      end
      register_check(6, $sformatf("acknowledged write before rst_reg_n with clk at %0.2f ns", periods[p]));
    end
  endtask

  // rst_reg_n during a register read, and a read of another index raised one to three clk_reg
  // cycles after the release. With clk slower than clk_reg the clk side can answer the aborted
  // read around the release, while the acknowledge synchronizer still holds its reset value of 1,
  // or from 16 ns on after the new read is launched, when only the sequence bit tells the answers
  // apart. Either must not end the new read. The reset moves in steps of step_ns from first_delay
  // after the request. With first_delay at 0.3 ns past a multiple of 4 ns and step_ns a multiple
  // of 0.4 ns, the reset never falls on a clk_reg edge, where the bench's reset check would race
  // the design.
  task automatic read_after_register_reset(real period, real first_delay, int steps, int most_wait_cycles,
                                           real step_ns = 0.4);
    real normal_period;
    logic [31:0] data;
    int status;
    int reads;
    int wrong;
    normal_period = clk_period;
    register_write(4, random_word());
    register_write(3, ~model.clear_value[4]);
    clk_period = period;
    tick(4);
    reads = 0;
    wrong = 0;
    for (int wait_cycles = 1; wait_cycles <= most_wait_cycles; wait_cycles++) begin
      for (int step = 0; step < steps; step++) begin

        // Read index 3 and reset the port while it is in flight
        fork
          registers.transfer(0, 3, '0, data, status);
          begin
            @(posedge reg_req);
            #(first_delay + step_ns * step);
            rst_reg_n = 1'b0;
            #16.0;
            rst_reg_n = 1'b1;
          end
        join

        // Read index 4 as a new transfer
        if (status == registers.ABORTED) begin
          repeat (wait_cycles) @(negedge clk_reg);
          registers.transfer(0, 4, '0, data, status);
          reads++;
          if (status != registers.DONE) begin
            fail($sformatf("read of clear value 4 after rst_reg_n at step %0d did not complete (status %0d)", step,
                           status));
          end else if (data !== model.clear_value[4]) begin
            wrong++;
            fail($sformatf("clk %0.2f ns: read of clear value 4 raised %0d clk_reg cycles after rst_reg_n at step %0d returned %08h, expected %08h (value 3 is %08h)",
                           period, wait_cycles, step, data, model.clear_value[4], model.clear_value[3]));
          end
        end
        repeat (30) @(posedge clk_reg);
      end
    end
    clk_period = normal_period;
    tick(8);
    $display("cycle %0d: clk %0.2f ns: %0d reads after a register read cut by rst_reg_n, %0d returned another value",
             cycle, period, reads, wrong);
  endtask

  // Register-port resets over a range of clk periods, outside the sign-off runs
  task automatic run_register_sweep();
    real periods[6];
    real slow_periods[3];
    real slow_steps[3];
    periods[0] = 0.68;
    periods[1] = 6.0;
    periods[2] = 10.0;
    periods[3] = 12.0;
    periods[4] = 16.0;
    periods[5] = 20.0;
    foreach (periods[p]) read_after_register_reset(periods[p], 0.3, 100, 3);

    // Spread the reset over about three clk periods at slower clocks. Raise the driver's
    // time-out, because a read retried after a dropped answer takes several clk periods.
    slow_periods[0] = 24.0;
    slow_periods[1] = 40.0;
    slow_periods[2] = 100.0;
    slow_steps[0] = 0.8;
    slow_steps[1] = 1.2;
    slow_steps[2] = 3.2;
    registers.timeout = 1000;
    foreach (slow_periods[p]) read_after_register_reset(slow_periods[p], 0.3, 100, 3, slow_steps[p]);
    registers.timeout = 200;
  endtask

  // rst_reg_n at its minimum length from each clk_reg cycle of a register read, with the next
  // write's fields put on the port with reg_req low, at the reset or at its release. With a slow
  // clk the clk side can still act on the cut read after the release, and it must do so with the
  // read's own fields, never with a write that nobody requested (design review B2). Every clear
  // value is read back after each cut, and a tile cleared with the written index is read first,
  // so the response shows whether the clk domain used the unrequested value.
  task automatic write_after_register_reset(real period, input int tiles[8], output int unrequested,
                                            output int cut_reads);
    real normal_period;
    logic [31:0] data;
    logic [31:0] stray;
    logic [31:0] seen;
    int status;
    int length;
    int target;
    int source;
    int written;
    int variant_cuts;
    int new_responses;
    string field_time;
    bit changed;
    bit response_new;
    normal_period = clk_period;
    unrequested = 0;
    cut_reads = 0;
    clk_period = period;
    tick(4);

    // Time one read at this period
    register_read(0, data);
    length = registers.cycles_total;
    $display("cycle %0d: clk %0.2f ns: a register read takes %0d clk_reg cycles", cycle, period, length);

    for (int at_release = 0; at_release < 2; at_release++) begin
      written = 0;
      variant_cuts = 0;
      new_responses = 0;
      if (at_release) field_time = "release";
      else field_time = "reset";
      for (int shift = 0; shift < 5; shift++) begin
        for (int k = 0; k <= length + 2; k++) begin
          target = cut_reads % 8;
          source = (target + 4) % 8;
          stray = random_word();
          if (stray === model.clear_value[target]) stray = ~stray;

          // Start the read a few clk_reg cycles after a clk edge
          @(posedge clk);
          repeat (shift) @(negedge clk_reg);
          model.clear_value_begin(target, stray);

          // Cut the read k clk_reg edges after its request
          fork
            registers.transfer(0, source, '0, data, status);
            begin
              @(posedge reg_req);
              repeat (k) @(posedge clk_reg);
              #0.9;
              rst_reg_n = 1'b0;
              if (!at_release) registers.preset(1, target, stray);
              #16.0;
              rst_reg_n = 1'b1;
              if (at_release) registers.preset(1, target, stray);
            end
          join
          cut_reads++;
          variant_cuts++;
          if (status == registers.TIMED_OUT) begin
            fail($sformatf("clk %0.2f ns: register read cut at clk_reg edge %0d hung", period, k));
          end

          // Read a tile cleared with the write's index, then every clear value
          tick(4);
          read(tiles[target], k % 4);
          wait_idle("cleared read after rst_reg_n");
          response_new = model.clear_value_new_seen[target];
          if (response_new) new_responses++;
          model.clear_value_unknown(target);
          changed = 0;
          for (int i = 0; i < 8; i++) begin
            register_read(i, seen);
            if (i == target && seen === stray) begin
              changed = 1;
            end else if (seen !== model.clear_value[i]) begin
              fail($sformatf("clk %0.2f ns: clear value %0d reads %08h after a read cut at clk_reg edge %0d, expected %08h",
                             period, i, seen, k, model.clear_value[i]));
            end
          end
          if (changed != response_new) begin
            fail($sformatf("clk %0.2f ns: clear value %0d %s %08h, but a cleared read returned the %s value",
                           period, target, changed ? "took" : "kept", changed ? stray : model.clear_value[target],
                           response_new ? "unrequested" : "old"));
          end

          // Count the unrequested write and put the old value back
          if (changed) begin
            unrequested++;
            written++;
            $display("cycle %0d: clk %0.2f ns: unrequested write of %08h to clear value %0d, read cut at clk_reg edge %0d after a shift of %0d, fields set at the %s",
                     cycle, period, stray, target, k, shift, field_time);
            register_write(target, model.clear_value[target]);
          end
        end
      end
      $display("cycle %0d: clk %0.2f ns: fields set at the %s: %0d unrequested writes in %0d cut reads, %0d cleared reads with the unrequested value",
               cycle, period, field_time, written, variant_cuts, new_responses);
    end
    clk_period = normal_period;
    tick(8);
  endtask

  // Unrequested clear-value writes after rst_reg_n over a range of clk periods, outside
  // sign-off's list
  task automatic run_register_reset_write();
    real periods[8];
    real idle_periods[5];
    int tiles[8];
    int unrequested;
    int cut_reads;
    int total;
    int total_cuts;
    periods[0] = 0.68;
    periods[1] = 1.5;
    periods[2] = 2.0;
    periods[3] = 3.0;
    periods[4] = 4.0;
    periods[5] = 6.0;
    periods[6] = 12.0;
    periods[7] = 20.0;
    idle_periods[0] = 0.68;
    idle_periods[1] = 3.0;
    idle_periods[2] = 4.0;
    idle_periods[3] = 8.0;
    idle_periods[4] = 16.0;
    registers.timeout = 1000;

    // Set the clear values and clear one tile with each
    for (int i = 0; i < 8; i++) begin
      register_write(i, random_word());
      tiles[i] = fresh_tile();
      fast_clear(tiles[i], i);
    end
    wait_idle("tiles cleared with each index");

    total = 0;
    total_cuts = 0;
    foreach (periods[p]) begin
      write_after_register_reset(periods[p], tiles, unrequested, cut_reads);
      $display("cycle %0d: clk %0.2f ns: %0d unrequested writes in %0d register reads cut by rst_reg_n", cycle,
               periods[p], unrequested, cut_reads);
      $display("FIGURE unrequested_writes_%0dps %0d", int'(periods[p] * 1000.0), unrequested);
      total += unrequested;
      total_cuts += cut_reads;
    end
    if (total > 0) begin
      fail($sformatf("%0d unrequested clear-value writes in %0d register reads cut by rst_reg_n", total, total_cuts));
    end

    // Cut reads and writes with the idle inputs moving from the cut
    foreach (idle_periods[p]) begin
      idle_inputs_after_register_reset(idle_periods[p], unrequested, cut_reads);
      $display("cycle %0d: clk %0.2f ns: %0d unrequested writes in %0d register transfers cut by rst_reg_n with the idle inputs moving",
               cycle, idle_periods[p], unrequested, cut_reads);
      $display("FIGURE idle_input_writes_%0dps %0d", int'(idle_periods[p] * 1000.0), unrequested);
    end
    registers.timeout = 200;
  endtask

  // A start level left high by a finished run must not start another
  task automatic stale_start();
    int cycles;
    int tile;
    logic [26:0] status;
    run_mbist("stale start", cycles);
    $display("cycle %0d: MBIST run of %0d cycles, start level left high", cycle, cycles);

    pulse_block_reset(16, 0.35);
    wait_ports_open("rst_n with the start level high");
    tile = fresh_tile();
    full_write(tile, random_sector(), 3);
    wait_idle("tile after rst_n");
    watch_no_mbist(800, "rst_n with the start level high");
    read_tile(tile);
    wait_idle("tile after rst_n watch");

    pulse_tap_reset(20.0);
    tap.move(1'b0);
    watch_no_mbist(800, "trst_n after an MBIST run");
    read_tile(tile);
    wait_idle("tile after trst_n watch");
    tap_instruction(tap.IR_MBIST_STATUS);
    tap_status(status);
    if (status[2] !== 1'b0) fail("MBIST running after the stale-start resets");
  endtask

  task automatic poll_mbist_done(string where);
    logic [63:0] out;
    logic [26:0] status;
    int polls;
    tap_instruction(tap.IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap.shift_dr('0, 1, out);
      polls++;
      if (polls > 200) fatal($sformatf("%s: MBIST not done after %0d status reads", where, polls));
    end while (out[0] !== 1'b1);
    tap_status(status);
    if (status[1] !== 1'b1 || status[2] !== 1'b0 || status[26:3] !== '0) begin
      fail($sformatf("%s: MBIST status %07h, expected done and pass with no fail bit", where, status));
    end
  endtask

  // A TAP reset lets a running MBIST finish; a block reset stops it, and neither starts another
  task automatic resets_during_mbist();
    int tile;
    logic [26:0] status;
    tile = fresh_tile();
    full_write(tile, random_sector(), 1);
    wait_idle("before MBIST with trst_n");

    tap_start_level(1);
    mbist_update_cycle = tap.update_cycle;
    mbist_closed_run = 0;
    mbist_phase = 1;
    tick(1200);
    if (mbist_phase != 2) fail("ports not closed 1200 cycles after the MBIST start");
    pulse_tap_reset(20.0);
    tap.move(1'b0);
    poll_mbist_done("trst_n during MBIST");
    while (mbist_phase != 3) begin
      @(posedge clk);
      if (cycle - mbist_update_cycle > 20000) fatal("ports not open after MBIST with trst_n");
    end
    watch_no_mbist(600, "trst_n during MBIST");
    read_tile(tile);
    wait_idle("tile after MBIST with trst_n");

    full_write(tile, random_sector(), 2);
    wait_idle("before MBIST with rst_n");
    tap_start_level(1);
    mbist_update_cycle = tap.update_cycle;
    mbist_closed_run = 0;
    mbist_phase = 1;
    tick(1200);
    if (mbist_phase != 2) fail("ports not closed 1200 cycles after the second MBIST start");
    pulse_block_reset(16, 0.2);
    wait_ports_open("rst_n during MBIST");
    watch_no_mbist(800, "rst_n during MBIST");
    full_write(tile, random_sector(), 3);
    read_tile(tile);
    wait_idle("tile after MBIST with rst_n");
    tap_instruction(tap.IR_MBIST_STATUS);
    tap_status(status);
    if (status[2] !== 1'b0) fail("MBIST running after rst_n stopped it");
    tap_start_level(0);
  endtask

  // Register transfers cut by rst_reg_n at its minimum length. From the cut on, the requester keeps
  // reg_req low and changes reg_write, reg_index and reg_wdata every clk_reg cycle, as an idle
  // requester may, and 40 clk_reg cycles after the release every clear value is read back. A cut
  // read must leave every value as it was, and a cut write may change only its own register, to
  // its own value. The cuts are spread over the time to the acknowledge in steps of a multiple of
  // 0.4 ns from 0.3 ns after the request, so that none falls on a clk_reg edge.
  task automatic idle_inputs_after_register_reset(real period, output int unrequested, output int cuts);
    real normal_period;
    real step_ns;
    real delay_ns;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] seen;
    int status;
    int index;
    bit write;
    bit took;
    string kind_name;
    string note;
    string first_note;
    normal_period = clk_period;
    unrequested = 0;
    cuts = 0;
    clk_period = period;
    tick(4);

    // Time one read at this period
    register_read(0, data);
    step_ns = 0.4 * $ceil(registers.cycles_to_ack * 4.0 / 16.0);
    $display("cycle %0d: clk %0.2f ns: a register read is acknowledged after %0d clk_reg cycles, cuts %0.1f ns apart",
             cycle, period, registers.cycles_to_ack, step_ns);

    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 1;
      kind_name = write ? "write" : "read";
      for (int j = 0; j < 40; j++) begin
        index = j % 8;
        value = random_word();
        if (value === model.clear_value[index]) value = ~value;
        delay_ns = 0.3 + step_ns * j;
        if (write) model.clear_value_begin(index, value);

        // Start one to four clk edges after the last transfer, to vary the phase of the two clocks
        repeat (1 + j % 4) @(posedge clk);

        // Cut the transfer and move the idle inputs until 40 clk_reg cycles after the release
        fork
          registers.transfer(write, index, value, data, status);
          begin
            @(posedge reg_req);
            #(delay_ns);
            rst_reg_n = 1'b0;
            fork
              begin
                #16.0;
                rst_reg_n = 1'b1;
              end
              repeat (44) begin
                @(negedge clk_reg);
                registers.preset(chance(50), random_below(8), random_word());
              end
            join
          end
        join
        cuts++;
        if (status == registers.TIMED_OUT) begin
          fail($sformatf("clk %0.2f ns: register %s cut %0.1f ns after reg_req rose hung", period, kind_name,
                         delay_ns));
        end

        // Read every clear value back
        took = 0;
        for (int i = 0; i < 8; i++) begin
          register_read(i, seen);
          if (write && i == index && seen === value) begin
            took = 1;
          end else if (seen !== model.clear_value[i]) begin
            unrequested++;
            note = $sformatf("clk %0.2f ns: register %0d reads %08h after a %s of register %0d cut %0.1f ns after reg_req rose, expected %08h",
                             period, i, seen, kind_name, index, delay_ns, model.clear_value[i]);
            $display("cycle %0d: %s", cycle, note);
            if (unrequested == 1) first_note = note;
            register_write(i, model.clear_value[i]);
          end
        end
        if (write && status == registers.DONE && !took) begin
          fail($sformatf("clk %0.2f ns: register write acknowledged before rst_reg_n did not take effect", period));
        end
        if (write && took) model.clear_value_commit(index);
        else if (write) model.clear_value_unknown(index);
      end
    end
    if (unrequested > 0) begin
      fail($sformatf("%0d unrequested clear-value writes in %0d cut transfers, the first: %s", unrequested, cuts,
                     first_note));
    end
    clk_period = normal_period;
    tick(8);
  endtask

  // rst_n asserted 4 to 12 clk cycles before the falling tck edge in Update-DR of an MBIST_START
  // scan that raises the start level, and held for 16 to 20 clk cycles. The level rises at that
  // falling edge, inside the reset, so the start synchronizer and edge flops, held at one, see
  // no rising edge: the readies rise after the reset fill and no run starts.
  task automatic start_level_in_block_reset();
    int leads[5];
    int lengths[3];
    real fall_time;
    bit out;
    logic [26:0] status;
    int cycles;
    int started;
    bit ready_late;
    string ready_state_name;
    leads = '{4, 6, 8, 10, 11};
    lengths = '{16, 18, 20};
    started = 0;
    foreach (leads[b]) begin
      foreach (lengths[l]) begin
        tap_start_level(0);

        // Shift a one into MBIST_START and enter Update-DR
        tap.move(1'b1);
        tap.move(1'b0);
        tap.move(1'b0);
        tap.step(1'b1, 1'b1, out);
        tap.move(1'b1);
        fall_time = $realtime + 10.0;

        // Assert rst_n between leads[b] and leads[b] + 1 clk cycles ahead of the falling edge
        fork
          tap.move(1'b0);
          begin
            #(fall_time - (leads[b] + 1.3) * clk_period - $realtime);
            pulse_block_reset(lengths[l], 0.3);
          end
        join

        // Check the readies after the reset fill, then the status
        while (cycle < fill_end_edge + 8) @(posedge clk);
        ready_late = sampled_request_ready !== 1'b1 || sampled_eviction_ready !== 1'b1;
        while (sampled_request_ready !== 1'b1 || sampled_eviction_ready !== 1'b1) begin
          @(posedge clk);
          if (cycle > fill_end_edge + 20000) fatal("readies not open 20000 cycles after the reset fill");
        end
        if (!ready_late) watch_no_mbist(200, "rst_n at the Update-DR of the MBIST start");
        tap_instruction(tap.IR_MBIST_STATUS);
        tap_status(status);
        ready_state_name = ready_late ? "low" : "high";
        if (ready_late || status[2:0] !== 3'b000) begin
          started++;
          fail($sformatf("rst_n %0d clk cycles before the Update-DR falling edge for %0d cycles: readies %s 264 cycles after the release, MBIST_STATUS %07h, so a run started",
                         leads[b], lengths[l], ready_state_name, status));
        end
      end
    end
    $display("cycle %0d: %0d runs started in 15 block resets around the Update-DR of the MBIST start", cycle, started);

    // Only a new rising level starts a run
    tap_start_level(0);
    run_mbist("MBIST after the resets at Update-DR", cycles);
    tap_start_level(0);
  endtask

  // rst_n alone for 17 clk cycles, falling from the end of an MBIST_STATUS IR scan to two tck
  // cycles later, before Capture-DR, in steps of 2 ns, each after a passing run. The status must
  // read done low, or done with pass and no fail bit.
  task automatic status_across_block_reset();
    logic [26:0] status;
    int cycles;
    int wrong;
    real scan_end;
    real fall_ns;
    wrong = 0;
    for (int step = 0; step < 40; step += 2) begin
      run_mbist("MBIST before rst_n at the status capture", cycles);
      tap_start_level(0);
      tap_instruction(tap.IR_MBIST_STATUS);
      scan_end = $realtime;
      fork
        tap_status(status);
        begin
          #(1.0 * step);
          assert_block_reset(0.3);
          fall_ns = $realtime - scan_end;
          repeat (16) @(posedge clk);
          release_block_reset(0.3);
        end
      join
      if (status[0] === 1'b1 && (status[1] !== 1'b1 || status[26:3] !== '0)) begin
        wrong++;
        fail($sformatf("rst_n %0.1f ns after the MBIST_STATUS IR scan: status captured %07h, done without pass",
                       fall_ns, status));
      end
      wait_ports_open("rst_n at the MBIST status capture");
    end
    $display("cycle %0d: %0d of 20 status reads across rst_n showed done without pass", cycle, wrong);
  endtask

  task automatic run_resets();
    for (int i = 1; i <= 6; i++) register_write(i, random_word());
    choose_hot_tiles(6);

    $display("cycle %0d: rst_n alone in traffic", cycle);
    block_reset_in_traffic(0.10);
    for (int i = 1; i <= 6; i++) register_write(i, random_word());
    block_reset_in_traffic(0.27);
    block_reset_in_traffic(0.41);
    for (int i = 1; i <= 6; i++) register_write(i, random_word());

    $display("cycle %0d: rst_reg_n alone in traffic", cycle);
    register_reset_in_traffic(0);
    register_reset_in_traffic(1);

    $display("cycle %0d: trst_n alone in traffic", cycle);
    tap_reset_in_traffic();
    $display("cycle %0d: trst_n with tck stopped", cycle);
    tap_reset_with_clock_stopped();

    $display("cycle %0d: all resets together", cycle);
    all_resets_together();

    $display("cycle %0d: rst_n in scan mode", cycle);
    block_reset_in_scan_mode();
    for (int i = 1; i <= 6; i++) register_write(i, random_word());

    $display("cycle %0d: resets across a register write", cycle);
    resets_across_register_transfer();

    $display("cycle %0d: rst_reg_n at a register acknowledge", cycle);
    register_reset_after_acknowledge();

    $display("cycle %0d: rst_reg_n during a register read with clk at 12 ns", cycle);
    read_after_register_reset(12.0, 8.3, 30, 2);
    $display("cycle %0d: rst_reg_n during a register read with clk at 20 ns", cycle);
    read_after_register_reset(20.0, 24.3, 30, 3);

    $display("cycle %0d: stale MBIST start", cycle);
    stale_start();

    $display("cycle %0d: resets during MBIST", cycle);
    tap.move(1'b0);
    resets_during_mbist();

    $display("cycle %0d: rst_n around the Update-DR of the MBIST start", cycle);
    start_level_in_block_reset();
    $display("cycle %0d: rst_n around the capture of MBIST_STATUS", cycle);
    status_across_block_reset();
  endtask

  // Hazards

  task automatic op_pairs();
    int tile;
    for (int state = 0; state < 3; state++) begin
      for (int first = 0; first < 5; first++) begin
        for (int second = 0; second < 5; second++) begin
          tile = fresh_tile();
          prepare_tile(tile, state);
          wait_idle("pair preparation");
          issue_pair(first, tile, second, tile);
          wait_idle($sformatf("%s then %s on a %s tile", op_name(first), op_name(second), state_name(state)));
          read_tile(tile);
          wait_idle("pair read back");
          check_l2_tile(tile, $sformatf("%s then %s on a %s tile", op_name(first), op_name(second),
                                        state_name(state)));
        end
      end
    end
    $display("cycle %0d: 75 operation pairs on one tile done", cycle);
  endtask

  task automatic shared_word_pairs();
    int base;
    int first_tile;
    int second_tile;
    int tiles[4];
    for (int first = 0; first < 5; first++) begin
      for (int second = 0; second < 5; second++) begin
        base = fresh_tile() & 12'hFFF;
        first_tile = base | (random_below(4) << 12);
        second_tile = first_tile ^ ((1 + random_below(3)) << 12);
        prepare_tile(first_tile, random_below(3));
        prepare_tile(second_tile, random_below(3));
        wait_idle("shared word preparation");
        issue_pair(first, first_tile, second, second_tile);
        wait_idle("shared word pair");
        read_tile(first_tile);
        read_tile(second_tile);
        wait_idle("shared word read back");
        check_l2_tile(first_tile, "shared word pair");
        check_l2_tile(second_tile, "shared word pair");
      end
    end

    // All four tiles of a word in consecutive cycles
    for (int n = 0; n < 10; n++) begin
      base = fresh_tile() & 12'hFFF;
      for (int i = 0; i < 4; i++) begin
        tiles[i] = base | (i << 12);
        prepare_tile(tiles[i], random_below(3));
      end
      wait_idle("word preparation");
      for (int i = 0; i < 8; i++) begin
        operation(random_below(4), tiles[i % 4], cycle + 4 + i);
      end
      wait_idle("word run");
      for (int i = 0; i < 4; i++) read_tile(tiles[i]);
      wait_idle("word read back");
      for (int i = 0; i < 4; i++) check_l2_tile(tiles[i], "word run");
    end
    $display("cycle %0d: tiles sharing a metadata word done", cycle);
  endtask

  // Two requests to one metadata word with a request to another bank between them, so that the
  // second reads the macro before the first one's write lands there
  task automatic shared_word_gaps();
    int first_tile;
    int second_tile;
    int other_tile;
    longint start;
    for (int first = FULL_WRITE; first <= FAST_CLEAR; first++) begin
      for (int second = READ; second <= FAST_CLEAR; second++) begin
        for (int sibling = 0; sibling < 2; sibling++) begin
          first_tile = fresh_tile();
          second_tile = sibling ? first_tile ^ ((1 + random_below(3)) << 12) : first_tile;
          other_tile = first_tile ^ (1 + random_below(15));
          prepare_tile(first_tile, random_below(3));
          if (sibling) prepare_tile(second_tile, random_below(3));
          wait_idle("word gap preparation");
          start = cycle + 4;
          operation(first, first_tile, start);
          read(other_tile, random_below(4), start + 1);
          operation(second, second_tile, start + 2);
          wait_idle("word gap");
          read_tile(first_tile);
          if (sibling) read_tile(second_tile);
          wait_idle("word gap read back");
          check_l2_tile(first_tile, "requests to one word with another between");
          if (sibling) check_l2_tile(second_tile, "requests to one word with another between");
        end
      end
    end
    $display("cycle %0d: requests to one word with another between done", cycle);
  endtask

  task automatic four_masked_writes();
    int tile;
    int sector;
    longint start;
    for (int state = 0; state < 2; state++) begin
      for (int variant = 0; variant < 3; variant++) begin
        tile = fresh_tile();
        prepare_tile(tile, state);
        wait_idle("four writes preparation");
        beats_by_tile.delete(tile);
        start = cycle + 4;
        for (int k = 0; k < 4; k++) begin
          sector = variant == 0 ? k : variant == 1 ? 2 : random_below(4);
          masked_write(tile, sector, random_mask(), random_sector(), start + k);
        end
        wait_idle("four masked writes");
        $display("cycle %0d: four masked writes to %s tile %s gave %0d write beats", cycle, state_name(state),
                 hex_tile(tile), beats_by_tile.exists(tile) ? beats_by_tile[tile] : 0);
        read_tile(tile);
        wait_idle("four writes read back");
        check_l2_tile(tile, $sformatf("four masked writes to a %s tile", state_name(state)));
      end
    end
    $display("cycle %0d: four masked writes to cleared and compressed tiles done", cycle);
  endtask

  // Masked writes to one tile at every gap, so that one joins its slot as the merge unit writes it
  task automatic masked_write_gaps();
    int tile;
    longint start;
    for (int state = 0; state < 2; state++) begin
      for (int gap = 1; gap <= 24; gap++) begin
        tile = fresh_tile();
        prepare_tile(tile, state);
        wait_idle("masked write gap preparation");
        start = cycle + 4;
        masked_write(tile, random_below(4), random_mask(), random_sector(), start);
        masked_write(tile, random_below(4), random_mask(), random_sector(), start + gap);
        wait_idle("masked writes at a gap", 2000);
        read_tile(tile);
        wait_idle("masked write gap read back");
        check_l2_tile(tile, $sformatf("masked writes %0d cycles apart on a %s tile", gap, state_name(state)));
      end
    end
    $display("cycle %0d: masked write pairs at gaps of 1 to 24 cycles done", cycle);

    // Repeat the gaps around the one that brings the second write to D as the merge unit writes
    // the tile (5 cycles after a clear fill, 24 after a decode at the bench's L2 latency) on every
    // slot. The window of five gaps keeps that edge covered when the pipeline moves by a cycle or
    // two. Slots are handed out in turn, so 64 expansions in a row reach each one.
    for (int state = 0; state < 2; state++) begin
      for (int gap = (state == 0 ? 3 : 22); gap <= (state == 0 ? 7 : 26); gap++) begin
        for (int n = 0; n < 64; n++) begin
          tile = fresh_tile();
          prepare_tile(tile, state);
          wait_idle("slot round preparation");
          start = cycle + 4;
          masked_write(tile, random_below(4), random_mask(), random_sector(), start);
          masked_write(tile, random_below(4), random_mask(), random_sector(), start + gap);
          wait_idle("masked write joining at the tile write", 2000);
          check_l2_tile(tile, $sformatf("masked writes %0d cycles apart on a %s tile, round %0d", gap,
                                        state_name(state), n));
        end
      end
    end
    $display("cycle %0d: masked writes around the tile write on every slot done", cycle);
  endtask

  // An expansion drain must not pass an older write beat of its tile still in the write queue.
  // Two beats of other tiles go first while l2_wr_ready is low, so the older beat waits in the
  // queue behind the output register when the drain arrives. Every round queues three entries,
  // so eight rounds in a row put the older beat in each of the eight queue entries.
  task automatic drain_behind_queued_write();
    int tile;
    bit forward;
    string where;
    for (int round = 0; round < 16; round++) begin
      forward = round[0];
      tile = (fresh_tile() & ~14'h0002) | (round[3] ? 14'h0002 : 14'h0000);
      if (forward) begin
        fast_clear(tile, 1 + random_below(6));
        masked_write(tile, random_below(4), random_mask(), random_sector());
        wait_idle("drain order preparation");
      end

      // Queue the older beat, then clear the tile and expand it again
      write_hold = 1;
      full_write(fresh_tile(), random_sector(), random_below(8));
      full_write(fresh_tile(), random_sector(), random_below(8));
      if (forward) masked_write(tile, random_below(4), random_mask(), random_sector());
      else full_write(tile, random_sector(), random_below(8));
      fast_clear(tile, 1 + random_below(6));
      masked_write(tile, random_below(4), random_mask(), random_sector());
      tick(80);
      write_hold = 0;

      where = $sformatf("drain of tile %s behind its %s", hex_tile(tile), forward ? "forward" : "full write");
      wait_idle(where);
      read_tile(tile);
      wait_idle("drain order read back");
      check_l2_tile(tile, where);
    end
    $display("cycle %0d: drains behind queued write beats done", cycle);
  endtask

  task automatic reads_after_writes();
    int tile;
    int sector;
    for (int state = 0; state < 3; state++) begin
      for (int op = FULL_WRITE; op <= FAST_CLEAR; op++) begin
        tile = fresh_tile();
        sector = random_below(4);
        prepare_tile(tile, state);
        wait_idle("read after write preparation");
        if (op == MASKED_WRITE) masked_write(tile, sector, random_mask(), random_sector(), cycle + 4);
        else operation(op, tile, cycle + 4);
        read(tile, sector, cycle + 5);
        wait_idle("read after write");
        check_l2_tile(tile, "read after write");
      end
    end
    $display("cycle %0d: reads right after writes done", cycle);
  endtask

  // An all-zero mask still expands a cleared or compressed tile and still forwards to an expanded one
  task automatic zero_mask_writes();
    int tile;
    for (int state = 0; state < 3; state++) begin
      tile = fresh_tile();
      prepare_tile(tile, state);
      wait_idle("zero mask preparation");
      beats_by_tile.delete(tile);
      masked_write(tile, random_below(4), 64'h0, random_sector());
      wait_idle("zero-mask masked write");
      $display("cycle %0d: zero-mask write to %s tile %s gave %0d write beats", cycle, state_name(state),
               hex_tile(tile), beats_by_tile.exists(tile) ? beats_by_tile[tile] : 0);
      read_tile(tile);
      wait_idle("zero mask read back");
      check_l2_tile(tile, $sformatf("zero-mask write to a %s tile", state_name(state)));
    end
  endtask

  task automatic register_port_checks();
    int tiles[4];
    for (int i = 0; i < 8; i++) register_write(i, random_word());
    for (int i = 0; i < 8; i++) register_check(i, "register read back");

    // Rewrite a clear value while reads of its tiles stream
    for (int i = 0; i < 4; i++) begin
      tiles[i] = fresh_tile();
      fast_clear(tiles[i], 2);
    end
    wait_idle("rewrite preparation");
    for (int n = 0; n < 400; n++) read(tiles[n % 4], n % 4);
    tick(40);
    register_write(2, random_word());
    wait_idle("clear value rewritten in use");
    register_check(2, "clear value rewritten in use");
    $display("cycle %0d: register port done", cycle);
  endtask

  task automatic tap_checks();
    logic [3:0] codes[7];
    logic [63:0] pattern;
    logic [63:0] out;
    logic [26:0] status;
    tap.reset_by_tms();
    tap_check_idcode("IDCODE from Test-Logic-Reset");
    tap_instruction(tap.IR_IDCODE);
    tap_check_idcode("IDCODE instruction");
    codes[0] = 4'b1111;
    codes[1] = 4'b0000;
    codes[2] = 4'b0011;
    codes[3] = 4'b0101;
    codes[4] = 4'b1010;
    codes[5] = 4'b1100;
    codes[6] = 4'b1110;
    foreach (codes[i]) begin
      tap_instruction(codes[i]);
      pattern = {random_word(), random_word()};
      tap.shift_dr(pattern, 25, out);
      if (out[0] !== 1'b0 || out[24:1] !== pattern[23:0]) begin
        fail($sformatf("instruction %b does not act as BYPASS (shifted %06h, got %07h)", codes[i], pattern[23:0],
                       out[24:0]));
      end
    end
    tap_instruction(tap.IR_MBIST_STATUS);
    tap_status(status);
    if (status[2] !== 1'b0) fail("MBIST running in the TAP checks");
    tap_instruction(tap.IR_IDCODE);
    $display("cycle %0d: TAP instructions done", cycle);
  endtask

  // Shift a data register in pieces, pausing between them, and go on to Update-DR from Exit2-DR
  task automatic tap_paused_dr(logic [63:0] data_in, int pieces[$], output logic [63:0] data_out);
    bit out;
    int position;
    data_out = '0;
    position = 0;
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    foreach (pieces[p]) begin
      for (int i = 0; i < pieces[p]; i++) begin
        tap.step(i == pieces[p] - 1, data_in[position], out);
        data_out[position] = out;
        position++;
      end

      // Wait in Pause-DR with tdi moving, which must shift nothing
      tap.step(1'b0, 1'b1, out);
      repeat (2 + p) tap.step(1'b0, chance(50), out);
      tap.move(1'b1);
      if (p < pieces.size() - 1) tap.move(1'b0);
    end
    tap.move(1'b1);
    tap.move(1'b0);
  endtask

  // IEEE 1149.1 paths the plain scans do not take: Pause, Exit2 and scans of no length
  task automatic tap_pause_checks();
    logic [63:0] out;
    logic [3:0] captured;
    logic [3:0] code;
    logic [26:0] status;
    bit bit_out;
    int pieces[$];

    // Shift IDCODE in three pieces with two pauses
    tap_instruction(tap.IR_IDCODE);
    pieces = '{10, 12, 10};
    tap_paused_dr('0, pieces, out);
    if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE shifted across Pause-DR reads %08h", out[31:0]));

    // Shift BYPASS in two pieces; the register stays one bit long across the pause
    tap_instruction(tap.IR_BYPASS);
    pieces = '{7, 9};
    tap_paused_dr(64'h5A3C, pieces, out);
    if (out[0] !== 1'b0 || out[15:1] !== 15'h5A3C) begin
      fail($sformatf("BYPASS across Pause-DR shifted %04h, expected %04h", out[15:0], {15'h5A3C, 1'b0}));
    end

    // Load IDCODE through Shift-IR in two pieces, pausing in Pause-IR twice
    code = tap.IR_IDCODE;
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap.step(i == 1 || i == 3, code[i], bit_out);
      captured[i] = bit_out;
      if (i == 1 || i == 3) begin
        repeat (3) tap.step(1'b0, chance(50), bit_out);
        tap.move(1'b1);
        tap.move(i == 3);
      end
    end
    tap.move(1'b0);
    if (captured[1:0] !== 2'b01) fail($sformatf("IR capture across Pause-IR %b, expected xx01", captured));
    tap_check_idcode("IDCODE loaded across Pause-IR");

    // An IR scan of no length updates the instruction with the value captured in Capture-IR
    tap.shift_ir(tap.IR_BYPASS, captured);
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    case (captured)
      tap.IR_IDCODE: tap_check_idcode("IR scan of no length");
      tap.IR_MBIST_STATUS: begin
        tap_status(status);
        if (status[2] !== 1'b0) fail("IR scan of no length: MBIST running");
      end
      default: begin
        tap.shift_dr(64'h1, 2, out);
        if (out[1:0] !== 2'b10) fail($sformatf("IR scan of no length after a capture of %b did not select BYPASS", captured));
      end
    endcase
    $display("cycle %0d: IR scan of no length selected the captured code %b", cycle, captured);

    // A DR scan of no length on MBIST_START keeps the start level low
    tap_instruction(tap.IR_MBIST_START);
    tap.move(1'b1);
    tap.move(1'b0);
    tap.move(1'b1);
    tap.move(1'b1);
    tap.move(1'b0);
    watch_no_mbist(600, "MBIST_START scan of no length");
    tap_instruction(tap.IR_MBIST_STATUS);
    tap_status(status);
    if (status[2] !== 1'b0) fail("MBIST running after an MBIST_START scan of no length");
    tap_instruction(tap.IR_IDCODE);
    $display("cycle %0d: TAP pause and zero-length scans done", cycle);
  endtask

  task automatic back_pressure();
    int tiles[$];
    int tile;
    longint accepted_before;

    // Write channel stopped: slots fill with expansions that cannot drain
    write_hold = 1;
    for (int i = 0; i < 80; i++) begin
      tile = fresh_tile();
      tiles.push_back(tile);
      masked_write(tile, random_below(4), random_mask(), random_sector());
      if (i % 8 == 0) read(tile, random_below(4));
    end
    accepted_before = accepted_requests;
    tick(600);
    $display("cycle %0d: %0d of 90 requests taken with l2_wr_ready low", cycle, accepted_requests - accepted_before);
    write_hold = 0;
    wait_idle("l2_wr_ready released");

    // Read channel stopped
    tiles.delete();
    for (int i = 0; i < 24; i++) begin
      tile = fresh_tile();
      tiles.push_back(tile);
      prepare_tile(tile, i % 2 == 0 ? STATE_EXPANDED : STATE_COMPRESSED);
    end
    wait_idle("read back-pressure preparation");
    read_hold = 1;
    foreach (tiles[i]) begin
      read(tiles[i], random_below(4));
      if (i % 2 == 1) masked_write(tiles[i], random_below(4), random_mask(), random_sector());
      read(tiles[i], random_below(4));
    end
    tick(400);
    read_hold = 0;
    wait_idle("l2_rd_ready released");

    // Slow returns
    return_latency = 90;
    tiles.delete();
    for (int i = 0; i < 24; i++) begin
      tile = fresh_tile();
      tiles.push_back(tile);
      prepare_tile(tile, i % 2 == 0 ? STATE_EXPANDED : STATE_COMPRESSED);
    end
    wait_idle("slow return preparation");
    foreach (tiles[i]) begin
      read(tiles[i], random_below(4));
      if (i % 2 == 1) masked_write(tiles[i], random_below(4), random_mask(), random_sector());
      read(tiles[i], random_below(4));
    end
    wait_idle("slow returns");
    return_latency = 4;

    // Responses held
    response_hold = 1;
    foreach (tiles[i]) begin
      read(tiles[i], random_below(4));
      read(fresh_tile(), random_below(4));
    end
    tick(300);
    response_hold = 0;
    wait_idle("rop_rsp_ready released");

    // Random readies on every channel
    set_readies(50, 40, 40, 4, 12);
    choose_hot_tiles(8);
    start_traffic(400);
    wait_traffic();
    wait_idle("random back-pressure");
    set_readies(100, 100, 100, 4, 0);
    $display("cycle %0d: back-pressure cases done", cycle);
  endtask

  // Keep all 64 slots busy with expansions that drain at a random write rate, so that slots
  // retire in every cycle relative to the allocations waiting for them, the last free slot included
  task automatic slot_pool_saturated();
    int tiles[$];
    int tile;
    longint accepted_before;
    for (int i = 0; i < 320; i++) begin
      tile = fresh_tile();
      tiles.push_back(tile);
      if (i % 4 == 3) full_write(tile, random_sector(), random_below(8));
    end
    wait_idle("saturated slot preparation");

    set_readies(100, 45, 100, 4, 3);
    accepted_before = accepted_requests;
    foreach (tiles[i]) begin
      masked_write(tiles[i], random_below(4), random_mask(), random_sector());
      if (i % 5 == 0) read(tiles[i], random_below(4));
    end
    wait_idle("saturated slots");
    set_readies(100, 100, 100, 4, 0);
    $display("cycle %0d: %0d requests through a full slot pool", cycle, accepted_requests - accepted_before);
    foreach (tiles[i]) if (i % 8 == 0) read_tile(tiles[i]);
    wait_idle("saturated slot read back");
    foreach (tiles[i]) check_l2_tile(tiles[i], "expansions through a full slot pool");
  endtask

  // Expand 64 tiles from an idle block, so that every slot is taken once, and have a read and then
  // a masked write of the same sector join each slot while its decode still fills it. The read
  // waits in the access queue and must not see the later write.
  task automatic joins_during_fill();
    int tiles[64];
    int sector;
    foreach (tiles[i]) begin
      tiles[i] = fresh_tile();
      full_write(tiles[i], random_sector(), random_below(8));
    end
    wait_idle("fill join preparation");

    set_readies(100, 100, 100, 12, 0);
    foreach (tiles[i]) begin
      sector = random_below(4);
      masked_write(tiles[i], random_below(4), random_mask(), random_sector());
      read(tiles[i], sector);
      masked_write(tiles[i], sector, random_mask() | 64'h1, random_sector());
    end
    wait_idle("joins during fill");
    set_readies(100, 100, 100, 4, 0);
    foreach (tiles[i]) if (i % 4 == 0) read_tile(tiles[i]);
    wait_idle("fill join read back");
    foreach (tiles[i]) check_l2_tile(tiles[i], "read and masked write joining a filling slot");
    $display("cycle %0d: joins during fill done on 64 slots", cycle);
  endtask

  // Writes queued behind L2 reads of their own tile that the L2 has not taken yet. Each round
  // holds four reads, each followed by a full write of its tile, so a write entry waits on a read
  // entry at a fixed distance in the two queues. A lone read after every second round moves the
  // distance on by one, so that the 16 rounds pair every write entry with every read entry.
  task automatic writes_behind_held_reads();
    int tiles[4];
    int lone;
    foreach (tiles[i]) begin
      tiles[i] = fresh_tile();
      prepare_tile(tiles[i], STATE_EXPANDED);
    end
    lone = fresh_tile();
    prepare_tile(lone, STATE_EXPANDED);
    wait_idle("held read preparation");

    for (int round = 0; round < 16; round++) begin
      read_hold = 1;
      foreach (tiles[i]) begin
        read(tiles[i], random_below(4));
        full_write(tiles[i], random_sector(), random_below(8));
      end
      if (round % 2 == 1) read(lone, random_below(4));
      tick(60);
      read_hold = 0;
      wait_idle("writes behind held reads");
    end
    foreach (tiles[i]) read_tile(tiles[i]);
    wait_idle("held read read back");
    foreach (tiles[i]) check_l2_tile(tiles[i], "write behind a held L2 read");
    $display("cycle %0d: writes behind held L2 reads done", cycle);
  endtask

  // Writes queued behind reads of their own tile, where the L2 takes the reads while l2_wr_ready
  // is still low. A lead write holds the write register, so no write can be loaded at the edge
  // that takes its read, and its wait must clear when the read entry is taken. Queue entries are
  // counted at the ports. Each L2 read is one read entry, and each write beat that leaves a byte
  // disabled is one write entry. The 16 rounds pair every write entry with every read entry.
  task automatic writes_behind_taken_reads();
    int tiles[4];
    int lead;
    int spare;
    int read_start;
    int write_start;
    int pad;
    int stuck;
    longint accepted_target;
    longint read_target;
    longint write_target;
    longint start;
    foreach (tiles[i]) begin
      tiles[i] = fresh_tile();
      prepare_tile(tiles[i], STATE_EXPANDED);
    end
    lead = fresh_tile();
    spare = fresh_tile();
    prepare_tile(spare, STATE_EXPANDED);
    wait_idle("taken read preparation");

    for (int round = 0; round < 16; round++) begin
      read_start = round < 8 ? 0 : 4;
      write_start = (read_start + round) % 8;

      // Step both queues to the round's first entries
      pad = int'((64 + read_start - read_entries % 8) % 8);
      repeat (pad) read(spare, random_below(4));
      pad = int'((64 + write_start - 1 - write_entries % 8) % 8);
      repeat (pad) full_write(lead, random_sector(), random_below(8));
      wait_idle("queue entry steps");
      if (read_entries % 8 != read_start || (write_entries + 1) % 8 != write_start) begin
        fatal($sformatf("round %0d: queues at read entry %0d and write entry %0d, wanted %0d and %0d", round,
                        read_entries % 8, write_entries % 8, read_start, (write_start + 7) % 8));
      end

      // Queue the lead write and the read and write pairs with both L2 channels stopped
      read_hold = 1;
      write_hold = 1;
      accepted_target = accepted_requests + 9;
      full_write(lead, random_sector(), random_below(8));
      foreach (tiles[i]) begin
        read(tiles[i], random_below(4));
        full_write(tiles[i], random_sector(), random_below(8));
      end
      start = cycle;
      while (accepted_requests < accepted_target) begin
        tick(1);
        if (cycle - start > 200) fatal($sformatf("round %0d: requests not taken with both L2 channels stopped", round));
      end
      tick(16);

      // Let the L2 take the four reads while the lead write still holds the write register
      read_target = read_entries + 4;
      read_hold = 0;
      start = cycle;
      while (read_entries < read_target) begin
        tick(1);
        if (cycle - start > 64) fatal($sformatf("round %0d: held reads not taken after l2_rd_ready rose", round));
      end
      tick(4);

      // Check that every write follows once the write channel opens, and after its own read
      write_target = write_entries + 5;
      write_hold = 0;
      start = cycle;
      while (write_entries < write_target) begin
        tick(1);
        if (cycle - start > 64) begin
          stuck = 4 - int'(write_target - write_entries);
          fatal($sformatf("round %0d: write of tile %s in write entry %0d not sent 64 cycles after l2_wr_ready rose, though its read in read entry %0d was taken at edge %0d",
                          round, hex_tile(tiles[stuck]), (write_start + stuck) % 8, read_start + stuck,
                          read_edge_by_tile[tiles[stuck]]));
        end
      end
      foreach (tiles[i]) begin
        if (write_edge_by_tile[tiles[i]] <= read_edge_by_tile[tiles[i]]) begin
          fail($sformatf("round %0d: write of tile %s in write entry %0d accepted at edge %0d, not after its read in read entry %0d at edge %0d",
                         round, hex_tile(tiles[i]), (write_start + i) % 8, write_edge_by_tile[tiles[i]], read_start + i,
                         read_edge_by_tile[tiles[i]]));
        end
      end
      wait_idle("writes behind taken reads");
      $display("cycle %0d: round %0d: writes in entries %0d to %0d sent after reads in entries %0d to %0d", cycle, round,
               write_start, (write_start + 3) % 8, read_start, read_start + 3);
    end
    foreach (tiles[i]) read_tile(tiles[i]);
    wait_idle("taken read read back");
    foreach (tiles[i]) check_l2_tile(tiles[i], "write behind a taken L2 read");
    $display("cycle %0d: writes behind taken L2 reads done", cycle);
  endtask

  // Fill the staging access queue: reads and masked writes of staged tiles while nothing drains
  task automatic staged_access_burst();
    int tiles[$];
    int tile;
    for (int round = 0; round < 3; round++) begin
      tiles.delete();
      for (int i = 0; i < 24; i++) begin
        tile = fresh_tile();
        tiles.push_back(tile);
        prepare_tile(tile, i % 3 == 0 ? STATE_COMPRESSED : STATE_CLEARED);
      end
      wait_idle("staged access preparation");

      // Stage every tile, then queue serves and merges against the complete slots
      write_hold = 1;
      foreach (tiles[i]) masked_write(tiles[i], random_below(4), random_mask(), random_sector());
      tick(300);
      for (int n = 0; n < 120; n++) begin
        tile = tiles[random_below(tiles.size())];
        if (chance(60)) read(tile, random_below(4));
        else masked_write(tile, random_below(4), random_mask(), random_sector());
      end
      tick(400);
      write_hold = 0;
      wait_idle("staged access burst");
      foreach (tiles[i]) check_l2_tile(tiles[i], "staged access burst");
    end
    $display("cycle %0d: staged access bursts done", cycle);
  endtask

  task automatic mbist_in_traffic();
    int cycles;
    int marked[$];
    int tile;
    int outstanding;

    // Tiles outside the traffic that must come back cleared
    for (int i = 0; i < 12; i++) begin
      tile = fresh_tile();
      marked.push_back(tile);
      prepare_tile(tile, i % 3);
    end
    wait_idle("MBIST traffic preparation");

    // Slow returns keep L2 reads outstanding when the start arrives
    choose_hot_tiles(8);
    set_readies(100, 100, 100, 40, 0);
    start_traffic(100000);
    fork
      begin
        tick(400);
        outstanding = return_queue.size();
      end
      run_mbist("MBIST in traffic", cycles);
    join
    $display("cycle %0d: %0d L2 returns outstanding around the MBIST start", cycle, outstanding);
    stop_traffic();
    tap_start_level(0);
    set_readies(100, 100, 100, 4, 0);
    wait_idle("traffic after MBIST");
    foreach (marked[i]) read_tile(marked[i]);
    wait_idle("marked tiles after MBIST");
    $display("cycle %0d: MBIST in traffic done", cycle);
  endtask

  task automatic run_hazards();
    int tile;

    // An eviction and a request in one cycle right after reset: the eviction goes first
    tile = 14'h0456;
    evict(tile, cycle + 4);
    masked_write(tile, 1, random_mask(), random_sector(), cycle + 4);
    wait_idle("eviction and request in one cycle");
    read_tile(tile);
    wait_idle("eviction and request read back");
    check_l2_tile(tile, "eviction and request in one cycle");

    for (int i = 1; i <= 6; i++) register_write(i, random_word());
    op_pairs();
    shared_word_pairs();
    shared_word_gaps();
    four_masked_writes();
    masked_write_gaps();
    drain_behind_queued_write();
    reads_after_writes();
    zero_mask_writes();
    register_port_checks();
    tap_checks();
    tap_pause_checks();
    back_pressure();
    writes_behind_held_reads();
    writes_behind_taken_reads();
    joins_during_fill();
    slot_pool_saturated();
    staged_access_burst();
    mbist_in_traffic();
  endtask

  // Constrained-random traffic

  task automatic run_random();
    for (int i = 0; i < 7; i++) register_write(i, random_word());
    choose_hot_tiles(10);
    traffic_eviction_pct = 15;
    traffic_gap_pct = 10;

    set_readies(90, 85, 85, 4, 6);
    start_traffic(1500);
    wait_traffic();
    $display("cycle %0d: random traffic, light back-pressure, done", cycle);

    set_readies(60, 50, 60, 4, 20);
    start_traffic(1500);
    wait_traffic();
    $display("cycle %0d: random traffic, heavy back-pressure, done", cycle);

    set_readies(100, 100, 100, 4, 0);
    traffic_gap_pct = 0;
    start_traffic(1000);
    wait_traffic();
    $display("cycle %0d: random traffic, no back-pressure, done", cycle);
  endtask
