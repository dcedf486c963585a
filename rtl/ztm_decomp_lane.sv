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

  logic [23:0] x_first;
  logic [23:0] x_second;
  logic        x_carry;
  logic [23:0] y_term;
  logic [5:0]  residual_value;
  logic [23:0] plane_x_q;
  logic [23:0] y_term_q;
  logic [5:0]  residual_first_q;
  logic [23:0] plane_q;
  logic [5:0]  residual_second_q;

  // Multiply the x slope by the lane constant, seven as eight less one
  always_comb begin
    x_carry = 1'b0;
    case (X)
      0: begin
        x_first = '0;
        x_second = '0;
      end
      1: begin
        x_first = slope_x;
        x_second = '0;
      end
      2: begin
        x_first = {slope_x[22:0], 1'b0};
        x_second = '0;
      end
      3: begin
        x_first = slope_x;
        x_second = {slope_x[22:0], 1'b0};
      end
      4: begin
        x_first = {slope_x[21:0], 2'b00};
        x_second = '0;
      end
      5: begin
        x_first = slope_x;
        x_second = {slope_x[21:0], 2'b00};
      end
      6: begin
        x_first = {slope_x[22:0], 1'b0};
        x_second = {slope_x[21:0], 2'b00};
      end
      default: begin
        x_first = {slope_x[20:0], 3'b000};
        x_second = ~slope_x;
        x_carry = 1'b1;
      end
    endcase
  end

  // Multiply the y slope by the row
  assign y_term = (y[0] ? slope_y : 24'd0) +
                  (y[1] ? {slope_y[22:0], 1'b0} : 24'd0) +
                  (y[2] ? {slope_y[21:0], 2'b00} : 24'd0);

  // Sign-extend the residual to six bits
  always_comb begin
    case (format)
      3'd1: residual_value = {{4{residual[1]}}, residual[1:0]};
      3'd2: residual_value = {{2{residual[3]}}, residual[3:0]};
      3'd3: residual_value = residual;
      default: residual_value = '0;
    endcase
  end

  // Add the anchor to the x term and form the y term
  always_ff @(posedge clk) begin
    if (enable) begin
      plane_x_q <= anchor + x_first + x_second + 24'(x_carry);
      y_term_q <= y_term;
      residual_first_q <= residual_value;
    end
  end

  // Add the y term
  always_ff @(posedge clk) begin
    if (enable) begin
      plane_q <= plane_x_q + y_term_q;
      residual_second_q <= residual_first_q;
    end
  end

  // Add the residual
  always_ff @(posedge clk) begin
    if (enable) begin
      depth <= plane_q + {{18{residual_second_q[5]}}, residual_second_q};
    end
  end

endmodule
