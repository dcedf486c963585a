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

  // bank check of each S candidate
  input  logic [TILE_BITS-1:0]  skid_tile,
  input  logic [TILE_BITS-1:0]  port_tile,
  input  logic [TILE_BITS-1:0]  evict_tile,
  output logic                  skid_bank_busy,
  output logic                  port_bank_busy,
  output logic                  evict_bank_busy,

  // D-stage decision
  input  logic                  d_write,
  output logic [7:0]            d_byte,
  input  logic [7:0]            d_new_byte,

  output logic                  fill_done,
  output logic                  idle,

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
  localparam int CANDIDATES = 3;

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
  logic [KEY_BITS-1:0]  s_key;
  logic                 s_skip;
  logic                 s_read;
  logic                 s_bank_busy;
  logic                 s_read_granted;
  logic [TILE_BITS-1:0] s_candidate_tile [CANDIDATES];
  logic [CANDIDATES-1:0] s_candidate_busy;

  // deferred write
  logic                 buffer_valid;
  logic [KEY_BITS-1:0]  buffer_key;
  logic [31:0]          buffer_word;
  logic                 buffer_same_key;
  logic                 buffer_retire;
  logic                 d_to_buffer;
  logic                 d_direct;

  // buffer word as each request saw it in S
  logic                 r1_buffer_hit;
  logic [31:0]          r1_buffer_word;
  logic                 m_buffer_hit;
  logic [31:0]          m_buffer_word;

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
  logic                 newest_select;
  logic                 older_select;
  logic [LANES_PER_WORD-1:0] newest_byte_select;
  logic [LANES_PER_WORD-1:0] older_byte_select;
  logic [31:0]          older_word;
  logic                 m_newest_hit;
  logic                 m_older_hit;
  logic                 m_oldest_hit;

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

  assign s_key = s_tile[KEY_BITS-1:0];
  assign m_key = m_tile[KEY_BITS-1:0];
  assign d_key = d_tile[KEY_BITS-1:0];

  // Skip the read when a request ahead or the deferred write holds the same key. Its word
  // then comes from the decision history or from the buffer as seen here.
  assign s_skip = (r1_valid && s_key == r1_tile[KEY_BITS-1:0]) ||
                  (m_valid && s_key == m_key) ||
                  (d_valid && s_key == d_key) ||
                  (buffer_valid && s_key == buffer_key);
  assign s_read = s_valid && !s_skip;

  // A bank does one access an edge, and the read of S comes first. A D write that meets it
  // waits in the buffer, which writes its word at the next edge that leaves its bank free.
  // S holds only when its read, the D write and the buffer's write all want one bank.
  assign buffer_same_key = buffer_valid && d_write && d_key == buffer_key;
  assign s_bank_busy = s_read && d_write && buffer_valid && !buffer_same_key &&
                       d_tile[3:0] == s_tile[3:0] && buffer_key[3:0] == s_tile[3:0];
  assign s_read_granted = s_read && !s_bank_busy;

  // Repeat the bank check for the skid head, the port request and the eviction, each as if
  // it stood in S and valid. The control picks one, so the head select stays off these compares.
  assign s_candidate_tile[0] = skid_tile;
  assign s_candidate_tile[1] = port_tile;
  assign s_candidate_tile[2] = evict_tile;

  for (genvar c = 0; c < CANDIDATES; c++) begin : gen_candidate
    logic [KEY_BITS-1:0] key;
    logic                skip;

    assign key = s_candidate_tile[c][KEY_BITS-1:0];
    assign skip = (r1_valid && key == r1_tile[KEY_BITS-1:0]) ||
                  (m_valid && key == m_key) ||
                  (d_valid && key == d_key) ||
                  (buffer_valid && key == buffer_key);
    assign s_candidate_busy[c] = !skip && d_write && buffer_valid && !buffer_same_key &&
                                 d_tile[3:0] == key[3:0] && buffer_key[3:0] == key[3:0];
  end

  assign skid_bank_busy = s_candidate_busy[0];
  assign port_bank_busy = s_candidate_busy[1];
  assign evict_bank_busy = s_candidate_busy[2];
  assign buffer_retire = buffer_valid && !buffer_same_key &&
                         !(s_read_granted && buffer_key[3:0] == s_tile[3:0]);
  assign d_to_buffer = d_write && !buffer_same_key &&
                       ((s_read_granted && d_tile[3:0] == s_tile[3:0]) ||
                        (buffer_valid && buffer_key[3:0] == d_tile[3:0]));
  assign d_direct = d_write && !buffer_same_key && !d_to_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else if (buffer_same_key || d_to_buffer) begin
      buffer_valid <= 1'b1;
    end else if (buffer_retire) begin
      buffer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_same_key || d_to_buffer) begin
      buffer_key <= d_key;
      buffer_word <= d_new_word;
    end
  end

  assign idle = !buffer_valid;

  // Take the buffer's word along when S finds its key there
  always_ff @(posedge clk) begin
    r1_buffer_hit <= buffer_valid && s_key == buffer_key;
    r1_buffer_word <= buffer_word;
    m_buffer_hit <= r1_buffer_hit;
    m_buffer_word <= r1_buffer_word;
  end

  // Load the bank input registers. The clock opens for every candidate, and the access
  // registers below pick the one that happens. The head of S reads its bank whether or not
  // it advances, which keeps the hold and credit decision off the clock gate enables. A read
  // for a request that stays in S is not used.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic       retire_here;
    logic       write_here;
    logic       read_here;
    logic       load;
    logic       gated_clk;
    logic [7:0] row_q;
    logic [31:0] word_q;

    assign retire_here = buffer_retire && buffer_key[3:0] == 4'(b);
    assign write_here = d_direct && d_tile[3:0] == 4'(b);
    assign read_here = s_valid && s_tile[3:0] == 4'(b);
    assign load = fill_active || (buffer_valid && buffer_key[3:0] == 4'(b)) ||
                  (d_write && d_tile[3:0] == 4'(b)) || read_here;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= fill_active || retire_here || write_here || read_here;
        bank_we[b] <= fill_active || retire_here || write_here;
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
      end else if (retire_here) begin
        row_q <= buffer_key[11:4];
        word_q <= buffer_word;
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

  // Match M against the three decisions it will see as history at D
  assign m_newest_hit = d_valid && d_key == m_key;
  assign m_older_hit = history_valid[0] && history_key[0] == m_key;
  assign m_oldest_hit = history_valid[1] && history_key[1] == m_key;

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

  // Register one-hot word and byte selects for D. The three older sources are merged into
  // one register here, so the D word is picked from three flops as before the buffer.
  always_ff @(posedge clk) begin
    newest_select <= m_newest_hit;
    older_select <= !m_newest_hit && (m_older_hit || m_oldest_hit || m_buffer_hit);
    macro_select <= !m_newest_hit && !m_older_hit && !m_oldest_hit && !m_buffer_hit;
    if (m_older_hit) begin
      older_word <= history_word[0];
    end else if (m_oldest_hit) begin
      older_word <= history_word[1];
    end else begin
      older_word <= m_buffer_word;
    end
    for (int l = 0; l < LANES_PER_WORD; l++) begin
      macro_byte_select[l] <= !m_newest_hit && !m_older_hit && !m_oldest_hit && !m_buffer_hit &&
                              m_tile[13:12] == 2'(l);
      newest_byte_select[l] <= m_newest_hit && m_tile[13:12] == 2'(l);
      older_byte_select[l] <= !m_newest_hit && (m_older_hit || m_oldest_hit || m_buffer_hit) &&
                              m_tile[13:12] == 2'(l);
    end
  end

  // Forward the newest decisions and the buffer over the macro word
  always_comb begin
    d_word = ({32{macro_select}} & macro_word) |
             ({32{newest_select}} & history_word[0]) |
             ({32{older_select}} & older_word);
  end

  always_comb begin
    d_byte = '0;
    for (int l = 0; l < LANES_PER_WORD; l++) begin
      d_byte = d_byte | ({8{macro_byte_select[l]}} & macro_word[8*l +: 8]) |
                        ({8{newest_byte_select[l]}} & history_word[0][8*l +: 8]) |
                        ({8{older_byte_select[l]}} & older_word[8*l +: 8]);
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

  // One access a bank an edge
  assert property (@(posedge clk) disable iff (rst)
    !(buffer_retire && d_direct && buffer_key[3:0] == d_tile[3:0]));
  assert property (@(posedge clk) disable iff (rst)
    !(s_read_granted && (buffer_retire && buffer_key[3:0] == s_tile[3:0] || d_direct && d_tile[3:0] == s_tile[3:0])));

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
