// TAP driver

module ztm_tap_driver (
  input  logic   tck,
  input  logic   tdo,
  input  longint clk_cycle,
  output logic   tms,
  output logic   tdi
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // clk cycles of the last Update-DR and Capture-DR
  longint update_cycle;
  longint capture_cycle;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    update_cycle = 0;
    capture_cycle = 0;
  end

  // Drive TMS and TDI at the falling edge and read TDO at the rising edge
  task automatic step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic move(input bit mode);
    bit unused;
    step(mode, 1'b0, unused);
  endtask

  // Five ones reach Test-Logic-Reset from any state
  task automatic reset_by_tms();
    repeat (5) move(1'b1);
    move(1'b0);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out);
      captured[i] = out;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // Run-Test/Idle to Run-Test/Idle through Shift-DR, first bit first
  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit out;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    capture_cycle = clk_cycle;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    move(1'b1);

    // Mark the update at the falling edge inside Update-DR
    @(negedge tck);
    update_cycle = clk_cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

endmodule
