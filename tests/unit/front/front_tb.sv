// Front-half unit testbench

module front_tb;
  import ztm_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle = int'($time / 10);
  end

  // ROP port
  logic                  rop_req_valid = 1'b0;
  logic                  rop_req_ready;
  logic [13:0]           rop_req_tile = '0;
  logic [1:0]            rop_req_sector = '0;
  logic [1:0]            rop_req_op = '0;
  logic [63:0]           rop_req_mask = '0;
  logic [511:0]          rop_req_data = '0;
  logic [2:0]            rop_req_index = '0;
  logic [2:0]            rop_req_format = '0;

  // environment of the front half
  logic                  evict_valid = 1'b0;
  logic [13:0]           evict_tile = '0;
  logic                  evict_advance;
  logic [4:0]            response_available = 5'd16;
  logic [3:0]            read_available = 4'd8;
  logic [4:0]            tag_available = 5'd16;
  logic [3:0]            write_available = 4'd8;
  logic                  close_valid = 1'b0;
  logic [5:0]            close_slot = '0;
  logic                  retire_valid = 1'b0;
  logic [5:0]            retire_slot = '0;
  logic [5:0]            drain_candidate_slot = '0;
  logic                  drain_candidate_in_flight;
  logic [255:0]          cv_values;
  logic                  quiesce = 1'b0;
  logic [PTR_BITS-1:0]   read_a_pointer;
  logic [575:0]          read_a_data;
  logic                  free_a;
  logic [PTR_BITS-1:0]   read_b_pointer;
  logic [575:0]          read_b_data;
  logic                  free_b;

  // internal nets
  logic                  head_valid;
  logic [13:0]           head_tile;
  logic [1:0]            head_sector;
  logic [1:0]            head_op;
  logic [2:0]            head_index;
  logic [2:0]            head_format;
  logic [PTR_BITS-1:0]   head_pointer;
  logic                  head_advance;
  logic                  skid_head_valid;
  logic [13:0]           skid_head_tile;
  logic [1:0]            skid_head_op;
  logic                  port_head_valid;
  logic [13:0]           port_head_tile;
  logic [1:0]            port_head_op;
  logic                  free_c;
  logic [PTR_BITS-1:0]   free_c_pointer;
  logic                  accept_enable;
  logic                  s_valid;
  logic [13:0]           s_tile;
  logic                  skid_hold;
  logic                  port_hold;
  logic                  evict_hold;
  logic                  r1_valid;
  logic [13:0]           r1_tile;
  op_t                   r1_op;
  logic                  m_valid;
  logic [13:0]           m_tile;
  op_t                   m_op;
  logic                  d_valid;
  logic [13:0]           d_tile;
  op_t                   d_op;
  logic                  d_slot_hit;
  logic [5:0]            d_slot;
  logic [5:0]            free_slot;
  logic [6:0]            slot_available;
  logic                  allocate;
  logic                  s_advance;
  logic                  skid_bank_busy;
  logic                  port_bank_busy;
  logic                  evict_bank_busy;
  logic                  d_write;
  logic [7:0]            d_byte;
  logic [7:0]            d_new_byte;
  logic                  fill_done;
  response_command_t     response_command;
  read_command_t         read_command;
  write_command_t        write_command;
  expand_command_t       expand_command;
  join_command_t         join_command;
  logic                  rop_in_idle;
  logic                  tracker_idle;
  logic                  core_idle;
  logic [15:0]           bist_fail;

  // Free queue entries as the L2 port and the merge unit would, at the D edge
  assign free_a = write_command.valid && write_command.kind != WRITE_EVICT_EMPTY;
  assign read_a_pointer = write_command.pointer;
  assign free_b = (expand_command.valid && expand_command.own_valid) ||
    (join_command.valid && join_command.kind == JOIN_MERGE);
  assign read_b_pointer = expand_command.valid ? expand_command.own_pointer : join_command.pointer;

  for (genvar i = 0; i < 8; i++) begin : gen_clear_value
    assign cv_values[32*i +: 32] = 32'hC000_0000 + 32'(i);
  end

  ztm_rop_in u_rop_in (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .rop_req_valid (rop_req_valid), .rop_req_ready (rop_req_ready),
    .rop_req_tile (rop_req_tile), .rop_req_sector (rop_req_sector),
    .rop_req_op (rop_req_op), .rop_req_mask (rop_req_mask),
    .rop_req_data (rop_req_data), .rop_req_index (rop_req_index),
    .rop_req_format (rop_req_format), .accept_enable (accept_enable),
    .head_valid (head_valid), .head_tile (head_tile), .head_sector (head_sector),
    .head_op (head_op), .head_index (head_index), .head_format (head_format),
    .head_pointer (head_pointer), .head_advance (head_advance),
    .skid_head_valid (skid_head_valid), .skid_head_tile (skid_head_tile),
    .skid_head_op (skid_head_op), .port_head_valid (port_head_valid),
    .port_head_tile (port_head_tile), .port_head_op (port_head_op),
    .read_a_pointer (read_a_pointer), .read_a_data (read_a_data), .free_a (free_a),
    .read_b_pointer (read_b_pointer), .read_b_data (read_b_data), .free_b (free_b),
    .free_c (free_c), .free_c_pointer (free_c_pointer), .idle (rop_in_idle)
  );

  ztm_control u_control (
    .clk (clk), .rst (rst),
    .rop_valid (head_valid), .rop_tile (head_tile), .rop_sector (head_sector),
    .rop_op (head_op), .rop_index (head_index), .rop_format (head_format),
    .rop_pointer (head_pointer), .rop_advance (head_advance),
    .rop_skid_valid (skid_head_valid), .rop_skid_op (skid_head_op),
    .rop_port_valid (port_head_valid), .rop_port_op (port_head_op),
    .evict_valid (evict_valid), .evict_tile (evict_tile), .evict_advance (evict_advance),
    .s_valid (s_valid), .s_tile (s_tile),
    .skid_hold (skid_hold), .port_hold (port_hold), .evict_hold (evict_hold),
    .r1_valid (r1_valid), .r1_tile (r1_tile), .r1_op (r1_op),
    .m_valid (m_valid), .m_tile (m_tile), .m_op (m_op),
    .d_valid (d_valid), .d_tile (d_tile), .d_op (d_op),
    .d_slot_hit (d_slot_hit), .d_slot (d_slot), .free_slot (free_slot),
    .slot_available (slot_available), .allocate (allocate),
    .s_advance (s_advance), .skid_bank_busy (skid_bank_busy),
    .port_bank_busy (port_bank_busy), .evict_bank_busy (evict_bank_busy), .d_write (d_write),
    .d_byte (d_byte), .d_new_byte (d_new_byte), .fill_done (fill_done),
    .response_available (response_available), .read_available (read_available),
    .tag_available (tag_available), .write_available (write_available),
    .cv_values (cv_values),
    .response_command (response_command), .read_command (read_command),
    .write_command (write_command), .expand_command (expand_command),
    .join_command (join_command), .free_c (free_c), .free_c_pointer (free_c_pointer),
    .quiesce (quiesce), .accept_enable (accept_enable),
    .rop_in_idle (rop_in_idle), .tracker_idle (tracker_idle), .l2_idle (1'b1),
    .response_idle (1'b1), .stage_idle (1'b1), .merge_idle (1'b1), .decomp_idle (1'b1),
    .core_idle (core_idle)
  );

  ztm_tracker u_tracker (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .skid_tile (skid_head_tile), .skid_op (skid_head_op), .skid_hold (skid_hold),
    .port_tile (port_head_tile), .port_op (port_head_op), .port_hold (port_hold),
    .evict_tile (evict_tile), .evict_hold (evict_hold),
    .r1_valid (r1_valid), .r1_tile (r1_tile), .r1_op (r1_op),
    .m_valid (m_valid), .m_tile (m_tile), .m_op (m_op),
    .d_valid (d_valid), .d_tile (d_tile), .d_op (d_op),
    .d_slot_hit (d_slot_hit), .d_slot (d_slot), .free_slot (free_slot),
    .slot_available (slot_available), .allocate (allocate),
    .close_valid (close_valid), .close_slot (close_slot),
    .retire_valid (retire_valid), .retire_slot (retire_slot),
    .drain_candidate_slot (drain_candidate_slot),
    .drain_candidate_in_flight (drain_candidate_in_flight), .idle (tracker_idle)
  );

  ztm_meta u_meta (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .s_valid (s_valid), .s_tile (s_tile), .s_advance (s_advance),
    .skid_tile (skid_head_tile), .port_tile (port_head_tile), .evict_tile (evict_tile),
    .skid_bank_busy (skid_bank_busy), .port_bank_busy (port_bank_busy),
    .evict_bank_busy (evict_bank_busy), .d_write (d_write), .d_byte (d_byte),
    .d_new_byte (d_new_byte), .fill_done (fill_done),
    .bist_select (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0),
    .bist_data (1'b0), .bist_check (1'b0), .bist_expect (1'b0), .bist_fail (bist_fail)
  );

  // D-stage command log, one line per command
  int    event_cycle [$];
  string events [$];

  function automatic void log_event(string text);
    event_cycle.push_back(int'($time / 10));
    events.push_back(text);
  endfunction

  always @(posedge clk) begin
    if (response_command.valid) begin
      log_event($sformatf("response %s %08h tile %0d", response_command.source.name(),
        response_command.clear_value, d_tile));
    end
    if (read_command.valid) begin
      log_event($sformatf("read %s tile %0d sector %0d format %0d",
        read_command.kind.name(), read_command.tile, read_command.sector, read_command.format));
    end
    if (write_command.valid) begin
      log_event($sformatf("write %s tile %0d sector %0d",
        write_command.kind.name(), write_command.tile, write_command.sector));
    end
    if (expand_command.valid) begin
      log_event($sformatf("expand tile %0d slot %0d clear %0d evict %0d own %0d",
        expand_command.tile, expand_command.slot, expand_command.from_clear,
        expand_command.evict, expand_command.own_valid));
    end
    if (join_command.valid) begin
      log_event($sformatf("join %s tile %0d slot %0d", join_command.kind.name(),
        d_tile, join_command.slot));
    end
  end

  // Count handshakes on the clock edge
  int accept_count = 0;
  int last_accept = 0;

  always @(posedge clk) begin
    if (rop_req_valid && rop_req_ready) begin
      last_accept = int'($time / 10);
      accept_count++;
    end
    if (evict_valid && evict_advance) begin
      evict_valid <= 1'b0;
    end
  end

  // Drive one request and return the cycle of its handshake
  task automatic send(input logic [1:0] op, input logic [13:0] tile, input logic [1:0] sector,
                      input logic [2:0] index, input logic [2:0] format, output int accepted);
    int count_before;
    count_before = accept_count;
    rop_req_valid = 1'b1;
    rop_req_op = op;
    rop_req_tile = tile;
    rop_req_sector = sector;
    rop_req_index = index;
    rop_req_format = format;
    rop_req_data = {16{tile, 18'h0}};
    rop_req_mask = {4{tile, 2'b01}};
    do begin
      @(negedge clk);
    end while (accept_count == count_before);
    accepted = last_accept;
    rop_req_valid = 1'b0;
  endtask

  // Compare the next logged command
  task automatic expect_event(input int at, input string text);
    int waited;
    waited = 0;
    while (events.size() == 0 && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    if (events.size() == 0) begin
      $display("FAIL no command, expected '%s'", text);
      errors++;
      return;
    end
    if (events[0] != text || (at >= 0 && event_cycle[0] != at)) begin
      $display("FAIL got '%s' at %0d, expected '%s' at %0d", events[0], event_cycle[0], text, at);
      errors++;
    end else begin
      $display("  ok %0d: %s", event_cycle[0], text);
    end
    void'(events.pop_front());
    void'(event_cycle.pop_front());
  endtask

  task automatic settle();
    repeat (12) @(negedge clk);
  endtask

  int e0;
  int e1;
  int start;
  int count;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    $display("front: waiting for the reset fill");
    do begin
      @(negedge clk);
    end while (!rop_req_ready);
    $display("front: ready at cycle %0d", cycle);
    if (cycle < 256) begin
      $display("FAIL ready count_before the fill ended");
      errors++;
    end
    @(negedge clk);

    $display("front: read of a cleared tile");
    send(2'd0, 14'd5, 2'd1, 3'd0, 3'd0, e0);
    expect_event(e0 + 4, "response SOURCE_CLEAR c0000000 tile 5");
    settle();

    $display("front: fast clear with index 3, then read");
    send(2'd3, 14'd6, 2'd0, 3'd3, 3'd0, e0);
    send(2'd0, 14'd6, 2'd2, 3'd0, 3'd0, e1);
    expect_event(e1 + 4, "response SOURCE_CLEAR c0000003 tile 6");
    settle();

    $display("front: full write, then read of the compressed tile");
    send(2'd1, 14'd7, 2'd0, 3'd0, 3'd2, e0);
    send(2'd0, 14'd7, 2'd3, 3'd0, 3'd0, e1);
    expect_event(e0 + 4, "write WRITE_FULL tile 7 sector 0");
    expect_event(e1 + 4, "response SOURCE_DECODE c0000000 tile 7");
    expect_event(e1 + 4, "read READ_DECODE_RESPONSE tile 7 sector 3 format 2");
    settle();

    $display("front: tiles sharing a word stay independent");
    send(2'd0, 14'd7 + 14'd4096, 2'd0, 3'd0, 3'd0, e0);
    expect_event(e0 + 4, "response SOURCE_CLEAR c0000000 tile 4103");
    settle();

    $display("front: forwarding at every distance");
    send(2'd1, 14'd300, 2'd0, 3'd0, 3'd1, e0);
    send(2'd3, 14'd300 + 14'd4096, 2'd0, 3'd5, 3'd0, e1);
    send(2'd0, 14'd300, 2'd0, 3'd0, 3'd0, start);
    send(2'd0, 14'd300 + 14'd4096, 2'd0, 3'd0, 3'd0, start);
    @(negedge clk);
    send(2'd0, 14'd300, 2'd1, 3'd0, 3'd0, start);
    expect_event(-1, "write WRITE_FULL tile 300 sector 0");
    expect_event(-1, "response SOURCE_DECODE c0000000 tile 300");
    expect_event(-1, "read READ_DECODE_RESPONSE tile 300 sector 0 format 1");
    expect_event(-1, "response SOURCE_CLEAR c0000005 tile 4396");
    expect_event(-1, "response SOURCE_DECODE c0000000 tile 300");
    expect_event(-1, "read READ_DECODE_RESPONSE tile 300 sector 1 format 1");
    settle();

    $display("front: two masked writes and a read of a cleared tile");
    send(2'd2, 14'd40, 2'd1, 3'd0, 3'd0, e0);
    send(2'd2, 14'd40, 2'd2, 3'd0, 3'd0, e1);
    send(2'd0, 14'd40, 2'd2, 3'd0, 3'd0, start);
    expect_event(e0 + 4, "expand tile 40 slot 0 clear 1 evict 0 own 1");
    expect_event(e1 + 4, "join JOIN_MERGE tile 40 slot 0");
    expect_event(start + 4, "response SOURCE_SERVE c0000000 tile 40");
    expect_event(start + 4, "join JOIN_SERVE tile 40 slot 0");
    settle();

    $display("front: full write holds while the slot lives");
    send(2'd1, 14'd40, 2'd0, 3'd0, 3'd4, e0);
    repeat (10) @(negedge clk);
    if (events.size() != 0) begin
      $display("FAIL full write passed a live slot");
      errors++;
    end
    @(negedge clk);
    close_valid = 1'b1;
    close_slot = 6'd0;
    @(negedge clk);
    close_valid = 1'b0;
    retire_valid = 1'b1;
    retire_slot = 6'd0;
    @(negedge clk);
    retire_valid = 1'b0;
    e1 = cycle;
    expect_event(-1, "write WRITE_FULL tile 40 sector 0");
    settle();

    $display("front: eviction of a compressed tile");
    @(negedge clk);
    evict_valid = 1'b1;
    evict_tile = 14'd40;
    expect_event(-1, "read READ_EXPAND tile 40 sector 0 format 4");
    expect_event(-1, "expand tile 40 slot 1 clear 0 evict 1 own 0");
    settle();

    $display("front: stream of reads, one per cycle");
    @(negedge clk);
    start = cycle;
    count = 0;
    for (int i = 0; i < 64; i++) begin
      send(2'd0, 14'(1000 + i / 4 * 17), 2'(i), 3'd0, 3'd0, e0);
      count++;
    end
    if (cycle - start > 66) begin
      $display("FAIL 64 reads took %0d cycles", cycle - start);
      errors++;
    end else begin
      $display("  ok 64 reads in %0d cycles", cycle - start);
    end
    settle();
    events.delete();
    event_cycle.delete();
    drain_candidate_slot = 6'd1;

    $display("front: read holds on a closed slot");
    @(negedge clk);
    close_valid = 1'b1;
    close_slot = 6'd1;
    @(negedge clk);
    close_valid = 1'b0;
    send(2'd0, 14'd40, 2'd0, 3'd0, 3'd0, e0);
    repeat (8) @(negedge clk);
    if (events.size() != 0) begin
      $display("FAIL read passed a closed slot");
      errors++;
    end
    if (drain_candidate_in_flight) begin
      $display("FAIL drain candidate in flight while the read waits at S");
      errors++;
    end
    retire_valid = 1'b1;
    retire_slot = 6'd1;
    @(negedge clk);
    retire_valid = 1'b0;
    expect_event(-1, "response SOURCE_L2 c0000000 tile 40");
    expect_event(-1, "read READ_RESPONSE tile 40 sector 0 format 0");
    settle();

    $display("front: eviction of an expanded tile");
    evict_valid = 1'b1;
    evict_tile = 14'd40;
    expect_event(-1, "write WRITE_EVICT_EMPTY tile 40 sector 0");
    settle();

    $display("front: stream of masked writes to expanded tiles");
    @(negedge clk);
    start = cycle;
    for (int i = 0; i < 32; i++) begin
      send(2'd2, 14'd40, 2'(i), 3'd0, 3'd0, e0);
    end
    if (cycle - start > 34) begin
      $display("FAIL 32 masked writes took %0d cycles", cycle - start);
      errors++;
    end else begin
      $display("  ok 32 masked writes in %0d cycles", cycle - start);
    end
    settle();
    for (int i = 0; i < 32; i++) begin
      expect_event(-1, $sformatf("write WRITE_FORWARD tile 40 sector %0d", i % 4));
    end

    $display("front: stream of full writes, runs of four in one bank");
    events.delete();
    event_cycle.delete();
    @(negedge clk);
    start = cycle;
    for (int i = 0; i < 32; i++) begin
      send(2'd1, 14'(2000 + i / 4 * 16), 2'd0, 3'd0, 3'd3, e0);
    end
    if (cycle - start > 34) begin
      $display("FAIL 32 full writes took %0d cycles", cycle - start);
      errors++;
    end else begin
      $display("  ok 32 full writes in %0d cycles", cycle - start);
    end
    settle();
    events.delete();
    event_cycle.delete();

    $display("front: reads of the written tiles see the format");
    for (int i = 0; i < 8; i++) begin
      send(2'd0, 14'(2000 + i * 16), 2'd1, 3'd0, 3'd0, e0);
    end
    for (int i = 0; i < 8; i++) begin
      expect_event(-1, $sformatf("response SOURCE_DECODE c0000000 tile %0d", 2000 + i * 16));
      expect_event(-1, $sformatf("read READ_DECODE_RESPONSE tile %0d sector 1 format 3", 2000 + i * 16));
    end
    settle();

    $display("front: random reads, full writes and clears on shared words and banks");
    begin
      logic [7:0]  model [int];
      logic [13:0] tiles [8];
      int          op;
      int          pick;
      logic [2:0]  value;
      logic [1:0]  state;
      string       expected [$];
      tiles = '{14'd3, 14'd3 + 14'd4096, 14'd3 + 14'd8192, 14'd19, 14'd35, 14'd19 + 14'd12288, 14'd4, 14'd20};
      for (int i = 0; i < 8; i++) begin
        model[tiles[i]] = 8'h00;
      end
      events.delete();
      event_cycle.delete();
      for (int n = 0; n < 400; n++) begin
        op = $urandom_range(0, 2);
        pick = $urandom_range(0, 7);
        value = 3'($urandom_range(0, 7));
        if (op == 2) begin
          op = 3;
        end
        if ($urandom_range(0, 3) == 0) begin
          repeat ($urandom_range(1, 3)) @(negedge clk);
        end
        send(2'(op), tiles[pick], 2'd0, value, value, e0);
        state = model[tiles[pick]][1:0];
        case (op)
          0: begin
            if (state == 2'd0) begin
              expected.push_back($sformatf("response SOURCE_CLEAR c000000%0d tile %0d",
                model[tiles[pick]][4:2], tiles[pick]));
            end else begin
              expected.push_back($sformatf("response SOURCE_DECODE c0000000 tile %0d", tiles[pick]));
              expected.push_back($sformatf("read READ_DECODE_RESPONSE tile %0d sector 0 format %0d",
                tiles[pick], model[tiles[pick]][7:5]));
            end
          end
          1: begin
            expected.push_back($sformatf("write WRITE_FULL tile %0d sector 0", tiles[pick]));
            model[tiles[pick]] = {value, 3'd0, 2'd1};
          end
          default: begin
            model[tiles[pick]] = {3'd0, value, 2'd0};
          end
        endcase
      end
      settle();
      if (events.size() != expected.size()) begin
        $display("FAIL random: %0d commands, expected %0d", events.size(), expected.size());
        errors++;
      end
      count = 0;
      for (int i = 0; i < expected.size() && i < events.size(); i++) begin
        if (events[i] != expected[i]) begin
          if (count < 5) begin
            $display("FAIL random %0d: got '%s', expected '%s'", i, events[i], expected[i]);
          end
          count++;
        end
      end
      errors += count;
      $display("  random: %0d commands checked, %0d mismatches", expected.size(), count);
    end

    if (errors == 0) begin
      $display("PASS front");
    end else begin
      $display("FAIL front: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL front: timeout");
    $fatal(1);
  end

endmodule
