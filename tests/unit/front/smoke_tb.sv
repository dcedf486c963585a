// Top-level smoke test

module smoke_tb;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic tck = 1'b0;
  int   errors = 0;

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

  // L2 memory of sectors, keyed by tile and sector
  logic [511:0] memory [int];
  bit           show_l2 = 1'b1;
  int           write_beats = 0;
  int           read_count = 0;
  logic [13:0]  read_tile [$];
  logic [1:0]   read_sector [$];
  int           read_due [$];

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
      for (int k = 0; k < 128; k++) begin
        if (l2_wr_byte_enable[k]) begin
          logic [511:0] data;
          int key;
          key = int'({l2_wr_tile, l2_wr_half, 1'(k / 64)});
          data = sector_of(l2_wr_tile, {l2_wr_half, 1'(k / 64)});
          data[8*(k%64) +: 8] = l2_wr_data[8*k +: 8];
          memory[key] = data;
        end
      end
      write_beats++;
      if (show_l2) begin
        $display("smoke: %0d L2 write tile %0d half %0d evict %0d enables %032h data %h", $time / 10,
          l2_wr_tile, l2_wr_half, l2_wr_evict, l2_wr_byte_enable, l2_wr_data[63:0]);
      end
    end
    if (l2_rd_valid && l2_rd_ready) begin
      read_tile.push_back(l2_rd_tile);
      read_sector.push_back(l2_rd_sector);
      read_due.push_back(int'($time / 10) + 4);
      read_count++;
      if (show_l2) begin
        $display("smoke: %0d L2 read tile %0d sector %0d", $time / 10, l2_rd_tile, l2_rd_sector);
      end
    end
    if (l2_ret_valid && l2_ret_ready) begin
      l2_ret_valid <= 1'b0;
      void'(read_tile.pop_front());
      void'(read_sector.pop_front());
      void'(read_due.pop_front());
    end
  end

  // Return each read four cycles after acceptance, in order
  always @(negedge clk) begin
    if (read_due.size() != 0 && int'($time / 10) >= read_due[0] && !l2_ret_valid) begin
      l2_ret_valid = 1'b1;
      l2_ret_data = sector_of(read_tile[0], read_sector[0]);
    end
  end

  // Count handshakes on the clock edge
  int accept_count = 0;
  int last_accept = 0;
  int response_count = 0;
  int last_response = 0;
  logic [511:0] last_response_data;

  always @(posedge clk) begin
    if (rop_req_valid && rop_req_ready) begin
      last_accept = int'($time / 10);
      accept_count++;
    end
    if (l2_evict_valid && l2_evict_ready) begin
      l2_evict_valid <= 1'b0;
    end
    if (rop_rsp_valid && rop_rsp_ready) begin
      last_response = int'($time / 10);
      last_response_data = rop_rsp_data;
      response_count++;
    end
  end

  task automatic send(input logic [1:0] op, input logic [13:0] tile, input logic [1:0] sector,
                      input logic [2:0] index, input logic [2:0] format, input logic [511:0] data,
                      output int accepted);
    int count_before;
    count_before = accept_count;
    rop_req_valid = 1'b1;
    rop_req_op = op;
    rop_req_tile = tile;
    rop_req_sector = sector;
    rop_req_index = index;
    rop_req_format = format;
    rop_req_data = data;
    rop_req_mask = '1;
    do begin
      @(negedge clk);
    end while (accept_count == count_before);
    accepted = last_accept;
    rop_req_valid = 1'b0;
  endtask

  task automatic send_masked(input logic [13:0] tile, input logic [1:0] sector,
                             input logic [511:0] data, input logic [63:0] mask, output int accepted);
    int count_before;
    count_before = accept_count;
    rop_req_valid = 1'b1;
    rop_req_op = 2'd2;
    rop_req_tile = tile;
    rop_req_sector = sector;
    rop_req_data = data;
    rop_req_mask = mask;
    do begin
      @(negedge clk);
    end while (accept_count == count_before);
    accepted = last_accept;
    rop_req_valid = 1'b0;
  endtask

  task automatic wait_response(input int limit, output int at, output logic [511:0] data);
    int count_before;
    int waited;
    count_before = response_count;
    waited = 0;
    while (response_count == count_before && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    at = response_count == count_before ? -1 : last_response;
    data = last_response_data;
  endtask

  // Plane decode of format 0
  function automatic logic [511:0] decode_sector(logic [511:0] payload, logic [1:0] sector);
    logic [511:0] result;
    logic [23:0]  depth;
    int           pixel;
    for (int j = 0; j < 16; j++) begin
      pixel = 16 * int'(sector) + j;
      depth = payload[23:0] + 24'(pixel % 8) * payload[47:24] + 24'(pixel / 8) * payload[71:48];
      result[32*j +: 32] = {payload[79:72], depth};
    end
    return result;
  endfunction

  int           e0;
  int           at;
  logic [511:0] data;
  logic [511:0] payload;

  initial begin
    $display("smoke: reset");
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    do begin
      @(negedge clk);
    end while (!rop_req_ready);
    $display("smoke: ready at %0d", $time / 10);

    $display("smoke: write clear value 2 through the register port");
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_index = 3'd2;
    reg_wdata = 32'h5A12_3456;
    reg_req = 1'b1;
    wait (reg_ack);
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (!reg_ack);
    repeat (4) @(negedge clk);

    $display("smoke: read of a cleared tile");
    send(2'd0, 14'd77, 2'd2, 3'd0, 3'd0, '0, e0);
    wait_response(20, at, data);
    if (at != e0 + 5) begin
      $display("FAIL cleared read: request at %0d, response at %0d", e0, at);
      errors++;
    end else if (data != '0) begin
      $display("FAIL cleared read data %h", data);
      errors++;
    end else begin
      $display("  ok cleared read answered %0d cycles after the request", at - e0);
    end

    $display("smoke: fast clear with index 2, then read");
    send(2'd3, 14'd78, 2'd0, 3'd2, 3'd0, '0, e0);
    send(2'd0, 14'd78, 2'd1, 3'd0, 3'd0, '0, e0);
    wait_response(20, at, data);
    if (at != e0 + 5 || data != {16{32'h5A12_3456}}) begin
      $display("FAIL cleared read with index 2: at %0d (request %0d) data %h", at, e0, data[31:0]);
      errors++;
    end else begin
      $display("  ok clear value 2 returned at E5");
    end

    $display("smoke: full write, then read of the compressed tile");
    payload = '0;
    payload[23:0] = 24'h100000;
    payload[47:24] = 24'h000010;
    payload[71:48] = 24'hFFFF00;
    payload[79:72] = 8'h3C;
    send(2'd1, 14'd200, 2'd0, 3'd0, 3'd0, payload, e0);
    send(2'd0, 14'd200, 2'd3, 3'd0, 3'd0, '0, e0);
    wait_response(60, at, data);
    if (at < 0) begin
      $display("FAIL no response to the read of the compressed tile");
      errors++;
    end else if (data != decode_sector(payload, 2'd3)) begin
      $display("FAIL decoded sector %h, expected %h", data[63:0], decode_sector(payload, 2'd3));
      errors++;
    end else begin
      $display("  ok decoded sector returned %0d cycles after the request", at - e0);
    end
    if (read_count != 1 || write_beats != 1) begin
      $display("FAIL expected one L2 write and one L2 read, saw %0d and %0d", write_beats, read_count);
      errors++;
    end

    $display("smoke: masked write to a cleared tile expands and drains");
    begin
      logic [511:0] sector_data;
      logic [63:0]  mask;
      logic [511:0] expected;
      int           beats_before;
      int           errors_before;
      beats_before = write_beats;
      errors_before = errors;
      send(2'd3, 14'd300, 2'd0, 3'd2, 3'd0, '0, e0);
      sector_data = {16{32'hDEAD_BEEF}};
      mask = 64'h0000_0000_FFFF_000F;
      rop_req_mask = mask;
      send_masked(14'd300, 2'd1, sector_data, mask, e0);
      repeat (60) @(negedge clk);
      if (write_beats != beats_before + 2) begin
        $display("FAIL expansion sent %0d beats", write_beats - beats_before);
        errors++;
      end
      for (int s = 0; s < 4; s++) begin
        expected = {16{32'h5A12_3456}};
        if (s == 1) begin
          for (int b = 0; b < 64; b++) begin
            if (mask[b]) begin
              expected[8*b +: 8] = sector_data[8*b +: 8];
            end
          end
        end
        if (sector_of(14'd300, 2'(s)) != expected) begin
          $display("FAIL expanded sector %0d is %h", s, sector_of(14'd300, 2'(s)));
          errors++;
        end
      end
      if (errors == errors_before) begin
        $display("  ok expansion drained, L2 holds the merged tile");
      end

      send(2'd0, 14'd300, 2'd1, 3'd0, 3'd0, '0, e0);
      wait_response(40, at, data);
      if (at < 0 || data != sector_of(14'd300, 2'd1)) begin
        $display("FAIL read of the expanded tile");
        errors++;
      end else begin
        $display("  ok read of the expanded tile from the L2, %0d cycles", at - e0);
      end
    end

    $display("smoke: eviction of the compressed tile");
    begin
      int beats_before;
      int errors_before;
      beats_before = write_beats;
      errors_before = errors;
      @(negedge clk);
      l2_evict_valid = 1'b1;
      l2_evict_tile = 14'd200;
      do begin
        @(negedge clk);
      end while (l2_evict_valid);
      repeat (60) @(negedge clk);
      if (write_beats != beats_before + 2) begin
        $display("FAIL eviction sent %0d beats", write_beats - beats_before);
        errors++;
      end
      for (int s = 0; s < 4; s++) begin
        if (sector_of(14'd200, 2'(s)) != decode_sector(payload, 2'(s))) begin
          $display("FAIL evicted sector %0d is %h, expected %h", s, sector_of(14'd200, 2'(s)),
            decode_sector(payload, 2'(s)));
          errors++;
        end
      end
      if (errors == errors_before) begin
        $display("  ok eviction wrote the decoded tile");
      end
    end

    $display("smoke: stream of cleared reads, full writes and expanded reads");
    begin
      int start;
      int stop;
      int responses_before;
      responses_before = response_count;
      show_l2 = 1'b0;
      @(negedge clk);
      start = int'($time / 10);
      for (int i = 0; i < 256; i++) begin
        case ((i / 4) % 4)
          0: send(2'd0, 14'(1000 + i / 4), 2'(i), 3'd0, 3'd0, '0, e0);
          1: send(2'd1, 14'(2000 + i / 4), 2'd0, 3'd0, 3'd0, payload, e0);
          2: send(2'd0, 14'd300, 2'(i), 3'd0, 3'd0, '0, e0);
          default: send(2'd3, 14'(3000 + i / 4), 2'd0, 3'd1, 3'd0, '0, e0);
        endcase
      end
      stop = int'($time / 10);
      repeat (60) @(negedge clk);
      $display("  stream: 256 requests in %0d cycles, %0d responses", stop - start,
        response_count - responses_before);
      if (stop - start > 258 || response_count - responses_before != 128) begin
        $display("FAIL stream rate or response count");
        errors++;
      end
    end

    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("PASS smoke");
    end else begin
      $display("FAIL smoke: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL smoke: timeout");
    $fatal(1);
  end

endmodule
