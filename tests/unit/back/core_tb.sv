// Randomized core testbench for expansions, merges, serves and drains

module core_tb;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;

  always #5 clk = !clk;
  always #20 clk_reg = !clk_reg;
  always #50 tck = !tck;

  logic          rst_n = 1'b0;
  logic          rop_req_valid = 1'b0;
  logic          rop_req_ready;
  logic [13:0]   rop_req_tile = '0;
  logic [1:0]    rop_req_sector = '0;
  logic [1:0]    rop_req_op = '0;
  logic [63:0]   rop_req_mask = '0;
  logic [511:0]  rop_req_data = '0;
  logic [2:0]    rop_req_index = '0;
  logic [2:0]    rop_req_format = '0;
  logic          rop_rsp_valid;
  logic          rop_rsp_ready = 1'b1;
  logic [511:0]  rop_rsp_data;
  logic          l2_wr_valid;
  logic          l2_wr_ready = 1'b1;
  logic [13:0]   l2_wr_tile;
  logic          l2_wr_half;
  logic          l2_wr_evict;
  logic [1023:0] l2_wr_data;
  logic [127:0]  l2_wr_byte_enable;
  logic          l2_rd_valid;
  logic          l2_rd_ready = 1'b1;
  logic [13:0]   l2_rd_tile;
  logic [1:0]    l2_rd_sector;
  logic          l2_ret_valid = 1'b0;
  logic          l2_ret_ready;
  logic [511:0]  l2_ret_data = '0;
  logic          l2_evict_valid = 1'b0;
  logic          l2_evict_ready;
  logic [13:0]   l2_evict_tile = '0;
  logic          rst_reg_n = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [2:0]    reg_index = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          tdo;
  logic [15:0]   scan_out;

  taranaki_ztm u_dut (
    .clk (clk), .rst_n (rst_n),
    .rop_req_valid (rop_req_valid), .rop_req_ready (rop_req_ready),
    .rop_req_tile (rop_req_tile), .rop_req_sector (rop_req_sector), .rop_req_op (rop_req_op),
    .rop_req_mask (rop_req_mask), .rop_req_data (rop_req_data),
    .rop_req_index (rop_req_index), .rop_req_format (rop_req_format),
    .rop_rsp_valid (rop_rsp_valid), .rop_rsp_ready (rop_rsp_ready), .rop_rsp_data (rop_rsp_data),
    .l2_wr_valid (l2_wr_valid), .l2_wr_ready (l2_wr_ready), .l2_wr_tile (l2_wr_tile),
    .l2_wr_half (l2_wr_half), .l2_wr_evict (l2_wr_evict), .l2_wr_data (l2_wr_data),
    .l2_wr_byte_enable (l2_wr_byte_enable),
    .l2_rd_valid (l2_rd_valid), .l2_rd_ready (l2_rd_ready), .l2_rd_tile (l2_rd_tile),
    .l2_rd_sector (l2_rd_sector),
    .l2_ret_valid (l2_ret_valid), .l2_ret_ready (l2_ret_ready), .l2_ret_data (l2_ret_data),
    .l2_evict_valid (l2_evict_valid), .l2_evict_ready (l2_evict_ready), .l2_evict_tile (l2_evict_tile),
    .clk_reg (clk_reg), .rst_reg_n (rst_reg_n), .reg_req (reg_req), .reg_write (reg_write),
    .reg_index (reg_index), .reg_wdata (reg_wdata), .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .tck (tck), .tms (1'b1), .tdi (1'b0), .trst_n (1'b0), .tdo (tdo),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  localparam int TILES = 6;
  localparam int REQUESTS = 3000;

  // tiles 0 to 2 share one metadata word
  logic [13:0]  tile_address [TILES] = '{14'h0015, 14'h1015, 14'h3015, 14'h0002, 14'h00A7, 14'h2F3C};

  // reference model: state 0 cleared, 1 compressed, 2 expanded
  int           model_state [TILES];
  logic [2:0]   model_index [TILES];
  logic [511:0] model_payload [TILES];
  logic [2:0]   model_format [TILES];
  logic [511:0] model_sector [TILES][4];
  logic [31:0]  clear_value [8];

  logic [511:0] expected [$];
  int           errors = 0;
  int           cycle = 0;
  int           responses = 0;
  int           evictions_taken = 0;
  int           evict_beats = 0;
  int           full_beats = 0;
  logic [511:0] memory [int];
  logic [13:0]  read_tile [$];
  logic [1:0]   read_sector [$];
  logic [511:0] read_data [$];
  int           read_due [$];
  int           op_count [4];
  bit           trace = 1'b0;
  bit           no_evict = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("core_tb: FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] decode_pixel(logic [511:0] p, logic [2:0] f, int i);
    int width;
    longint rv;
    longint value;
    case (f)
      3'd1: width = 2;
      3'd2: width = 4;
      3'd3: width = 6;
      default: width = 0;
    endcase
    rv = 0;
    if (width > 0) begin
      for (int b = 0; b < width; b++) begin
        rv = rv | (longint'(p[80 + width * i + b]) << b);
      end
      if (rv >= (64'd1 << (width - 1))) begin
        rv = rv - (64'd1 << width);
      end
    end
    value = longint'(p[23:0]) + longint'(i % 8) * longint'($signed(p[47:24])) +
            longint'(i / 8) * longint'($signed(p[71:48])) + rv;
    return {p[79:72], value[23:0]};
  endfunction

  function automatic logic [511:0] model_read(int t, int s);
    logic [511:0] result;
    case (model_state[t])
      0: result = {16{clear_value[model_index[t]]}};
      1: begin
        for (int j = 0; j < 16; j++) begin
          result[32*j +: 32] = decode_pixel(model_payload[t], model_format[t], 16 * s + j);
        end
      end
      default: result = model_sector[t][s];
    endcase
    return result;
  endfunction

  // Make a tile expanded in the model without changing its content
  task automatic model_expand(int t);
    if (model_state[t] != 2) begin
      for (int s = 0; s < 4; s++) begin
        model_sector[t][s] = model_read(t, s);
      end
      model_state[t] = 2;
    end
  endtask

  function automatic int tile_number(logic [13:0] address);
    for (int t = 0; t < TILES; t++) begin
      if (tile_address[t] == address) begin
        return t;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Apply each accepted request to the model in acceptance order
  always @(posedge clk) begin
    if (rop_req_valid && rop_req_ready) begin
      int t;
      t = tile_number(rop_req_tile);
      op_count[rop_req_op]++;
      if (trace) begin
        $display("core_tb: %0d accept op %0d tile %0d sector %0d state %0d index %0d format %0d mask %h",
                 cycle, rop_req_op, t, rop_req_sector, model_state[t], rop_req_index, rop_req_format, rop_req_mask);
      end
      case (rop_req_op)
        2'd0: expected.push_back(model_read(t, rop_req_sector));
        2'd1: begin
          model_state[t] = 1;
          model_payload[t] = rop_req_data;
          model_format[t] = rop_req_format;
        end
        2'd2: begin
          model_expand(t);
          for (int b = 0; b < 64; b++) begin
            if (rop_req_mask[b]) begin
              model_sector[t][rop_req_sector][8*b +: 8] = rop_req_data[8*b +: 8];
            end
          end
        end
        default: begin
          model_state[t] = 0;
          model_index[t] = rop_req_index;
        end
      endcase
    end
    if (l2_evict_valid && l2_evict_ready) begin
      if (trace) begin
        $display("core_tb: %0d accept eviction tile %0d state %0d", cycle, tile_number(l2_evict_tile),
                 model_state[tile_number(l2_evict_tile)]);
      end
      model_expand(tile_number(l2_evict_tile));
      evictions_taken++;
    end
  end

  // Trace the staging commands
  always @(posedge clk) begin
    if (trace && u_dut.expand_command.valid) begin
      $display("core_tb: %0d   expand slot %0d tile %0d clear %0d value %h own %0d pointer %0d sector %0d",
               cycle, u_dut.expand_command.slot, tile_number(u_dut.expand_command.tile),
               u_dut.expand_command.from_clear, u_dut.expand_command.clear_value, u_dut.expand_command.own_valid,
               u_dut.expand_command.own_pointer, u_dut.expand_command.own_sector);
    end
    if (trace && u_dut.join_command.valid) begin
      $display("core_tb: %0d   join kind %0d slot %0d sector %0d pointer %0d pending %0d", cycle,
               u_dut.join_command.kind, u_dut.join_command.slot, u_dut.join_command.sector,
               u_dut.join_command.pointer, u_dut.u_stage.pending_insert);
    end
    if (trace && u_dut.u_stage.tile_write) begin
      $display("core_tb: %0d   tile write slot %0d row0 %h row6 %h", cycle, u_dut.u_stage.tile_write_slot,
               u_dut.u_stage.tile_write_data[63:0], u_dut.u_stage.tile_write_data[6*256 +: 64]);
    end
    if (trace && u_dut.u_stage.serve_valid && u_dut.u_stage.serve_ready) begin
      $display("core_tb: %0d   serve sector %0d data %h", cycle, u_dut.u_stage.serve_out_sector,
               u_dut.u_stage.serve_data[63:0]);
    end
    if (trace && u_dut.u_stage.drain_start) begin
      $display("core_tb: %0d   drain slot %0d", cycle, u_dut.u_stage.drain_candidate_slot);
    end
  end

  // Count the back-half paths the run took
  int serves = 0;
  int staged_merges = 0;
  int table_merges = 0;
  int decoded_tiles = 0;
  int clear_tiles = 0;
  int drains = 0;

  always @(posedge clk) begin
    serves <= serves + int'(u_dut.u_stage.serve_valid && u_dut.u_stage.serve_ready);
    staged_merges <= staged_merges + int'(u_dut.u_stage.rmw_valid);
    table_merges <= table_merges + int'(u_dut.u_stage.pending_insert);
    decoded_tiles <= decoded_tiles + int'(u_dut.u_merge.chunk_load && u_dut.u_merge.expand_last);
    clear_tiles <= clear_tiles + int'(u_dut.u_merge.fill_load);
    drains <= drains + int'(u_dut.u_stage.drain_valid);
  end

  // Check responses in order
  always @(posedge clk) begin
    if (rop_rsp_valid && rop_rsp_ready) begin
      if (expected.size() == 0) begin
        fail("response without a read");
      end else begin
        logic [511:0] want;
        want = expected.pop_front();
        if (trace) begin
          $display("core_tb: %0d response %0d data %h", cycle, responses, rop_rsp_data[63:0]);
        end
        if (rop_rsp_data != want) begin
          fail($sformatf("response %0d: got %h, expected %h", responses, rop_rsp_data[63:0], want[63:0]));
        end
      end
      responses++;
    end
  end

  // L2 memory with random readies and a four-cycle return
  function automatic logic [511:0] sector_of(logic [13:0] tile, logic [1:0] sector);
    int key;
    key = int'({tile, sector});
    if (memory.exists(key)) begin
      return memory[key];
    end
    return '0;
  endfunction

  always @(posedge clk) begin
    if (l2_wr_valid && l2_wr_ready) begin
      if (trace) begin
        $display("core_tb: %0d L2 write tile %0d half %0d evict %0d enables %h data %h", cycle,
                 tile_number(l2_wr_tile), l2_wr_half, l2_wr_evict, l2_wr_byte_enable, l2_wr_data[63:0]);
      end
      for (int k = 0; k < 128; k++) begin
        if (l2_wr_byte_enable[k]) begin
          logic [511:0] data;
          data = sector_of(l2_wr_tile, {l2_wr_half, 1'(k / 64)});
          data[8*(k%64) +: 8] = l2_wr_data[8*k +: 8];
          memory[int'({l2_wr_tile, l2_wr_half, 1'(k / 64)})] = data;
        end
      end
      if (l2_wr_evict) begin
        evict_beats++;
      end
      if (l2_wr_byte_enable == '1) begin
        full_beats++;
      end
    end
    if (l2_rd_valid && l2_rd_ready) begin
      if (trace) begin
        $display("core_tb: %0d L2 read tile %0d sector %0d", cycle, tile_number(l2_rd_tile), l2_rd_sector);
      end
      read_tile.push_back(l2_rd_tile);
      read_sector.push_back(l2_rd_sector);
      read_data.push_back(sector_of(l2_rd_tile, l2_rd_sector));
      read_due.push_back(cycle + 4);
    end
    if (l2_ret_valid && l2_ret_ready) begin
      l2_ret_valid <= 1'b0;
      void'(read_tile.pop_front());
      void'(read_sector.pop_front());
      void'(read_data.pop_front());
      void'(read_due.pop_front());
    end
  end

  always @(negedge clk) begin
    if (read_due.size() != 0 && cycle >= read_due[0] && !l2_ret_valid) begin
      l2_ret_valid = 1'b1;
      l2_ret_data = read_data[0];
    end
  end

  logic random_readies = 1'b0;

  always @(negedge clk) begin
    if (random_readies) begin
      l2_wr_ready = ($urandom % 4) != 0;
      l2_rd_ready = ($urandom % 4) != 0;
      rop_rsp_ready = ($urandom % 5) != 0;
    end else begin
      l2_wr_ready = 1'b1;
      l2_rd_ready = 1'b1;
      rop_rsp_ready = 1'b1;
    end
  end

  task automatic write_clear_value(int index, logic [31:0] value);
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_index = 3'(index);
    reg_wdata = value;
    reg_req = 1'b1;
    wait (reg_ack);
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (!reg_ack);
    clear_value[index] = value;
  endtask

  function automatic logic [511:0] random_sector();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  // Offer one random request and wait for it to be taken
  task automatic send_random();
    int choice;
    choice = $urandom % 20;
    rop_req_valid = 1'b1;
    rop_req_tile = tile_address[$urandom % TILES];
    rop_req_sector = 2'($urandom);
    rop_req_data = random_sector();
    rop_req_index = 3'($urandom);
    rop_req_format = 3'($urandom);
    case ($urandom % 4)
      0: rop_req_mask = '0;
      1: rop_req_mask = '1;
      default: rop_req_mask = {$urandom, $urandom};
    endcase
    if (choice < 8) begin
      rop_req_op = 2'd0;
    end else if (choice < 14) begin
      rop_req_op = 2'd2;
    end else if (choice < 17) begin
      rop_req_op = 2'd1;
    end else begin
      rop_req_op = 2'd3;
    end
    @(posedge clk);
    while (!rop_req_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    rop_req_valid = 1'b0;
    if (($urandom % 3) == 0) begin
      @(negedge clk);
    end
  endtask

  // Evict a random tile now and then
  logic evicting = 1'b0;

  always @(negedge clk) begin
    if (evicting && !no_evict) begin
      if (!l2_evict_valid && ($urandom % 12) == 0) begin
        l2_evict_valid = 1'b1;
        l2_evict_tile = tile_address[$urandom % TILES];
      end
    end
  end

  always @(posedge clk) begin
    if (l2_evict_valid && l2_evict_ready) begin
      l2_evict_valid <= 1'b0;
    end
  end

  task automatic wait_quiet(int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      if (l2_wr_valid || l2_rd_valid || rop_rsp_valid || read_due.size() != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  initial begin
    $display("core_tb: reset");
    trace = $test$plusargs("trace");
    no_evict = $test$plusargs("no_evict");
    for (int t = 0; t < TILES; t++) begin
      model_state[t] = 0;
      model_index[t] = '0;
      model_format[t] = '0;
      model_payload[t] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      clear_value[i] = '0;
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    do begin
      @(negedge clk);
    end while (!rop_req_ready);
    $display("core_tb: writing clear values");
    for (int i = 1; i < 8; i++) begin
      write_clear_value(i, $urandom);
    end
    repeat (4) @(negedge clk);

    $display("core_tb: %0d random requests on %0d tiles with evictions", REQUESTS, TILES);
    evicting = 1'b1;
    for (int n = 0; n < REQUESTS; n++) begin
      random_readies = n > REQUESTS / 2;
      send_random();
      if (n % 500 == 499) begin
        $display("core_tb: %0d requests sent, %0d responses, %0d evictions", n + 1, responses, evictions_taken);
      end
    end
    evicting = 1'b0;
    random_readies = 1'b0;
    wait (!l2_evict_valid);
    wait_quiet(100);

    $display("core_tb: evicting every tile and checking the L2 contents");
    for (int t = 0; t < TILES; t++) begin
      @(negedge clk);
      l2_evict_valid = 1'b1;
      l2_evict_tile = tile_address[t];
      wait (!l2_evict_valid);
    end
    wait_quiet(100);
    for (int t = 0; t < TILES; t++) begin
      for (int s = 0; s < 4; s++) begin
        if (sector_of(tile_address[t], 2'(s)) != model_read(t, s)) begin
          fail($sformatf("L2 holds the wrong data for tile %0d sector %0d", t, s));
        end
      end
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d responses missing", expected.size()));
    end
    if (evict_beats != 2 * evictions_taken) begin
      fail($sformatf("%0d eviction beats for %0d evictions", evict_beats, evictions_taken));
    end
    $display("core_tb: reads %0d, full writes %0d, masked writes %0d, clears %0d, evictions %0d, full beats %0d",
             op_count[0], op_count[1], op_count[2], op_count[3], evictions_taken, full_beats);
    $display("core_tb: serves %0d, staged merges %0d, table merges %0d, decoded tiles %0d, clear tiles %0d, drains %0d",
             serves, staged_merges, table_merges, decoded_tiles, clear_tiles, drains);
    if (errors == 0) begin
      $display("core_tb: PASS");
      $finish;
    end else begin
      $display("core_tb: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("core_tb: FAIL timeout at cycle %0d, %0d responses, %0d expected pending", cycle, responses,
             expected.size());
    $fatal(1);
  end

endmodule
