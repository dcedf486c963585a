// TAP unit test

`timescale 1ps/1ps

module ztm_tap_tb;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  logic        tck = 1'b0;
  logic        tck_enable = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        mbist_start;
  logic        mbist_done = 1'b0;
  logic        mbist_pass = 1'b0;
  logic        mbist_running = 1'b0;
  logic [23:0] mbist_fail = 24'd0;
  int          errors = 0;

  always #10000 tck = tck_enable ? !tck : tck;

  ztm_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_pass    (mbist_pass),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail)
  );

  // Check that TDO only moves on a falling edge
  always @(tdo) begin
    if (tck !== 1'b0 && trst_n) begin
      $display("FAIL: tdo changed with tck high at %0t", $time);
      errors++;
    end
  end

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      $display("FAIL: %s is %h, expected %h at %0t", what, actual, expected, $time);
      errors++;
    end
  endtask

  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic tap_idle(input int count);
    logic unused;
    for (int index = 0; index < count; index++) begin
      tap_clock(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_instruction(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_clock(index == 3, value[index], captured[index]);
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  // Shift a data register, passing through Pause-DR halfway to test that path
  task automatic tap_data(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = 64'd0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1 || index == length / 2, value[index], captured[index]);
      if (index == length / 2 && index != length - 1) begin
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
        tap_clock(1'b1, 1'b0, unused);
        tap_clock(1'b0, 1'b0, unused);
      end
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  initial begin
    logic [3:0]  ir_captured;
    logic [63:0] captured;

    // Reset with tck stopped
    $display("unit: trst_n with tck stopped");
    tck_enable = 1'b0;
    #1000;
    trst_n = 1'b0;
    #5000;
    trst_n = 1'b1;
    #5000;
    check("TAP state after trst_n", u_tap.state, 4'hf);
    check("instruction after trst_n", u_tap.instruction, IDCODE);
    check("start level after trst_n", mbist_start, 1'b0);
    check("tdo after trst_n", tdo, 1'b0);
    tck_enable = 1'b1;
    tap_idle(1);

    // Read IDCODE, the instruction selected by reset
    $display("unit: IDCODE");
    tap_data(32, 64'd0, captured);
    check("IDCODE after reset", captured[31:0], 32'h0a7d_0001);

    // Check the instruction capture value and BYPASS
    $display("unit: instruction capture and BYPASS");
    tap_instruction(BYPASS, ir_captured);
    check("instruction capture", ir_captured, 4'b0001);
    tap_data(9, 64'b1_0110_1011, captured);
    check("BYPASS delays by one bit", captured[8:0], 9'b0_1101_0110);
    tap_instruction(4'b0110, ir_captured);
    tap_data(9, 64'b1_0110_1011, captured);
    check("unused code acts as BYPASS", captured[8:0], 9'b0_1101_0110);

    // Write and read back the start level
    $display("unit: MBIST_START");
    tap_instruction(MBIST_START, ir_captured);
    tap_data(1, 64'd1, captured);
    check("start level written", mbist_start, 1'b1);
    tap_data(1, 64'd1, captured);
    check("start level read back", captured[0], 1'b1);
    tap_instruction(IDCODE, ir_captured);
    tap_data(32, 64'd0, captured);
    check("start level kept under another instruction", mbist_start, 1'b1);

    // Check that the instruction and the start level change on the falling edge in Update-IR and Update-DR
    $display("unit: updates on the falling edge of tck");
    tap_clock(1'b1, 1'b0, ir_captured[0]);
    tap_clock(1'b1, 1'b0, ir_captured[0]);
    tap_clock(1'b0, 1'b0, ir_captured[0]);
    tap_clock(1'b0, 1'b0, ir_captured[0]);
    for (int index = 0; index < 4; index++) begin
      tap_clock(index == 3, MBIST_START[index], ir_captured[0]);
    end
    tap_clock(1'b1, 1'b0, ir_captured[0]);
    check("instruction on entering Update-IR", u_tap.instruction, IDCODE);
    @(negedge tck);
    #1;
    check("instruction after the falling edge in Update-IR", u_tap.instruction, MBIST_START);
    tms = 1'b1;
    @(posedge tck);
    #1;
    tap_clock(1'b0, 1'b0, ir_captured[0]);
    tap_clock(1'b0, 1'b0, ir_captured[0]);
    tap_clock(1'b1, 1'b0, ir_captured[0]);
    tap_clock(1'b1, 1'b0, ir_captured[0]);
    check("start level on entering Update-DR", mbist_start, 1'b1);
    @(negedge tck);
    #1;
    check("start level after the falling edge in Update-DR", mbist_start, 1'b0);
    tms = 1'b0;
    @(posedge tck);
    #1;
    tap_data(1, 64'd1, captured);
    check("start level written again", mbist_start, 1'b1);

    // Read the status before and after done
    $display("unit: MBIST_STATUS");
    mbist_running = 1'b1;
    mbist_pass = 1'b1;
    mbist_fail = 24'hff_ffff;
    tap_instruction(MBIST_STATUS, ir_captured);
    tap_data(27, 64'd0, captured);
    check("status while running", captured[26:0], 27'b100);
    mbist_running = 1'b0;
    mbist_done = 1'b1;
    mbist_pass = 1'b0;
    mbist_fail = 24'h80_0021;
    tap_data(27, 64'd0, captured);
    check("status when done", captured[26:0], {24'h80_0021, 3'b001});
    mbist_fail = 24'd0;
    mbist_pass = 1'b1;
    tap_data(40, 64'h1555, captured);
    check("status with pass", captured[26:0], 27'b011);
    check("status register length is 27", captured[39:27], 13'h1555);

    // Return to IDCODE through five TMS ones; the start level stays
    $display("unit: reset through TMS");
    tap_instruction(BYPASS, ir_captured);
    for (int index = 0; index < 5; index++) begin
      tap_clock(1'b1, 1'b0, ir_captured[0]);
    end
    check("state after five TMS ones", u_tap.state, 4'hf);
    tap_idle(1);
    tap_data(32, 64'd0, captured);
    check("IDCODE after TMS reset", captured[31:0], 32'h0a7d_0001);
    check("start level kept through TMS reset", mbist_start, 1'b1);

    // Reset in the middle of a shift
    $display("unit: trst_n during Shift-DR");
    tap_clock(1'b1, 1'b0, ir_captured[0]);
    tap_clock(1'b0, 1'b0, ir_captured[0]);
    tap_clock(1'b0, 1'b0, ir_captured[0]);
    #3000;
    trst_n = 1'b0;
    #1000;
    check("state after trst_n in Shift-DR", u_tap.state, 4'hf);
    check("start level after trst_n", mbist_start, 1'b0);
    trst_n = 1'b1;
    tap_idle(2);
    tap_data(32, 64'd0, captured);
    check("IDCODE after trst_n", captured[31:0], 32'h0a7d_0001);

    if (errors != 0) begin
      $fatal(1, "FAIL ztm_tap_tb: %0d errors", errors);
    end
    $display("PASS ztm_tap_tb");
    $finish;
  end

  initial begin
    #100000000;
    $fatal(1, "FAIL ztm_tap_tb: watchdog");
  end

endmodule
