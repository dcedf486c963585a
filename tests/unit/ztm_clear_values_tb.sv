// Clear-value register port unit test

`timescale 1ps/1ps

module ztm_clear_values_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         clk_reg = 1'b0;
  logic         rst_reg = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [2:0]   reg_index = 3'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         cv_write_en;
  logic [2:0]   cv_index;
  logic [31:0]  cv_wdata;
  logic [255:0] cv_values;
  logic [31:0]  registers [8];
  logic         ack_previous = 1'b0;
  logic         request_previous = 1'b0;
  logic         reset_seen = 1'b0;
  int           errors = 0;
  int           transfers = 0;

  always #340 clk = !clk;
  always #2000 clk_reg = !clk_reg;

  ztm_clear_values u_dut (
    .clk_reg     (clk_reg),
    .rst_reg     (rst_reg),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_index   (reg_index),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst         (rst),
    .cv_write_en (cv_write_en),
    .cv_index    (cv_index),
    .cv_wdata    (cv_wdata),
    .cv_values   (cv_values)
  );

  // Model the clear-value registers of the response unit
  always @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 8; index++) begin
        registers[index] <= 32'd0;
      end
    end else if (cv_write_en) begin
      registers[cv_index] <= cv_wdata;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      cv_values[32*index +: 32] = registers[index];
    end
  end

  // Check the four-phase order and the reset rules, between clock edges
  always @(negedge clk_reg) begin
    if (reg_ack && !ack_previous && !request_previous) begin
      $display("FAIL: reg_ack rose without a request at %0t", $time);
      errors++;
    end
    if (!reg_ack && ack_previous && request_previous && !reset_seen) begin
      $display("FAIL: reg_ack fell before the request at %0t", $time);
      errors++;
    end
    if (reset_seen && reg_ack) begin
      $display("FAIL: reg_ack high during the register-port reset at %0t", $time);
      errors++;
    end
    ack_previous = reg_ack;
    request_previous = reg_req;
    reset_seen = rst_reg;
  end

  always @(posedge clk) begin
    if (rst && cv_write_en) begin
      $display("FAIL: clear value written during reset at %0t", $time);
      errors++;
    end
  end

  task automatic check(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("FAIL: %s is %b, expected %b at %0t", what, actual, expected, $time);
      errors++;
    end
  endtask

  // Run one four-phase transfer as the requester, with random delays
  task automatic transfer(input logic write, input logic [2:0] index, input logic [31:0] data, output logic [31:0] rdata);
    @(posedge clk_reg);
    #1;
    transfer_now(write, index, data, rdata);
  endtask

  task automatic transfer_now(input logic write, input logic [2:0] index, input logic [31:0] data, output logic [31:0] rdata);
    int waited;
    reg_write = write;
    reg_index = index;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < 200) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    if (!reg_ack) begin
      $display("FAIL: no reg_ack for transfer %0d", transfers);
      errors++;
    end
    rdata = reg_rdata;
    reg_write = 1'($urandom);
    reg_index = 3'($urandom);
    reg_wdata = $urandom;
    repeat ($urandom % 3) @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 200) begin
      @(posedge clk_reg);
      #1;
      waited++;
    end
    if (reg_ack) begin
      $display("FAIL: reg_ack stuck high after transfer %0d", transfers);
      errors++;
    end
    transfers++;
  endtask

  // Write a value and read it back exactly
  task automatic write_and_read(input logic [2:0] index);
    logic [31:0] value;
    logic [31:0] rdata;
    value = $urandom;
    transfer(1'b1, index, value, rdata);
    transfer(1'b0, index, 32'd0, rdata);
    if (rdata !== value || registers[index] !== value) begin
      $display("FAIL: clear value %0d reads %h, expected %h", index, rdata, value);
      errors++;
    end
  endtask

  task automatic release_resets();
    @(posedge clk);
    #1;
    rst = 1'b0;
    @(posedge clk_reg);
    #1;
    rst_reg = 1'b0;
  endtask

  initial begin
    logic [31:0] rdata;
    logic [31:0] expected [8];

    repeat (4) @(posedge clk_reg);
    release_resets();

    // Write all eight values and read them back in another order
    $display("unit: writes and reads");
    for (int index = 0; index < 8; index++) begin
      expected[index] = $urandom;
      transfer(1'b1, 3'(index), expected[index], rdata);
    end
    for (int index = 7; index >= 0; index--) begin
      transfer(1'b0, 3'(index), 32'd0, rdata);
      if (rdata !== expected[index]) begin
        $display("FAIL: clear value %0d reads %h, expected %h", index, rdata, expected[index]);
        errors++;
      end
    end

    // Reset clk alone at every cycle of a transfer, for the minimum of 16 cycles
    $display("unit: clk reset in each cycle of a transfer");
    for (int offset = 0; offset < 40; offset++) begin
      logic [2:0] index;
      index = 3'($urandom);
      fork
        transfer(1'($urandom), index, $urandom, rdata);
        begin
          @(posedge clk);
          repeat (offset) @(posedge clk);
          #1;
          rst = 1'b1;
          repeat (16) @(posedge clk);
          #1;
          rst = 1'b0;
        end
      join
      write_and_read(3'($urandom));
    end

    // Reset clk_reg alone at every cycle of a transfer, for the minimum of 4 cycles
    $display("unit: clk_reg reset in each cycle of a transfer");
    for (int offset = 0; offset < 12; offset++) begin
      fork
        transfer(1'($urandom), 3'($urandom), $urandom, rdata);
        begin
          repeat (offset) @(posedge clk_reg);
          #1;
          rst_reg = 1'b1;
          repeat (4) @(posedge clk_reg);
          #1;
          rst_reg = 1'b0;
        end
      join
      write_and_read(3'($urandom));
    end

    // Reset both at once, then request in the first cycle after release
    $display("unit: both resets, then a request in the first cycle after release");
    for (int offset = 0; offset < 12; offset++) begin
      fork
        transfer(1'b1, 3'($urandom), $urandom, rdata);
        begin
          repeat (offset) @(posedge clk_reg);
          #1;
          rst_reg = 1'b1;
          rst = 1'b1;
          repeat (4) @(posedge clk_reg);
          release_resets();
        end
      join
      write_and_read(3'($urandom));
    end
    for (int index = 0; index < 8; index++) begin
      rst_reg = 1'b1;
      repeat (4) @(posedge clk_reg);
      #1;
      rst_reg = 1'b0;
      expected[index] = $urandom;
      transfer_now(1'b1, 3'(index), expected[index], rdata);
      rst = 1'b1;
      repeat (16) @(posedge clk);
      #1;
      rst = 1'b0;
      transfer_now(1'b1, 3'(index), expected[index], rdata);
      transfer(1'b0, 3'(index), 32'd0, rdata);
      if (rdata !== expected[index]) begin
        $display("FAIL: clear value %0d reads %h after the resets, expected %h", index, rdata, expected[index]);
        errors++;
      end
    end

    // Check that the clk reset clears the registers and a read then returns zero
    $display("unit: read after a clk reset");
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (16) @(posedge clk);
    #1;
    rst = 1'b0;
    transfer(1'b0, 3'd2, 32'd0, rdata);
    check("read after clk reset is zero", rdata == 32'd0, 1'b1);
    $display("unit: %0d transfers", transfers);

    if (errors != 0) begin
      $fatal(1, "FAIL ztm_clear_values_tb: %0d errors", errors);
    end
    $display("PASS ztm_clear_values_tb");
    $finish;
  end

  initial begin
    #200000000;
    $fatal(1, "FAIL ztm_clear_values_tb: watchdog");
  end

endmodule
