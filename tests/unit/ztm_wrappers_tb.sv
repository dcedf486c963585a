// Synchronizer and clock gate unit test

`timescale 1ps/1ps

module ztm_wrappers_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic data_in = 1'b0;
  logic data_low;
  logic data_high;
  logic async_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n_sync;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gated_clk;
  int   errors = 0;
  int   gated_edges = 0;

  always #340 clk = !clk;

  ztm_sync u_sync_low (
    .clk      (clk),
    .rst      (rst),
    .data_in  (data_in),
    .data_out (data_low)
  );

  ztm_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_high (
    .clk      (clk),
    .rst      (rst),
    .data_in  (data_in),
    .data_out (data_high)
  );

  ztm_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (rst_n_sync)
  );

  ztm_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic check(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("FAIL: %s is %b, expected %b at %0t", what, actual, expected, $time);
      errors++;
    end
  endtask

  initial begin
    // Check reset values of the bit synchronizers
    $display("unit: ztm_sync reset values");
    repeat (2) @(posedge clk);
    #1;
    check("sync low in reset", data_low, 1'b0);
    check("sync high in reset", data_high, 1'b1);

    // Check the two-edge latency
    $display("unit: ztm_sync latency");
    rst = 1'b0;
    data_in = 1'b1;
    @(posedge clk);
    #1;
    check("sync low after one edge", data_low, 1'b0);
    @(posedge clk);
    #1;
    check("sync low after two edges", data_low, 1'b1);
    data_in = 1'b0;
    @(posedge clk);
    #1;
    check("sync high after one edge", data_high, 1'b1);
    @(posedge clk);
    #1;
    check("sync high after two edges", data_high, 1'b0);

    // Check asynchronous assertion and two-edge release of the reset synchronizer
    $display("unit: ztm_reset_sync");
    check("reset sync held", rst_n_sync, 1'b0);
    @(negedge clk);
    async_rst_n = 1'b1;
    @(posedge clk);
    #1;
    check("reset sync after one edge", rst_n_sync, 1'b0);
    @(posedge clk);
    #1;
    check("reset sync after two edges", rst_n_sync, 1'b1);
    #100;
    async_rst_n = 1'b0;
    #1;
    check("reset sync asserts without a clock edge", rst_n_sync, 1'b0);
    @(negedge clk);
    async_rst_n = 1'b1;
    scan_mode = 1'b1;
    #1;
    check("reset sync bypass in scan mode", rst_n_sync, 1'b1);
    async_rst_n = 1'b0;
    #1;
    check("reset sync bypass follows the pin", rst_n_sync, 1'b0);
    scan_mode = 1'b0;
    async_rst_n = 1'b1;

    // Check the clock gate against its enables
    $display("unit: ztm_clock_gate");
    @(posedge clk);
    gated_edges = 0;
    repeat (4) @(posedge clk);
    check("no gated edge while disabled", gated_edges != 0, 1'b0);
    enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check("four gated edges while enabled", gated_edges == 4, 1'b1);
    enable = 1'b0;
    @(posedge clk);
    gated_edges = 0;
    scan_en = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check("four gated edges with scan_en", gated_edges == 4, 1'b1);
    scan_en = 1'b0;

    // Check that an enable change in the high phase does not cut the pulse
    enable = 1'b1;
    @(posedge clk);
    #100;
    enable = 1'b0;
    #1;
    check("gated clock held through the high phase", gated_clk, 1'b1);
    @(negedge clk);
    @(posedge clk);
    #1;
    check("gated clock off after the low phase", gated_clk, 1'b0);

    if (errors != 0) begin
      $fatal(1, "FAIL ztm_wrappers_tb: %0d errors", errors);
    end
    $display("PASS ztm_wrappers_tb");
    $finish;
  end

endmodule
