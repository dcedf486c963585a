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
  logic [23:0] residual_wide;
  logic [23:0] x_sum_q;
  logic [23:0] x_carries_q;
  logic [23:0] y_sum_q;
  logic [23:0] y_carries_q;
  logic [23:0] first_sum;
  logic [23:0] first_carries;
  logic [23:0] total_sum;
  logic [23:0] total_carries;
  logic [12:0] low_total;
  logic [11:0] low_q;
  logic        low_carry_q;
  logic [11:0] high_sum_q;
  logic [11:0] high_carries_q;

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

  assign residual_wide = {{18{residual_value[5]}}, residual_value};

  // Reduce the x and y terms to sums and carries, with each carry-in in the free carry bit
  always_ff @(posedge clk) begin
    if (enable) begin
      x_sum_q <= anchor ^ x_first ^ x_second;
      x_carries_q <= {(anchor[22:0] & x_first[22:0]) | (anchor[22:0] & x_second[22:0]) |
                      (x_first[22:0] & x_second[22:0]), x_carry};
      y_sum_q <= y_positive ^ y_negative ^ residual_wide;
      y_carries_q <= {(y_positive[22:0] & y_negative[22:0]) | (y_positive[22:0] & residual_wide[22:0]) |
                      (y_negative[22:0] & residual_wide[22:0]), y_carry};
    end
  end

  // Reduce the four vectors to two and add the low half
  assign first_sum = x_sum_q ^ x_carries_q ^ y_sum_q;
  assign first_carries = {(x_sum_q[22:0] & x_carries_q[22:0]) | (x_sum_q[22:0] & y_sum_q[22:0]) |
                          (x_carries_q[22:0] & y_sum_q[22:0]), 1'b0};
  assign total_sum = first_sum ^ first_carries ^ y_carries_q;
  assign total_carries = {(first_sum[22:0] & first_carries[22:0]) | (first_sum[22:0] & y_carries_q[22:0]) |
                          (first_carries[22:0] & y_carries_q[22:0]), 1'b0};
  assign low_total = {1'b0, total_sum[11:0]} + {1'b0, total_carries[11:0]};

  always_ff @(posedge clk) begin
    if (enable) begin
      low_q <= low_total[11:0];
      low_carry_q <= low_total[12];
      high_sum_q <= total_sum[23:12];
      high_carries_q <= total_carries[23:12];
    end
  end

  // Add the high half with the low half's carry
  always_ff @(posedge clk) begin
    if (enable) begin
      depth <= {high_sum_q + high_carries_q + 12'(low_carry_q), low_q};
    end
  end

endmodule
