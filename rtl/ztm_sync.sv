// Two-flop bit synchronizer

module ztm_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic data_in,
  output logic data_out
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= RESET_VALUE;
      second_q <= RESET_VALUE;
    end else begin
      first_q <= data_in;
      second_q <= first_q;
    end
  end

  assign data_out = second_q;

endmodule
