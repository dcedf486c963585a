// Issue entry status check

module l2_port_issue_check (
  input clk,
  input rst,
  input read_wait_equal,
  input drain_wait_equal
);

  // Start in reset
  initial assume (rst);

  always @(posedge clk) begin
    if (!rst) begin
      assert (read_wait_equal);
      assert (drain_wait_equal);
    end
  end

endmodule
