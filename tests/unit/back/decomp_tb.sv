// Decoder testbench

module decomp_tb #(
  parameter int LANES = 32
);

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               job_valid;
  logic               job_ready;
  logic [511:0]       job_payload;
  logic [2:0]         job_format;
  logic               job_expand;
  logic [5:0]         job_slot;
  logic [1:0]         job_sector;
  logic               decode_response_valid;
  logic               decode_response_ready;
  logic [511:0]       decode_response_data;
  logic               expand_valid;
  logic               expand_ready;
  logic [5:0]         expand_slot;
  logic [2:0]         expand_chunk;
  logic               expand_last;
  logic [LANES*32-1:0] expand_pixels;
  logic               idle;

  localparam int JOBS = 60;

  logic [511:0] sent_payload [JOBS];
  logic [2:0]   sent_format [JOBS];
  logic         sent_expand [JOBS];
  logic [1:0]   sent_sector [JOBS];
  int           sent = 0;
  int           read_seen = 0;
  int           expand_seen = 0;
  int           chunk_seen = 0;
  int           errors = 0;
  int           pixels_checked = 0;

  always #5 clk = !clk;

  ztm_decomp #(.LANES(LANES)) u_dut (.*, .scan_en(1'b0));

  function automatic logic [31:0] reference(logic [511:0] p, logic [2:0] f, int i);
    int width;
    longint rv;
    longint value;
    case (f)
      3'd1: width = 2;
      3'd2: width = 4;
      3'd3: width = 6;
      default: width = 0;
    endcase
    rv = 0;
    if (width > 0) begin
      for (int b = 0; b < width; b++) begin
        rv = rv | (longint'(p[80 + width * i + b]) << b);
      end
      if (rv >= (64'd1 << (width - 1))) begin
        rv = rv - (64'd1 << width);
      end
    end
    value = longint'(p[23:0]) + longint'(i % 8) * longint'($signed(p[47:24])) +
            longint'(i / 8) * longint'($signed(p[71:48])) + rv;
    return {p[79:72], value[23:0]};
  endfunction

  // Find the n-th job of one kind
  function automatic int nth(logic expand, int n);
    int count;
    count = 0;
    for (int j = 0; j < JOBS; j++) begin
      if (sent_expand[j] == expand) begin
        if (count == n) begin
          return j;
        end
        count++;
      end
    end
    return -1;
  endfunction

  // Check outputs
  always @(posedge clk) begin
    if (!rst && decode_response_valid && decode_response_ready) begin
      int j;
      j = nth(1'b0, read_seen);
      for (int k = 0; k < 16; k++) begin
        logic [31:0] want;
        want = reference(sent_payload[j], sent_format[j], 16 * sent_sector[j] + k);
        pixels_checked++;
        if (decode_response_data[32*k +: 32] !== want) begin
          errors++;
          if (errors < 10) begin
            $display("decomp_tb: FAIL read job %0d pixel %0d got %h expected %h", j, k,
                     decode_response_data[32*k +: 32], want);
          end
        end
      end
      read_seen++;
    end
    if (!rst && expand_valid && expand_ready) begin
      int j;
      j = nth(1'b1, expand_seen);
      if (expand_slot != 6'(j) || expand_chunk != 3'(chunk_seen)) begin
        errors++;
        $display("decomp_tb: FAIL tile job %0d slot %0d chunk %0d, expected chunk %0d", j, expand_slot,
                 expand_chunk, chunk_seen);
      end
      for (int k = 0; k < LANES; k++) begin
        logic [31:0] want;
        want = reference(sent_payload[j], sent_format[j], LANES * chunk_seen + k);
        pixels_checked++;
        if (expand_pixels[32*k +: 32] !== want) begin
          errors++;
          if (errors < 10) begin
            $display("decomp_tb: FAIL tile job %0d pixel %0d got %h expected %h", j,
                     LANES * chunk_seen + k, expand_pixels[32*k +: 32], want);
          end
        end
      end
      if (expand_last != (chunk_seen == 64 / LANES - 1)) begin
        errors++;
        $display("decomp_tb: FAIL last flag on chunk %0d", chunk_seen);
      end
      if (expand_last) begin
        chunk_seen = 0;
        expand_seen++;
      end else begin
        chunk_seen++;
      end
    end
  end

  // A refused read sector stays on the port unchanged
  logic         refused_valid = 1'b0;
  logic [511:0] refused_data;

  always @(posedge clk) begin
    if (!rst && refused_valid && (!decode_response_valid || decode_response_data !== refused_data)) begin
      errors++;
      $display("decomp_tb: FAIL a refused read sector changed before it was taken");
    end
    refused_valid <= !rst && decode_response_valid && !decode_response_ready;
    refused_data <= decode_response_data;
  end

  // Refuse tile chunks and read sectors now and then
  always @(negedge clk) begin
    expand_ready <= ($urandom % 4) != 0;
    decode_response_ready <= ($urandom % 3) != 0;
  end

  initial begin
    int read_jobs;
    int expand_jobs;
    $display("decomp_tb: LANES=%0d, %0d jobs", LANES, JOBS);
    job_valid = 1'b0;
    job_payload = '0;
    job_format = '0;
    job_expand = 1'b0;
    job_slot = '0;
    job_sector = '0;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    for (int j = 0; j < JOBS; j++) begin
      for (int w = 0; w < 16; w++) begin
        sent_payload[j][32*w +: 32] = $urandom;
      end
      sent_format[j] = 3'(j % 8);
      sent_expand[j] = (j % 3) == 0;
      sent_sector[j] = 2'($urandom);
    end
    while (sent < JOBS) begin
      @(negedge clk);
      job_valid = ($urandom % 3) != 0;
      job_payload = sent_payload[sent];
      job_format = sent_format[sent];
      job_expand = sent_expand[sent];
      job_slot = 6'(sent);
      job_sector = sent_sector[sent];
      @(posedge clk);
      if (job_valid && job_ready) begin
        sent++;
      end
    end
    @(negedge clk);
    job_valid = 1'b0;
    repeat (400) @(posedge clk);
    read_jobs = 0;
    expand_jobs = 0;
    for (int j = 0; j < JOBS; j++) begin
      if (sent_expand[j]) begin
        expand_jobs++;
      end else begin
        read_jobs++;
      end
    end
    if (read_seen != read_jobs || expand_seen != expand_jobs || !idle) begin
      errors++;
      $display("decomp_tb: FAIL saw %0d of %0d reads, %0d of %0d tiles, idle %0d", read_seen, read_jobs,
               expand_seen, expand_jobs, idle);
    end
    if (errors == 0) begin
      $display("decomp_tb: PASS (%0d pixels checked)", pixels_checked);
      $finish;
    end else begin
      $display("decomp_tb: FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
