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

  logic [23:0] residual_value;
  logic [23:0] x_term;
  logic [23:0] y_term;
  logic [23:0] base_q;
  logic [23:0] y_term_q;

  // Sign-extend the residual to its format width
  always_comb begin
    case (format)
      3'd1: residual_value = {{22{residual[1]}}, residual[1:0]};
      3'd2: residual_value = {{20{residual[3]}}, residual[3:0]};
      3'd3: residual_value = {{18{residual[5]}}, residual[5:0]};
      default: residual_value = '0;
    endcase
  end

  // Multiply the slopes by shifts and adds
  assign x_term = (X[0] ? slope_x : 24'd0) +
                  (X[1] ? {slope_x[22:0], 1'b0} : 24'd0) +
                  (X[2] ? {slope_x[21:0], 2'b00} : 24'd0);

  assign y_term = (y[0] ? slope_y : 24'd0) +
                  (y[1] ? {slope_y[22:0], 1'b0} : 24'd0) +
                  (y[2] ? {slope_y[21:0], 2'b00} : 24'd0);

  // Add the anchor, x term and residual, and form the y term
  always_ff @(posedge clk) begin
    if (enable) begin
      base_q <= anchor + x_term + residual_value;
      y_term_q <= y_term;
    end
  end

  // Add the y term
  always_ff @(posedge clk) begin
    if (enable) begin
      depth <= base_q + y_term_q;
    end
  end

endmodule
