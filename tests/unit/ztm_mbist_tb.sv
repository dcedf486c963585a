// MBIST through the TAP, unit test

`timescale 1ps/1ps

module ztm_mbist_tb;

  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         start_level;
  logic         quiesce;
  logic         core_idle = 1'b0;
  logic         bist_select;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic [23:0]  bist_fail;
  logic         done;
  logic         pass;
  logic [23:0]  fail_bits;
  logic         running;
  logic         func_ce = 1'b0;
  logic         func_we = 1'b0;
  logic [7:0]   func_addr = 8'd0;
  logic [31:0]  func_wdata = 32'd0;
  logic         core_writes = 1'b1;
  int           idle_delay = 0;
  int           errors = 0;
  longint       cycle = 0;
  longint       start_cycle = 0;
  longint       done_cycle = 0;
  logic         inject_faults = 1'b0;

  always #340 clk = !clk;
  always #10000 tck = !tck;

  always @(posedge clk) cycle++;

  ztm_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (start_level),
    .mbist_done    (done),
    .mbist_pass    (pass),
    .mbist_running (running),
    .mbist_fail    (fail_bits)
  );

  ztm_mbist u_mbist (
    .clk         (clk),
    .rst         (rst),
    .start_level (start_level),
    .quiesce     (quiesce),
    .core_idle   (core_idle),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail),
    .done        (done),
    .pass        (pass),
    .fail_bits   (fail_bits),
    .running     (running)
  );

  logic scan_memory = 1'b0;
  int   nonzero_words [16];

  for (genvar bank = 0; bank < 16; bank++) begin : g_meta
    logic [31:0] rdata;

    always @(posedge scan_memory) begin
      nonzero_words[bank] = 0;
      for (int address = 0; address < 256; address++) begin
        if (u_wrapper.u_macro.memory[address] !== 32'd0) begin
          nonzero_words[bank]++;
        end
      end
    end

    ztm_sram_meta u_wrapper (
      .clk         (clk),
      .rst         (rst),
      .func_ce     (func_ce),
      .func_we     (func_we),
      .func_addr   (func_addr),
      .func_wdata  (func_wdata),
      .rdata       (rdata),
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[bank])
    );
  end

  for (genvar row = 0; row < 8; row++) begin : g_stage
    logic [255:0] rdata;
    ztm_sram_stage u_wrapper (
      .clk         (clk),
      .rst         (rst),
      .func_ce     (func_ce),
      .func_we     (func_we),
      .func_addr   (func_addr[5:0]),
      .func_wdata  ({8{func_wdata}}),
      .rdata       (rdata),
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_fail   (bist_fail[16 + row])
    );
  end

  // Model the core: random traffic until quiesce, idle some cycles later
  always @(posedge clk) begin
    if (rst) begin
      func_ce <= 1'b0;
      core_idle <= 1'b0;
      idle_delay <= 0;
    end else begin
      func_ce <= !quiesce && ($urandom % 2 == 0);
      func_we <= core_writes;
      func_addr <= 8'($urandom);
      func_wdata <= $urandom;
      if (!quiesce) begin
        idle_delay <= 0;
        core_idle <= 1'b0;
      end else if (idle_delay < 20) begin
        idle_delay <= idle_delay + 1;
      end else begin
        core_idle <= 1'b1;
      end
    end
  end

  // Stop writing once MBIST has started, so the result can be read back
  always @(posedge quiesce) core_writes = 1'b0;

  // Check that no macro is accessed within four edges of a select change
  logic select_previous = 1'b0;
  logic ce_previous = 1'b0;
  int   quiet_edges = 0;

  always @(posedge clk) begin
    if (g_stage[7].u_wrapper.select_q != select_previous) begin
      quiet_edges = 4;
      if (ce_previous) begin
        $display("FAIL: macro accessed at the edge that changed the select, cycle %0d", cycle);
        errors++;
      end
    end else if (quiet_edges > 0) begin
      quiet_edges--;
    end
    if (quiet_edges > 0 && g_stage[7].u_wrapper.macro_ce) begin
      $display("FAIL: macro accessed %0d edges after a select change, cycle %0d", 5 - quiet_edges, cycle);
      errors++;
    end
    select_previous = g_stage[7].u_wrapper.select_q;
    ce_previous = g_stage[7].u_wrapper.macro_ce;
  end

  // Make one bit of bank 5 stuck at 0 and one bit of staging row 3 stuck at 1
  always @(negedge clk) begin
    if (inject_faults) begin
      g_meta[5].u_wrapper.u_macro.memory[17][3] = 1'b0;
      g_stage[3].u_wrapper.u_macro.memory[40][100] = 1'b1;
    end
  end

  // Note the start edge and the result
  always @(posedge clk) begin
    if (u_mbist.start_edge && u_mbist.state_q == 3'd0) begin
      start_cycle = cycle;
    end
    if (u_mbist.state_q == 3'd6) begin
      done_cycle = cycle + 1;
    end
  end

  task automatic check(input string what, input logic actual, input logic expected);
    if (actual !== expected) begin
      $display("FAIL: %s is %b, expected %b at %0t", what, actual, expected, $time);
      errors++;
    end
  endtask

  // Drive TMS and TDI after the falling edge and sample TDO at the rising edge
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    #1;
  endtask

  task automatic tap_instruction(input logic [3:0] value);
    logic unused;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_clock(index == 3, value[index], unused);
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic tap_data(input int length, input logic [31:0] value, output logic [31:0] captured);
    logic unused;
    captured = 32'd0;
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1, value[index], captured[index]);
    end
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
  endtask

  task automatic write_start(input logic level);
    logic [31:0] unused;
    tap_instruction(MBIST_START);
    tap_data(1, {31'd0, level}, unused);
  endtask

  task automatic read_status(output logic [26:0] status);
    logic [31:0] captured;
    tap_instruction(MBIST_STATUS);
    tap_data(27, 32'd0, captured);
    status = captured[26:0];
  endtask

  task automatic run_mbist(output logic [26:0] status);
    int polls;
    write_start(1'b1);
    polls = 0;
    read_status(status);
    while (!status[0] && polls < 200) begin
      polls++;
      read_status(status);
    end
    write_start(1'b0);
    if (!status[0]) begin
      $display("FAIL: MBIST not done after %0d status reads", polls);
      errors++;
    end
  endtask

  initial begin
    logic [26:0] status;

    // Reset both domains with the start level high on the clk side
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    #50000;
    trst_n = 1'b1;
    tap_clock(1'b0, 1'b0, status[0]);

    // Run a clean MBIST over dirty macros
    $display("unit: MBIST run on fault-free macros");
    run_mbist(status);
    check("done", status[0], 1'b1);
    check("pass", status[1], 1'b1);
    check("running low at the end", status[2], 1'b0);
    check("no fail bit", status[26:3] == 24'd0, 1'b1);
    $display("unit: mbist cycles %0d from the start edge to done", done_cycle - start_cycle);
    check("run under 20,000 cycles", done_cycle - start_cycle < 20000, 1'b1);
    scan_memory = 1'b1;
    #1;
    scan_memory = 1'b0;
    for (int bank = 0; bank < 16; bank++) begin
      if (nonzero_words[bank] != 0) begin
        $display("FAIL: bank %0d has %0d nonzero words after MBIST", bank, nonzero_words[bank]);
        errors++;
      end
    end

    // Run again with two stuck bits
    $display("unit: MBIST run with stuck bits in bank 5 and staging row 3");
    inject_faults = 1'b1;
    run_mbist(status);
    inject_faults = 1'b0;
    check("done", status[0], 1'b1);
    check("fail reported", status[1], 1'b0);
    check("fail bits of bank 5 and row 3 alone", status[26:3] == 24'h08_0020, 1'b1);
    $display("unit: fail bits %h", status[26:3]);

    // Check that neither reset starts a run while the start level is high
    $display("unit: resets with the start level high");
    write_start(1'b1);
    repeat (4000) @(posedge clk);
    check("third run done", done, 1'b1);
    #1;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    repeat (200) @(posedge clk);
    check("no run after a clk reset", running, 1'b0);
    check("done cleared by reset", done, 1'b0);
    check("pass kept through reset", pass, 1'b1);
    trst_n = 1'b0;
    #30000;
    trst_n = 1'b1;
    check("start level cleared by trst_n", start_level, 1'b0);
    repeat (200) @(posedge clk);
    check("no run after a TAP reset", running, 1'b0);

    if (errors != 0) begin
      $fatal(1, "FAIL ztm_mbist_tb: %0d errors", errors);
    end
    $display("PASS ztm_mbist_tb");
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000000;
    $fatal(1, "FAIL ztm_mbist_tb: watchdog");
  end

endmodule
