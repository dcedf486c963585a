// Macro wrapper unit test

`timescale 1ps/1ps

module ztm_sram_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         func_ce = 1'b0;
  logic         func_we = 1'b0;
  logic [7:0]   func_addr = 8'd0;
  logic [31:0]  func_wdata = 32'd0;
  logic [31:0]  meta_rdata;
  logic [5:0]   stage_func_addr = 6'd0;
  logic [255:0] stage_func_wdata = 256'd0;
  logic [255:0] stage_rdata;
  logic         bist_select = 1'b0;
  logic         bist_ce = 1'b0;
  logic         bist_we = 1'b0;
  logic [7:0]   bist_addr = 8'd0;
  logic         bist_data = 1'b0;
  logic         bist_check = 1'b0;
  logic         bist_expect = 1'b0;
  logic         meta_fail;
  logic         stage_fail;
  int           errors = 0;

  always #340 clk = !clk;

  ztm_sram_meta u_meta (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (func_ce),
    .func_we     (func_we),
    .func_addr   (func_addr),
    .func_wdata  (func_wdata),
    .rdata       (meta_rdata),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (meta_fail)
  );

  ztm_sram_stage u_stage (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (func_ce),
    .func_we     (func_we),
    .func_addr   (stage_func_addr),
    .func_wdata  (stage_func_wdata),
    .rdata       (stage_rdata),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (stage_fail)
  );

  task automatic check(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("FAIL: %s is %b, expected %b at %0t", what, actual, expected, $time);
      errors++;
    end
  endtask

  // Drive one cycle from the functional side, just after a clock edge as a
  // core flop would
  task automatic func_cycle(input logic ce, input logic we, input logic [7:0] address, input logic [31:0] data);
    func_ce = ce;
    func_we = we;
    func_addr = address;
    stage_func_addr = address[5:0];
    func_wdata = data;
    stage_func_wdata = {8{data}};
    @(posedge clk);
    #1;
  endtask

  // Drive one cycle from the BIST side, with check and expect two cycles late
  logic [1:0] check_pipe = 2'b00;
  logic [1:0] expect_pipe = 2'b00;

  task automatic bist_cycle(input logic ce, input logic we, input logic [7:0] address, input logic data);
    bist_ce = ce;
    bist_we = we;
    bist_addr = address;
    bist_data = data;
    bist_check = check_pipe[1];
    bist_expect = expect_pipe[1];
    check_pipe = {check_pipe[0], ce && !we};
    expect_pipe = {expect_pipe[0], data};
    @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // Write and read back through the functional port
    $display("unit: functional write and read");
    func_cycle(1'b1, 1'b1, 8'd5, 32'h1234_5678);
    func_cycle(1'b1, 1'b1, 8'd70, 32'hcafe_f00d);
    func_cycle(1'b1, 1'b0, 8'd5, 32'd0);
    check("meta rdata not yet valid at the read edge", meta_rdata === 32'h1234_5678, 1'b0);
    func_cycle(1'b0, 1'b0, 8'd0, 32'd0);
    #1;
    check("meta rdata one edge after the read edge", meta_rdata == 32'h1234_5678, 1'b1);
    check("stage rdata one edge after the read edge", stage_rdata == {8{32'h1234_5678}}, 1'b1);
    func_cycle(1'b1, 1'b1, 8'd9, 32'h0bad_0bad);
    func_cycle(1'b0, 1'b0, 8'd0, 32'd0);
    #1;
    check("rdata holds over a write", meta_rdata == 32'h1234_5678, 1'b1);
    func_cycle(1'b1, 1'b0, 8'd70, 32'd0);
    func_cycle(1'b0, 1'b0, 8'd0, 32'd0);

    check("meta read of row 70", meta_rdata == 32'hcafe_f00d, 1'b1);
    check("stage row 70 wraps to row 6", stage_rdata == {8{32'hcafe_f00d}}, 1'b1);

    // Take the macros for BIST; functional activity must not reach them
    $display("unit: BIST write, read and compare");
    bist_select = 1'b1;
    repeat (4) bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    check("fail clear after select rises", meta_fail || stage_fail, 1'b0);
    func_ce = 1'b1;
    func_we = 1'b1;
    func_addr = 8'd5;
    bist_cycle(1'b1, 1'b1, 8'd5, 1'b1);
    bist_cycle(1'b1, 1'b1, 8'd69, 1'b0);
    bist_cycle(1'b1, 1'b0, 8'd5, 1'b1);
    repeat (4) bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    check("no fail on a matching read", meta_fail || stage_fail, 1'b0);
    check("functional write blocked while selected", u_meta.u_macro.memory[5] == 32'hffff_ffff, 1'b1);

    // Check that a read above row 63 changes nothing in the staging macro
    bist_cycle(1'b1, 1'b1, 8'd200, 1'b0);
    bist_cycle(1'b1, 1'b0, 8'd200, 1'b1);
    repeat (4) bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    check("meta fails on a wrong expect", meta_fail, 1'b1);
    check("stage ignores addresses above 63", stage_fail, 1'b0);
    check("stage row 9 kept", u_stage.u_macro.memory[9] == {8{32'h0bad_0bad}}, 1'b1);

    // Check a wrong expect on the staging macro, and that fail is sticky
    bist_cycle(1'b1, 1'b0, 8'd5, 1'b0);
    repeat (2) bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    #1;
    check("stage fail one cycle early", stage_fail, 1'b0);
    bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    #1;
    check("stage fails on a wrong expect", stage_fail, 1'b1);
    check("meta fail sticky", meta_fail, 1'b1);
    func_ce = 1'b0;

    // Release and take the macros again; the rise clears fail
    bist_select = 1'b0;
    repeat (4) bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    check("fail kept after select falls", meta_fail && stage_fail, 1'b1);
    bist_select = 1'b1;
    bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    check("fail cleared by the select rise", meta_fail || stage_fail, 1'b0);
    bist_select = 1'b0;
    repeat (4) bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    func_cycle(1'b1, 1'b0, 8'd69, 32'd0);
    func_cycle(1'b0, 1'b0, 8'd0, 32'd0);
    func_cycle(1'b0, 1'b0, 8'd0, 32'd0);
    #1;
    check("BIST write seen from the functional port", meta_rdata == 32'd0, 1'b1);

    // Check that reset clears fail
    bist_select = 1'b1;
    repeat (4) bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    bist_cycle(1'b1, 1'b0, 8'd5, 1'b0);
    repeat (4) bist_cycle(1'b0, 1'b0, 8'd0, 1'b0);
    check("fail before reset", meta_fail, 1'b1);
    rst = 1'b1;
    @(posedge clk);
    #1;
    check("fail cleared by reset", meta_fail || stage_fail, 1'b0);

    if (errors != 0) begin
      $fatal(1, "FAIL ztm_sram_tb: %0d errors", errors);
    end
    $display("PASS ztm_sram_tb");
    $finish;
  end

endmodule
