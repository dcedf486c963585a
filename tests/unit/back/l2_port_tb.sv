// L2 port ordering testbench

module l2_port_tb;
  import ztm_pkg::*;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            accept_enable;
  logic            fill_done;
  read_command_t   read_command;
  write_command_t  write_command;
  logic [3:0]      read_available;
  logic [4:0]      tag_available;
  logic [3:0]      write_available;
  logic [2:0]      read_a_pointer;
  logic [575:0]    read_a_data;
  logic            free_a;
  logic            drain_valid;
  logic [13:0]     drain_tile;
  logic            drain_evict;
  logic [2047:0]   drain_data;
  logic            drain_space;
  logic            evict_valid;
  logic [13:0]     evict_tile;
  logic            evict_advance;
  logic            l2_response_valid;
  logic [511:0]    l2_response_data;
  logic            job_valid;
  logic            job_ready;
  logic [511:0]    job_payload;
  logic [2:0]      job_format;
  logic            job_expand;
  logic [5:0]      job_slot;
  logic [1:0]      job_sector;
  logic            l2_wr_valid;
  logic            l2_wr_ready;
  logic [13:0]     l2_wr_tile;
  logic            l2_wr_half;
  logic            l2_wr_evict;
  logic [1023:0]   l2_wr_data;
  logic [127:0]    l2_wr_byte_enable;
  logic            l2_rd_valid;
  logic            l2_rd_ready;
  logic [13:0]     l2_rd_tile;
  logic [1:0]      l2_rd_sector;
  logic            l2_ret_valid;
  logic            l2_ret_ready;
  logic [511:0]    l2_ret_data;
  logic            l2_evict_valid;
  logic            l2_evict_ready;
  logic [13:0]     l2_evict_tile;
  logic            idle;

  ztm_l2_port u_dut (.*, .scan_en(1'b0));

  always #5 clk = !clk;

  // expected traffic, in enqueue order
  typedef struct {
    int             order;
    logic [13:0]    tile;
    logic           half;
    logic           evict;
    logic [1023:0]  data;
    logic [127:0]   enable;
    int             accepted;
  } beat_t;

  typedef struct {
    int             order;
    logic [13:0]    tile;
    logic [1:0]     sector;
    read_kind_t     kind;
    logic [1:0]     response_sector;
    logic [5:0]     slot;
    logic [2:0]     format;
    int             accepted;
  } read_t;

  beat_t          beats [$];
  read_t          reads [$];
  int             beat_taken [$];
  int             read_taken = 0;
  int             returned = 0;
  int             routed = 0;
  int             return_due [$];
  logic [575:0]   request_queue [8];
  int             cycle = 0;
  int             order = 0;
  int             errors = 0;
  int             drain_wait = 0;
  bit             steady_readies = 1'b0;
  logic [511:0]   return_value [$];

  assign read_a_data = request_queue[read_a_pointer];

  function automatic logic [511:0] pattern(int n);
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = 32'(n * 16 + w) ^ 32'h5A5A_0000;
    end
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("l2_port_tb: FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check write beats against the oldest beat of their tile not yet seen
  always @(posedge clk) begin
    if (!rst && l2_wr_valid && l2_wr_ready) begin
      int found;
      found = -1;
      for (int b = 0; b < beats.size(); b++) begin
        if (found < 0 && beats[b].accepted < 0 && beats[b].tile == l2_wr_tile) begin
          found = b;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected write beat for tile %0d", l2_wr_tile));
      end else begin
        beats[found].accepted = cycle;
        if (beats[found].half != l2_wr_half || beats[found].evict != l2_wr_evict ||
            beats[found].enable != l2_wr_byte_enable) begin
          fail($sformatf("write beat fields of tile %0d", l2_wr_tile));
        end
        for (int k = 0; k < 128; k++) begin
          if (l2_wr_byte_enable[k] && l2_wr_data[8*k +: 8] != beats[found].data[8*k +: 8]) begin
            fail($sformatf("write beat data byte %0d of tile %0d", k, l2_wr_tile));
            break;
          end
        end
      end
    end
  end

  // Check reads, which leave in enqueue order, and schedule their returns
  always @(posedge clk) begin
    if (!rst && l2_rd_valid && l2_rd_ready) begin
      if (read_taken >= reads.size()) begin
        fail("unexpected read");
      end else begin
        if (reads[read_taken].tile != l2_rd_tile || reads[read_taken].sector != l2_rd_sector) begin
          fail($sformatf("read %0d fields", read_taken));
        end
        reads[read_taken].accepted = cycle;
        return_due.push_back(cycle + 4);
      end
      read_taken++;
    end
  end

  // Return each read four cycles after it was taken
  always @(negedge clk) begin
    l2_ret_valid <= 1'b0;
    if (!rst && return_due.size() != 0 && return_due[0] <= cycle) begin
      l2_ret_valid <= 1'b1;
      l2_ret_data <= pattern(1000 + returned);
    end
  end

  always @(posedge clk) begin
    if (!rst && l2_ret_valid && l2_ret_ready) begin
      void'(return_due.pop_front());
      returned++;
    end
  end

  // Check routing by tag, in read order within each destination
  function automatic int nth_read(bit to_response, int n);
    int count;
    count = 0;
    for (int r = 0; r < reads.size(); r++) begin
      if ((reads[r].kind == READ_RESPONSE) == to_response) begin
        if (count == n) begin
          return r;
        end
        count++;
      end
    end
    return -1;
  endfunction

  int routed_responses = 0;
  int routed_jobs = 0;

  always @(posedge clk) begin
    if (!rst && l2_response_valid) begin
      int r;
      r = nth_read(1'b1, routed_responses);
      if (r < 0 || l2_response_data != pattern(1000 + r)) begin
        fail($sformatf("response return %0d data", routed_responses));
      end
      routed_responses++;
      routed++;
    end
    if (!rst && job_valid && job_ready) begin
      int r;
      r = nth_read(1'b0, routed_jobs);
      if (r < 0 || job_payload != pattern(1000 + r) || job_format != reads[r].format ||
          job_expand != (reads[r].kind == READ_EXPAND) || job_slot != reads[r].slot ||
          job_sector != reads[r].response_sector) begin
        fail($sformatf("decode return %0d job fields", routed_jobs));
      end
      routed_jobs++;
      routed++;
    end
    if (!rst && fill_done && cycle > 12 && !l2_ret_ready) begin
      fail("l2_ret_ready low after the fill");
    end
  end

  // Drive random readies, or hold the L2 readies high
  always @(negedge clk) begin
    if (steady_readies) begin
      l2_wr_ready <= 1'b1;
      l2_rd_ready <= 1'b1;
    end else begin
      l2_wr_ready <= ($urandom % 3) != 0;
      l2_rd_ready <= ($urandom % 3) != 0;
    end
    job_ready <= ($urandom % 4) == 0;
  end

  task automatic add_beat(logic [13:0] tile, logic half, logic evict, logic [1023:0] data, logic [127:0] enable);
    beat_t b;
    b.order = order;
    b.tile = tile;
    b.half = half;
    b.evict = evict;
    b.data = data;
    b.enable = enable;
    b.accepted = -1;
    beats.push_back(b);
  endtask

  // Present a read for the coming edge and record it
  task automatic send_read(logic [13:0] tile, read_kind_t kind, logic [1:0] sector);
    read_t r;
    read_command.valid = 1'b1;
    read_command.kind = kind;
    read_command.tile = tile;
    read_command.sector = sector;
    read_command.slot = 6'($urandom);
    read_command.format = 3'($urandom);
    r.order = order;
    r.tile = tile;
    r.kind = kind;
    r.sector = kind == READ_RESPONSE ? sector : 2'd0;
    r.response_sector = sector;
    r.slot = read_command.slot;
    r.format = read_command.format;
    r.accepted = -1;
    reads.push_back(r);
    order++;
  endtask

  // Present a write for the coming edge and record its beats
  task automatic send_write(logic [13:0] tile, write_kind_t kind, logic [1:0] sector);
    logic [2:0] pointer;
    logic [575:0] entry;
    pointer = 3'($urandom);
    entry = {pattern(order)[63:0] ^ 64'h0F0F_F0F0_1234_8421, pattern(order)};
    request_queue[pointer] = entry;
    write_command.valid = 1'b1;
    write_command.kind = kind;
    write_command.tile = tile;
    write_command.sector = sector;
    write_command.pointer = pointer;
    case (kind)
      WRITE_FULL: add_beat(tile, 1'b0, 1'b0, {2{entry[511:0]}}, {64'd0, {64{1'b1}}});
      WRITE_FORWARD: add_beat(tile, sector[1], 1'b0, {2{entry[511:0]}},
                              sector[0] ? {entry[575:512], 64'd0} : {64'd0, entry[575:512]});
      default: begin
        add_beat(tile, 1'b0, 1'b1, '0, '0);
        add_beat(tile, 1'b1, 1'b1, '0, '0);
      end
    endcase
    order++;
  endtask

  // Present a drain for the coming edge and record its two beats
  task automatic send_drain(logic [13:0] tile, logic evict);
    logic [2047:0] data;
    for (int w = 0; w < 4; w++) begin
      data[512*w +: 512] = pattern(order * 4 + w + 5000);
    end
    drain_valid = 1'b1;
    drain_tile = tile;
    drain_evict = evict;
    drain_data = data;
    add_beat(tile, 1'b0, evict, data[1023:0], '1);
    add_beat(tile, 1'b1, evict, data[2047:1024], '1);
    order++;
  endtask

  // Present no command for the coming edge
  task automatic send_nothing();
    read_command = '0;
    write_command = '0;
    drain_valid = 1'b0;
  endtask

  // Issue one random command a cycle within the credits
  task automatic issue();
    int choice;
    logic [13:0] tile;
    send_nothing();
    choice = $urandom % 10;
    tile = 14'($urandom % 3);
    if (drain_wait > 0) begin
      drain_wait--;
    end
    if (choice < 4 && read_available != 0 && tag_available != 0) begin
      send_read(tile, read_kind_t'($urandom % 3), 2'($urandom));
    end else if (choice < 8 && write_available >= 2) begin
      send_write(tile, write_kind_t'($urandom % 3), 2'($urandom));
    end else if (choice >= 8 && drain_space && drain_wait == 0) begin
      send_drain(tile, 1'($urandom));
      drain_wait = 2;
    end else begin
      order++;
    end
  endtask

  // Alternate reads and forwards of one tile, one command a cycle, and expect the L2 ports to keep up
  task automatic check_alternating();
    int first_read;
    int first_beat;
    int sent;
    int taken [$];
    $display("l2_port_tb: alternating reads and forwards of one tile with both readies high");
    first_read = reads.size();
    first_beat = beats.size();
    sent = 0;
    while (sent < 64) begin
      @(negedge clk);
      send_nothing();
      if (sent % 2 == 0 && read_available != 0 && tag_available != 0) begin
        send_read(14'd5, READ_RESPONSE, 2'(sent / 2));
        sent++;
      end else if (sent % 2 == 1 && write_available != 0) begin
        send_write(14'd5, WRITE_FORWARD, 2'(sent / 2));
        sent++;
      end
    end
    @(negedge clk);
    send_nothing();
    repeat (60) @(negedge clk);

    // Expect one transfer on each cycle from the first to the last
    for (int r = first_read; r < reads.size(); r++) begin
      taken.push_back(reads[r].accepted);
    end
    for (int b = first_beat; b < beats.size(); b++) begin
      taken.push_back(beats[b].accepted);
    end
    taken.sort();
    if (taken[0] < 0) begin
      fail("an alternating transfer was never taken");
    end
    for (int n = 1; n < taken.size(); n++) begin
      if (taken[n] != taken[n - 1] + 1) begin
        fail($sformatf("alternating transfers at cycles %0d and %0d", taken[n - 1], taken[n]));
        break;
      end
    end
    $display("l2_port_tb: %0d alternating transfers in %0d cycles", taken.size(),
             taken[taken.size() - 1] - taken[0] + 1);
  endtask

  // Send a read, a drain and a read of one tile, and expect each to follow the one before by a cycle
  task automatic check_drain_turns();
    int read_index;
    int beat_index;
    $display("l2_port_tb: read, drain and read of one tile with both readies high");
    for (int n = 0; n < 8; n++) begin
      read_index = reads.size();
      beat_index = beats.size();
      @(negedge clk);
      send_nothing();
      send_read(14'd6, READ_RESPONSE, 2'(n));
      @(negedge clk);
      send_nothing();
      send_drain(14'd6, 1'(n));
      @(negedge clk);
      send_nothing();
      send_read(14'd6, READ_RESPONSE, 2'(n + 1));
      @(negedge clk);
      send_nothing();
      repeat (20) @(negedge clk);
      if (beats[beat_index].accepted != reads[read_index].accepted + 1) begin
        fail($sformatf("drain %0d taken %0d cycles after its read", n,
                       beats[beat_index].accepted - reads[read_index].accepted));
      end
      if (reads[read_index + 1].accepted != beats[beat_index + 1].accepted + 1) begin
        fail($sformatf("read after drain %0d taken %0d cycles after the drain", n,
                       reads[read_index + 1].accepted - beats[beat_index + 1].accepted));
      end
    end
  endtask

  // Check the order between reads and writes of one tile
  task automatic check_order();
    for (int r = 0; r < reads.size(); r++) begin
      if (reads[r].accepted < 0) begin
        fail($sformatf("read %0d never taken", r));
      end
      for (int b = 0; b < beats.size(); b++) begin
        if (beats[b].tile == reads[r].tile) begin
          if (beats[b].order < reads[r].order && !(beats[b].accepted < reads[r].accepted)) begin
            fail($sformatf("read %0d taken before an older write of tile %0d", r, reads[r].tile));
          end
          if (beats[b].order > reads[r].order && !(reads[r].accepted < beats[b].accepted)) begin
            fail($sformatf("write taken before an older read %0d of tile %0d", r, reads[r].tile));
          end
        end
      end
    end
    for (int b = 0; b < beats.size(); b++) begin
      if (beats[b].accepted < 0) begin
        fail($sformatf("write beat %0d never taken", b));
      end
    end
  endtask

  // Check the eviction register handshake
  task automatic check_evictions();
    int taken;
    taken = 0;
    l2_evict_valid = 1'b1;
    for (int n = 0; n < 40 && taken < 6; n++) begin
      l2_evict_tile = 14'(100 + taken);
      @(posedge clk);
      if (l2_evict_ready) begin
        taken++;
      end
      @(negedge clk);
      evict_advance = evict_valid && ($urandom % 2) == 0;
      if (evict_valid && evict_tile != 14'(100 + taken - 1)) begin
        fail("eviction head tile");
      end
    end
    l2_evict_valid = 1'b0;
    @(negedge clk);
    evict_advance = evict_valid;
    @(negedge clk);
    evict_advance = 1'b0;
    if (taken != 6) begin
      fail($sformatf("took %0d of 6 evictions", taken));
    end
  endtask

  initial begin
    $display("l2_port_tb: random reads, writes and drains on three tiles");
    accept_enable = 1'b0;
    fill_done = 1'b0;
    read_command = '0;
    write_command = '0;
    drain_valid = 1'b0;
    drain_tile = '0;
    drain_evict = 1'b0;
    drain_data = '0;
    evict_advance = 1'b0;
    l2_evict_valid = 1'b0;
    l2_evict_tile = '0;
    l2_ret_valid = 1'b0;
    l2_ret_data = '0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    if (l2_ret_ready || l2_evict_ready) begin
      fail("ready high before the fill ends");
    end
    fill_done = 1'b1;
    accept_enable = 1'b1;
    for (int n = 0; n < 3000; n++) begin
      @(negedge clk);
      issue();
    end
    @(negedge clk);
    send_nothing();
    repeat (200) @(negedge clk);
    steady_readies = 1'b1;
    repeat (2) @(negedge clk);
    check_alternating();
    check_drain_turns();
    steady_readies = 1'b0;
    repeat (100) @(negedge clk);
    check_order();
    if (routed != reads.size() || !idle) begin
      fail($sformatf("routed %0d of %0d returns, idle %0d", routed, reads.size(), idle));
    end
    $display("l2_port_tb: %0d reads and %0d write beats checked; eviction register next", reads.size(),
             beats.size());
    check_evictions();
    if (errors == 0) begin
      $display("l2_port_tb: PASS");
      $finish;
    end else begin
      $display("l2_port_tb: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
