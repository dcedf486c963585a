// Metadata banks and forwarding

module ztm_meta
  import ztm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // S-stage read
  input  logic                  s_valid,
  input  logic [TILE_BITS-1:0]  s_tile,
  input  logic                  s_advance,
  output logic                  s_bank_busy,

  // D-stage decision
  input  logic                  d_write,
  output logic [7:0]            d_byte,
  input  logic [7:0]            d_new_byte,

  output logic                  fill_done,

  // BIST broadcast
  input  logic                  bist_select,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic [15:0]           bist_fail
);

  localparam int BANKS = 16;
  localparam int LANES_PER_WORD = 4;
  localparam int KEY_BITS = 12;

  // bank input registers
  logic [BANKS-1:0]     bank_ce;
  logic [BANKS-1:0]     bank_we;
  logic [7:0]           bank_row [BANKS];
  logic [31:0]          bank_word [BANKS];
  logic [31:0]          bank_read [BANKS];

  // reset fill
  logic                 fill_active;
  logic [7:0]           fill_row;

  // own copy of the pipeline tiles
  logic                 r1_valid;
  logic [TILE_BITS-1:0] r1_tile;
  logic                 m_valid;
  logic [TILE_BITS-1:0] m_tile;
  logic                 d_valid;
  logic [TILE_BITS-1:0] d_tile;
  logic                 s_skip;

  // write history
  logic                 history_valid [2];
  logic [KEY_BITS-1:0]  history_key [2];
  logic [31:0]          history_word [2];

  // M-stage bank select and the word it picks
  logic [BANKS-1:0]     read_select;
  logic [31:0]          read_word;
  logic [31:0]          macro_word;

  // D-stage word selects, registered from M
  logic                 macro_select;
  logic [LANES_PER_WORD-1:0] macro_byte_select;
  logic [1:0]           history_select;
  logic [LANES_PER_WORD-1:0] history_byte_select [2];
  logic                 m_newest_hit;
  logic                 m_older_hit;

  logic [KEY_BITS-1:0]  d_key;
  logic [KEY_BITS-1:0]  m_key;
  logic [31:0]          d_word;
  logic [31:0]          d_new_word;

  // Step through every row once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_active <= 1'b1;
      fill_row <= '0;
    end else if (fill_active) begin
      fill_row <= fill_row + 1'b1;
      if (fill_row == 8'd255) begin
        fill_active <= 1'b0;
      end
    end
  end

  assign fill_done = !fill_active;

  // Follow the requests through R1, M and D
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      m_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      r1_valid <= s_advance;
      m_valid <= r1_valid;
      d_valid <= m_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_tile <= s_tile;
    m_tile <= r1_tile;
    d_tile <= m_tile;
  end

  assign m_key = m_tile[KEY_BITS-1:0];
  assign d_key = d_tile[KEY_BITS-1:0];

  // Skip the read when R1 holds the same key
  assign s_skip = r1_valid && s_tile[KEY_BITS-1:0] == r1_tile[KEY_BITS-1:0];

  // The D write takes the bank input registers at the same edge as the S read would, so hold S.
  assign s_bank_busy = d_write && d_tile[3:0] == s_tile[3:0] && !s_skip;

  // Load the bank input registers. The head of S reads its bank whether or not it advances,
  // which keeps the hold and credit decision off the clock gate enables. A read for a request
  // that stays in S is not used.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic       write_here;
    logic       read_here;
    logic       load;
    logic       gated_clk;
    logic [7:0] row_q;
    logic [31:0] word_q;

    assign write_here = d_write && d_tile[3:0] == 4'(b);
    assign read_here = s_valid && s_tile[3:0] == 4'(b);
    assign load = fill_active || write_here || read_here;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= load;
        bank_we[b] <= fill_active || write_here;
      end
    end

    ztm_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (fill_active) begin
        row_q <= fill_row;
        word_q <= '0;
      end else if (write_here) begin
        row_q <= d_tile[11:4];
        word_q <= d_new_word;
      end else begin
        row_q <= s_tile[11:4];
        word_q <= d_new_word;
      end
    end

    assign bank_row[b] = row_q;
    assign bank_word[b] = word_q;
  end

  // Match M against the two decisions it will see as history at D
  assign m_newest_hit = d_valid && d_key == m_key;
  assign m_older_hit = history_valid[0] && history_key[0] == m_key;

  // Pick the bank's word as it leaves the macro and register it at E3. The macro access is
  // short next to the cycle, so the OR across the 16 banks is done in M and the D decision
  // starts from one word in flops.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_select[b] <= r1_tile[3:0] == 4'(b);
    end
  end

  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_word = read_word | ({32{read_select[b]}} & bank_read[b]);
    end
  end

  always_ff @(posedge clk) begin
    macro_word <= read_word;
  end

  // Register one-hot word and byte selects for D
  always_ff @(posedge clk) begin
    history_select[0] <= m_newest_hit;
    history_select[1] <= m_older_hit && !m_newest_hit;
    macro_select <= !m_newest_hit && !m_older_hit;
    for (int l = 0; l < LANES_PER_WORD; l++) begin
      macro_byte_select[l] <= !m_newest_hit && !m_older_hit && m_tile[13:12] == 2'(l);
      history_byte_select[0][l] <= m_newest_hit && m_tile[13:12] == 2'(l);
      history_byte_select[1][l] <= m_older_hit && !m_newest_hit && m_tile[13:12] == 2'(l);
    end
  end

  // Forward the two newest decisions over the macro word
  always_comb begin
    d_word = {32{macro_select}} & macro_word;
    for (int h = 0; h < 2; h++) begin
      d_word = d_word | ({32{history_select[h]}} & history_word[h]);
    end
  end

  always_comb begin
    d_byte = '0;
    for (int l = 0; l < LANES_PER_WORD; l++) begin
      d_byte = d_byte | ({8{macro_byte_select[l]}} & macro_word[8*l +: 8]);
    end
    for (int h = 0; h < 2; h++) begin
      for (int l = 0; l < LANES_PER_WORD; l++) begin
        d_byte = d_byte | ({8{history_byte_select[h][l]}} & history_word[h][8*l +: 8]);
      end
    end
  end

  // Insert the decided byte. Each byte lane is written through a constant select, for the
  // same netlist reason as the clear values in the response queue.
  always_comb begin
    d_new_word = d_word;
    for (int i = 0; i < 4; i++) begin
      if (d_tile[13:12] == 2'(i)) begin
        d_new_word[8*i +: 8] = d_new_byte;
      end
    end
  end

  // Record every D decision, reads included, because a skipped read takes its word from here.
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid[0] <= 1'b0;
      history_valid[1] <= 1'b0;
    end else begin
      history_valid[0] <= d_valid;
      history_valid[1] <= history_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    history_key[0] <= d_key;
    history_word[0] <= d_new_word;
    history_key[1] <= history_key[0];
    history_word[1] <= history_word[0];
  end

  // Metadata macros
  ztm_sram_meta u_meta_bank_0 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[0]),
    .func_we     (bank_we[0]),
    .func_addr   (bank_row[0]),
    .func_wdata  (bank_word[0]),
    .rdata       (),
    .read_word   (bank_read[0]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  ztm_sram_meta u_meta_bank_1 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[1]),
    .func_we     (bank_we[1]),
    .func_addr   (bank_row[1]),
    .func_wdata  (bank_word[1]),
    .rdata       (),
    .read_word   (bank_read[1]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  ztm_sram_meta u_meta_bank_2 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[2]),
    .func_we     (bank_we[2]),
    .func_addr   (bank_row[2]),
    .func_wdata  (bank_word[2]),
    .rdata       (),
    .read_word   (bank_read[2]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[2])
  );

  ztm_sram_meta u_meta_bank_3 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[3]),
    .func_we     (bank_we[3]),
    .func_addr   (bank_row[3]),
    .func_wdata  (bank_word[3]),
    .rdata       (),
    .read_word   (bank_read[3]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[3])
  );

  ztm_sram_meta u_meta_bank_4 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[4]),
    .func_we     (bank_we[4]),
    .func_addr   (bank_row[4]),
    .func_wdata  (bank_word[4]),
    .rdata       (),
    .read_word   (bank_read[4]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[4])
  );

  ztm_sram_meta u_meta_bank_5 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[5]),
    .func_we     (bank_we[5]),
    .func_addr   (bank_row[5]),
    .func_wdata  (bank_word[5]),
    .rdata       (),
    .read_word   (bank_read[5]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[5])
  );

  ztm_sram_meta u_meta_bank_6 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[6]),
    .func_we     (bank_we[6]),
    .func_addr   (bank_row[6]),
    .func_wdata  (bank_word[6]),
    .rdata       (),
    .read_word   (bank_read[6]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[6])
  );

  ztm_sram_meta u_meta_bank_7 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[7]),
    .func_we     (bank_we[7]),
    .func_addr   (bank_row[7]),
    .func_wdata  (bank_word[7]),
    .rdata       (),
    .read_word   (bank_read[7]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[7])
  );

  ztm_sram_meta u_meta_bank_8 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[8]),
    .func_we     (bank_we[8]),
    .func_addr   (bank_row[8]),
    .func_wdata  (bank_word[8]),
    .rdata       (),
    .read_word   (bank_read[8]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[8])
  );

  ztm_sram_meta u_meta_bank_9 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[9]),
    .func_we     (bank_we[9]),
    .func_addr   (bank_row[9]),
    .func_wdata  (bank_word[9]),
    .rdata       (),
    .read_word   (bank_read[9]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[9])
  );

  ztm_sram_meta u_meta_bank_10 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[10]),
    .func_we     (bank_we[10]),
    .func_addr   (bank_row[10]),
    .func_wdata  (bank_word[10]),
    .rdata       (),
    .read_word   (bank_read[10]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[10])
  );

  ztm_sram_meta u_meta_bank_11 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[11]),
    .func_we     (bank_we[11]),
    .func_addr   (bank_row[11]),
    .func_wdata  (bank_word[11]),
    .rdata       (),
    .read_word   (bank_read[11]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[11])
  );

  ztm_sram_meta u_meta_bank_12 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[12]),
    .func_we     (bank_we[12]),
    .func_addr   (bank_row[12]),
    .func_wdata  (bank_word[12]),
    .rdata       (),
    .read_word   (bank_read[12]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[12])
  );

  ztm_sram_meta u_meta_bank_13 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[13]),
    .func_we     (bank_we[13]),
    .func_addr   (bank_row[13]),
    .func_wdata  (bank_word[13]),
    .rdata       (),
    .read_word   (bank_read[13]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[13])
  );

  ztm_sram_meta u_meta_bank_14 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[14]),
    .func_we     (bank_we[14]),
    .func_addr   (bank_row[14]),
    .func_wdata  (bank_word[14]),
    .rdata       (),
    .read_word   (bank_read[14]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[14])
  );

  ztm_sram_meta u_meta_bank_15 (
    .clk         (clk),
    .rst         (rst),
    .func_ce     (bank_ce[15]),
    .func_we     (bank_we[15]),
    .func_addr   (bank_row[15]),
    .func_wdata  (bank_word[15]),
    .rdata       (),
    .read_word   (bank_read[15]),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[15])
  );

endmodule
