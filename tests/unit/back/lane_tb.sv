// Pixel lane testbench

module lane_tb;

  logic        clk = 1'b0;
  logic [2:0]  format;
  logic [23:0] anchor;
  logic [23:0] slope_x;
  logic [23:0] slope_y;
  logic [2:0]  y;
  logic [5:0]  residual;
  logic [23:0] depth [8];
  logic [23:0] expected [8];
  logic [23:0] pipe [3][8];
  int          errors = 0;
  int          checks = 0;

  always #5 clk = !clk;

  for (genvar x = 0; x < 8; x++) begin : gen_lane
    ztm_decomp_lane #(.X(x)) u_lane (
      .clk      (clk),
      .enable   (1'b1),
      .format   (format),
      .anchor   (anchor),
      .slope_x  (slope_x),
      .slope_y  (slope_y),
      .y        (y),
      .residual (residual),
      .depth    (depth[x])
    );
  end

  function automatic logic [23:0] reference(int x, logic [2:0] f, logic [23:0] a, logic [23:0] sx,
                                            logic [23:0] sy, logic [2:0] yy, logic [5:0] r);
    int width;
    longint value;
    longint rv;
    case (f)
      3'd1: width = 2;
      3'd2: width = 4;
      3'd3: width = 6;
      default: width = 0;
    endcase
    rv = 0;
    if (width > 0) begin
      rv = longint'(r) & ((64'd1 << width) - 1);
      if (rv >= (64'd1 << (width - 1))) begin
        rv = rv - (64'd1 << width);
      end
    end
    value = longint'(a) + longint'(x) * longint'($signed(sx)) + longint'(yy) * longint'($signed(sy)) + rv;
    return value[23:0];
  endfunction

  initial begin
    $display("lane_tb: checking 8 lanes, all formats, random operands");
    format = '0;
    anchor = '0;
    slope_x = '0;
    slope_y = '0;
    y = '0;
    residual = '0;
    for (int n = 0; n < 4000; n++) begin
      @(negedge clk);
      if (n >= 3) begin
        for (int x = 0; x < 8; x++) begin
          checks++;
          if (depth[x] !== pipe[2][x]) begin
            errors++;
            if (errors < 10) begin
              $display("lane_tb: FAIL lane %0d got %h expected %h", x, depth[x], pipe[2][x]);
            end
          end
        end
      end
      format = 3'(n % 8);
      anchor = 24'($urandom);
      slope_x = 24'($urandom);
      slope_y = 24'($urandom);
      if (n % 5 == 0) begin
        anchor = 24'hFFFFFF;
        slope_x = 24'h800000;
        slope_y = 24'h7FFFFF;
      end
      y = 3'($urandom);
      residual = 6'($urandom);
      pipe[2] = pipe[1];
      pipe[1] = pipe[0];
      for (int x = 0; x < 8; x++) begin
        pipe[0][x] = reference(x, format, anchor, slope_x, slope_y, y, residual);
      end
    end
    if (errors == 0) begin
      $display("lane_tb: PASS (%0d pixel checks)", checks);
      $finish;
    end else begin
      $display("lane_tb: FAIL (%0d of %0d pixel checks wrong)", errors, checks);
      $fatal(1);
    end
  end

endmodule
