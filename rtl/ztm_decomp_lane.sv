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
  logic [23:0] y_positive;
  logic [23:0] y_negative;
  logic        y_carry;
  logic [5:0]  residual_value;
  logic [23:0] anchor_x_q;
  logic [23:0] slope_sum_q;
  logic [23:0] y_negative_q;
  logic        y_carry_q;
  logic [5:0]  residual_first_q;
  logic [23:0] plane_q;
  logic [23:0] offset_q;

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

  // Split the y slope times the row into a shifted slope and a small signed one
  always_comb begin
    y_negative = '0;
    y_carry = 1'b0;
    case (y)
      3'd0: y_positive = '0;
      3'd1: y_positive = slope_y;
      3'd2: y_positive = {slope_y[22:0], 1'b0};
      3'd3: begin
        y_positive = {slope_y[21:0], 2'b00};
        y_negative = ~slope_y;
        y_carry = 1'b1;
      end
      3'd4: y_positive = {slope_y[21:0], 2'b00};
      3'd5: begin
        y_positive = {slope_y[21:0], 2'b00};
        y_negative = slope_y;
      end
      3'd6: begin
        y_positive = {slope_y[20:0], 3'b000};
        y_negative = ~{slope_y[22:0], 1'b0};
        y_carry = 1'b1;
      end
      default: begin
        y_positive = {slope_y[20:0], 3'b000};
        y_negative = ~slope_y;
        y_carry = 1'b1;
      end
    endcase
  end

  // Sign-extend the residual to six bits
  always_comb begin
    case (format)
      3'd1: residual_value = {{4{residual[1]}}, residual[1:0]};
      3'd2: residual_value = {{2{residual[3]}}, residual[3:0]};
      3'd3: residual_value = residual;
      default: residual_value = '0;
    endcase
  end

  // Add in pairs, one adder deep in each stage
  always_ff @(posedge clk) begin
    if (enable) begin
      anchor_x_q <= anchor + x_first;
      slope_sum_q <= x_second + y_positive + 24'(x_carry);
      y_negative_q <= y_negative;
      y_carry_q <= y_carry;
      residual_first_q <= residual_value;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      plane_q <= anchor_x_q + slope_sum_q;
      offset_q <= y_negative_q + {{18{residual_first_q[5]}}, residual_first_q} + 24'(y_carry_q);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      depth <= plane_q + offset_q;
    end
  end

endmodule
