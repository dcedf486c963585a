// Staging macro wrapper

module ztm_sram_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         func_ce,
  input  logic         func_we,
  input  logic [5:0]   func_addr,
  input  logic [255:0] func_wdata,
  output logic [255:0] rdata,
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_fail
);

  logic         select_q;
  logic [7:0]   select_q_data;
  logic         bist_in_range;
  logic         bist_ce_q;
  logic         bist_we_q;
  logic [5:0]   bist_addr_q;
  logic [7:0]   bist_data_q;
  logic         range_first_q;
  logic         range_second_q;
  logic         check_q;
  logic [7:0]   expect_q;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;
  logic [255:0] macro_rdata;
  logic [7:0]   mismatch_q;
  logic         fail_held;

  // Skip BIST addresses above the 64 rows of this macro
  assign bist_in_range = bist_addr[7:6] == 2'b00;

  // Register the select and the BIST command. The select, data and expected value
  // are held once for each 32 data bits, to keep each flop's load small.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
      select_q_data <= '0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      range_first_q <= 1'b0;
      range_second_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      select_q <= bist_select;
      select_q_data <= {8{bist_select}};
      bist_ce_q <= bist_ce && bist_in_range;
      bist_we_q <= bist_we;
      range_first_q <= bist_in_range;
      range_second_q <= range_first_q;
      check_q <= bist_check && range_second_q;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr[5:0];
    bist_data_q <= {8{bist_data}};
    expect_q <= {8{bist_expect}};
  end

  // Select the macro inputs
  assign macro_ce = select_q ? bist_ce_q : func_ce;
  assign macro_we = select_q ? bist_we_q : func_we;
  assign macro_addr = select_q ? bist_addr_q : func_addr;

  for (genvar w = 0; w < 8; w++) begin : gen_word
    assign macro_wdata[32*w +: 32] = select_q_data[w] ? {32{bist_data_q[w]}} : func_wdata[32*w +: 32];
  end

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  // Register the read data
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // Compare each 32 bits behind the read data register and gather the results after the next
  // edge, because the whole 256-bit compare does not fit in one cycle. The fail output ORs the
  // held fail with the new results, so a failing read shows at the same edge as before.
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_q <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        mismatch_q[w] <= check_q && rdata[32*w +: 32] != {32{expect_q[w]}};
      end
    end
  end

  // Hold failures until the next select
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_held <= 1'b0;
    end else if (bist_select && !select_q) begin
      fail_held <= 1'b0;
    end else if (mismatch_q != '0) begin
      fail_held <= 1'b1;
    end
  end

  assign bist_fail = fail_held || mismatch_q != '0;

endmodule
