// Register-port requester

module ztm_reg_driver
  import ztm_reference::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic        reg_req,
  output logic        reg_write,
  output logic [2:0]  reg_index,
  output logic [31:0] reg_wdata
);

  localparam int DONE = 0;
  localparam int ABORTED = 1;
  localparam int TIMED_OUT = 2;

  // clk_reg cycles of the last transfer, to the acknowledge and to its end
  int cycles_to_ack;
  int cycles_total;
  int timeout;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_index = '0;
    reg_wdata = '0;
    cycles_to_ack = 0;
    cycles_total = 0;
    timeout = 200;
  end

  // Drop the request at once when the register-port reset is asserted
  always @(negedge rst_reg_n) begin
    reg_req = 1'b0;
  end

  // Put the next transfer's fields on the port with the request low
  function automatic void preset(input bit write, input int index, input logic [31:0] value);
    reg_write = write;
    reg_index = 3'(index);
    reg_wdata = value;
  endfunction

  // Four-phase transfer; inputs change and outputs are read at the falling edge
  task automatic transfer(input bit write, input int index, input logic [31:0] value,
                          output logic [31:0] data, output int status, input bit through_reset = 0);
    int count;
    data = '0;
    status = DONE;
    count = 0;

    // Wait for the previous acknowledge to fall
    @(negedge clk_reg);
    while (reg_ack !== 1'b0 || (!rst_reg_n && !through_reset)) begin
      @(negedge clk_reg);
      count++;
      if (count > timeout) begin
        status = TIMED_OUT;
        return;
      end
    end

    // Raise the request
    reg_write = write;
    reg_index = 3'(index);
    reg_wdata = value;
    reg_req = 1'b1;
    count = 0;
    do begin
      @(negedge clk_reg);
      count++;
      if (!rst_reg_n && !through_reset) begin
        reg_req = 1'b0;
        status = ABORTED;
        return;
      end
      if (count > timeout) begin
        reg_req = 1'b0;
        status = TIMED_OUT;
        return;
      end
    end while (reg_ack !== 1'b1);
    cycles_to_ack = count;
    data = reg_rdata;

    // Drop the request and hold the read data check until the acknowledge falls
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      if (!write && reg_rdata !== data) begin
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", data, reg_rdata));
        data = reg_rdata;
      end
      @(negedge clk_reg);
      count++;
      if (!rst_reg_n) begin
        status = ABORTED;
        return;
      end
      if (count > timeout) begin
        status = TIMED_OUT;
        return;
      end
    end
    cycles_total = count;
  endtask

endmodule
