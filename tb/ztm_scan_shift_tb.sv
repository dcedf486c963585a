// Scan shift through the stage netlist

`timescale 1ns/1ps

module ztm_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 16;
  localparam int MAX_BITS = 16384;
  localparam realtime HALF_PERIOD = 2.5ns;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // clk and clk_reg come from one tester clock in shift, and tck stands
  always #(HALF_PERIOD) clk = !clk;

  taranaki_ztm dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .rop_req_valid     (1'b0),
    .rop_req_ready     (),
    .rop_req_tile      ('0),
    .rop_req_sector    ('0),
    .rop_req_op        ('0),
    .rop_req_mask      ('0),
    .rop_req_data      ('0),
    .rop_req_index     ('0),
    .rop_req_format    ('0),
    .rop_rsp_valid     (),
    .rop_rsp_ready     (1'b0),
    .rop_rsp_data      (),
    .l2_wr_valid       (),
    .l2_wr_ready       (1'b0),
    .l2_wr_tile        (),
    .l2_wr_half        (),
    .l2_wr_evict       (),
    .l2_wr_data        (),
    .l2_wr_byte_enable (),
    .l2_rd_valid       (),
    .l2_rd_ready       (1'b0),
    .l2_rd_tile        (),
    .l2_rd_sector      (),
    .l2_ret_valid      (1'b0),
    .l2_ret_ready      (),
    .l2_ret_data       ('0),
    .l2_evict_valid    (1'b0),
    .l2_evict_ready    (),
    .l2_evict_tile     ('0),
    .clk_reg           (clk),
    .rst_reg_n         (1'b1),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_index         ('0),
    .reg_wdata         ('0),
    .reg_ack           (),
    .reg_rdata         (),
    .tck               (1'b0),
    .tms               (1'b0),
    .tdi               (1'b0),
    .trst_n            (1'b0),
    .tdo               (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  initial begin
    string path;
    int file;
    int chain;
    int seed;
    int flip;
    int cycles;
    int failed;
    int index;
    string kind;

    // read the chain lengths and which chains invert
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_shift: FAIL no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_shift: FAIL cannot open %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", chain, length[c], flip) != 3 || chain != c) begin
        $fatal(1, "scan_shift: FAIL %s has no line for chain %0d", path, c);
      end
      if (length[c] < 1 || length[c] + EXTRA_BITS > MAX_BITS) begin
        $fatal(1, "scan_shift: FAIL chain %0d length %0d is out of range", c, length[c]);
      end
      inverted[c] = flip != 0;
    end
    $fclose(file);

    // draw a pattern of the chain length plus 16 bits for each chain
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < length[c] + EXTRA_BITS; i++) begin
        pattern[c][i] = 1'($urandom);
      end
      wrong[c] = 0;
      first_wrong[c] = -1;
      if (2 * length[c] + EXTRA_BITS > cycles) begin
        cycles = 2 * length[c] + EXTRA_BITS;
      end
    end
    $display("scan_shift: shifting %0d cycles of %0.1f ns, seed %0d", cycles, 2 * HALF_PERIOD / 1ns, seed);

    // Drive each bit at the falling edge and read scan_out at the next one,
    // after the rising edge has moved the chains on by one.
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = cycle < length[c] + EXTRA_BITS ? pattern[c][cycle] : 1'b0;
      end
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        index = cycle - length[c] + 1;
        if (index >= 0 && index < length[c] + EXTRA_BITS && scan_out[c] != (pattern[c][index] ^ inverted[c])) begin
          if (wrong[c] == 0) begin
            first_wrong[c] = index;
          end
          wrong[c]++;
        end
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (inverted[c]) begin
        kind = "inverting";
      end else begin
        kind = "not inverting";
      end
      if (wrong[c] == 0) begin
        $display("scan_shift: chain %0d length %0d %s PASS, %0d bits out as shifted in",
                 c, length[c], kind, length[c] + EXTRA_BITS);
      end else begin
        $display("scan_shift: chain %0d length %0d %s FAIL, %0d of %0d bits wrong, the first at bit %0d",
                 c, length[c], kind, wrong[c], length[c] + EXTRA_BITS, first_wrong[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan_shift: PASS all %0d chains", CHAINS);
    end else begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
