// Reset synchronizer

module ztm_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first_qn;
  logic second_qn;

  // The first flop presets (QN high) and the second clears (QN low) on the
  // reset input, so the chain needs no inverters and rst_n_sync is QN of the
  // second flop.
  DFFASRHQNx1_ASAP7_75t_L u_first_flop (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_flop (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (second_qn)
  );

  // Pass the pin straight through in scan mode. The two flops are off the
  // chains, so this is the only way for the tester to control the reset.
  assign rst_n_sync = scan_mode ? async_rst_n : second_qn;

endmodule
