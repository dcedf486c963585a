// Decoder pixel lane

module ztm_decomp_lane #(
  parameter int X = 0
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [2:0]  format,
  input  logic [23:0] anchor,
  input  logic [23:0] slope_x,
  input  logic [23:0] slope_y,
  input  logic [2:0]  y,
  input  logic [5:0]  residual,
  output logic [23:0] depth
);

endmodule
