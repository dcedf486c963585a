// Metadata macro wrapper

module ztm_sram_meta (
  input  logic        clk,
  input  logic        rst,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [31:0] func_wdata,
  output logic [31:0] rdata,
  output logic [31:0] read_word,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        select_q;
  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        check_q;
  logic        expect_q;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;
  logic        mismatch_q;
  logic        fail_held;

  // Register the select and the BIST command
  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= 1'b0;
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      select_q <= bist_select;
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      check_q <= bist_check;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    expect_q <= bist_expect;
  end

  // Select the macro inputs
  assign macro_ce = select_q ? bist_ce_q : func_ce;
  assign macro_we = select_q ? bist_we_q : func_we;
  assign macro_addr = select_q ? bist_addr_q : func_addr;
  assign macro_wdata = select_q ? {32{bist_data_q}} : func_wdata;

  fakeram7_256x32 u_macro (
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

  assign read_word = macro_rdata;

  // Register the compare and let the fail output OR it with the held fail, to keep the compare
  // apart from the loaded read data without delaying a failing read.
  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch_q <= 1'b0;
    end else begin
      mismatch_q <= check_q && rdata != {32{expect_q}};
    end
  end

  // Hold failures until the next select
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_held <= 1'b0;
    end else if (bist_select && !select_q) begin
      fail_held <= 1'b0;
    end else if (mismatch_q) begin
      fail_held <= 1'b1;
    end
  end

  assign bist_fail = fail_held || mismatch_q;

endmodule
