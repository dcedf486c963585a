// Issue entry status check in the L2 port

bind ztm_l2_port l2_port_issue_check u_issue_check (
  .clk              (clk),
  .rst              (rst),
  .read_wait_equal  (issue_read_wait == write_read_wait[write_issue]),
  .drain_wait_equal (issue_drain_wait == write_drain_wait[write_issue])
);
