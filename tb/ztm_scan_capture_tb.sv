// Scan capture with clock-gate faults

`timescale 1ns/1ps

// Hooks between the testbench and the clock-gate and macro wrappers
package ztm_capture_hooks;

  localparam int NONE = -1;
  localparam int CONTROL = -2;
  localparam int MAX_MACROS = 64;

  string gate_names[$];
  int    macro_count = 0;

  int faulty_gate = NONE;
  bit on_test_enable = 1'b0;
  bit stuck_value = 1'b0;
  int tied_gate = NONE;

  bit           capture_cycle = 1'b0;
  logic [255:0] macro_words [MAX_MACROS];

  event sample;
  bit   sampled [int];

  function automatic int enroll_gate(string name);
    gate_names.push_back(name);
    return gate_names.size() - 1;
  endfunction

  function automatic int enroll_macro();
    macro_count++;
    return macro_count - 1;
  endfunction

  function automatic void note(int gate, bit enable);
    sampled[gate] = enable;
  endfunction

endpackage

module ztm_scan_capture_tb;

  import ztm_capture_hooks::*;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 4096;
  localparam int MAX_SAMPLES = 1 << 20;
  localparam int MAX_STREAM = 1 << 21;
  localparam int MAX_SLOTS = 512;
  localparam int MAX_GATES = 2048;
  localparam int MAX_TRIES = 4;
  localparam int INPUT_BITS = 1169;
  localparam int GOOD = -1;
  localparam realtime HALF_PERIOD = 2.5ns;
  localparam string PREFIX = "ztm_scan_capture_tb.dut.";

  typedef struct {
    int    gate;
    string pin;
    bit    value;
    int    tries;
    int    detected;
    int    wrong_bits;
    int    activated;
    int    candidates [$];
    int    flips;
    int    flipped;
    bit    by_flip;
    int    flip_chain [$];
    int    flip_flop [$];
  } fault_t;

  logic        clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic          rop_req_valid;
  logic [13:0]   rop_req_tile;
  logic [1:0]    rop_req_sector;
  logic [1:0]    rop_req_op;
  logic [63:0]   rop_req_mask;
  logic [511:0]  rop_req_data;
  logic [2:0]    rop_req_index;
  logic [2:0]    rop_req_format;
  logic          rop_rsp_ready;
  logic          l2_wr_ready;
  logic          l2_rd_ready;
  logic          l2_ret_valid;
  logic [511:0]  l2_ret_data;
  logic          l2_evict_valid;
  logic [13:0]   l2_evict_tile;
  logic          reg_req;
  logic          reg_write;
  logic [2:0]    reg_index;
  logic [31:0]   reg_wdata;

  int chain_length [CHAINS];
  int longest;
  int samples;
  int spacing;
  int gates;
  int seed;

  // A pattern is a window of one long random stream. The load of sample s
  // ends at stream bit window_end(s), and the inputs and macro words are
  // drawn from that bit's index, so the same state can be sampled while
  // streaming and loaded alone.
  bit           stream_bits [CHAINS][MAX_STREAM];
  int           on_count [MAX_GATES];
  int           off_count [MAX_GATES];
  int           on_samples [MAX_GATES][$];
  int           off_samples [MAX_GATES][$];
  bit           good_bits [MAX_SLOTS][CHAINS][MAX_BITS];
  int           slot_of [int];
  int           slots = 0;

  fault_t faults [$];
  int     item_fault [$];
  int     item_sample [$];
  int     item_flip [$];
  int     item_key [$];
  bit     flip_active [int];
  bit     toggle [CHAINS][MAX_BITS];
  int     queue [$];
  int     wrong_total;
  int     control_failures = 0;
  int     enable_mismatches = 0;
  int     judged = 0;

  // clk and clk_reg come from one tester clock, and tck stands. The tester
  // pulses both in shift, and each in a cycle of its own in capture.
  always #(HALF_PERIOD) clk = !clk;

  bit   clk_on = 1'b1;
  bit   clk_reg_on = 1'b1;
  logic block_clk;
  logic block_clk_reg;

  assign block_clk = clk && clk_on;
  assign block_clk_reg = clk && clk_reg_on;

  logic [INPUT_BITS-1:0] applied = '0;

  assign {rop_req_valid, rop_req_tile, rop_req_sector, rop_req_op, rop_req_mask, rop_req_data,
          rop_req_index, rop_req_format, rop_rsp_ready, l2_wr_ready, l2_rd_ready, l2_ret_valid,
          l2_ret_data, l2_evict_valid, l2_evict_tile, reg_req, reg_write, reg_index, reg_wdata} = applied;

  taranaki_ztm dut (
    .clk               (block_clk),
    .rst_n             (1'b1),
    .rop_req_valid     (rop_req_valid),
    .rop_req_ready     (),
    .rop_req_tile      (rop_req_tile),
    .rop_req_sector    (rop_req_sector),
    .rop_req_op        (rop_req_op),
    .rop_req_mask      (rop_req_mask),
    .rop_req_data      (rop_req_data),
    .rop_req_index     (rop_req_index),
    .rop_req_format    (rop_req_format),
    .rop_rsp_valid     (),
    .rop_rsp_ready     (rop_rsp_ready),
    .rop_rsp_data      (),
    .l2_wr_valid       (),
    .l2_wr_ready       (l2_wr_ready),
    .l2_wr_tile        (),
    .l2_wr_half        (),
    .l2_wr_evict       (),
    .l2_wr_data        (),
    .l2_wr_byte_enable (),
    .l2_rd_valid       (),
    .l2_rd_ready       (l2_rd_ready),
    .l2_rd_tile        (),
    .l2_rd_sector      (),
    .l2_ret_valid      (l2_ret_valid),
    .l2_ret_ready      (),
    .l2_ret_data       (l2_ret_data),
    .l2_evict_valid    (l2_evict_valid),
    .l2_evict_ready    (),
    .l2_evict_tile     (l2_evict_tile),
    .clk_reg           (block_clk_reg),
    .rst_reg_n         (1'b1),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_index         (reg_index),
    .reg_wdata         (reg_wdata),
    .reg_ack           (),
    .reg_rdata         (),
    .tck               (1'b0),
    .tms               (1'b0),
    .tdi               (1'b0),
    .trst_n            (1'b0),
    .tdo               (),
    .test_mode         (1'b1),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  function automatic int window_end(int sample);
    return longest - 1 + sample * spacing;
  endfunction

  // Draw the random values of one stream bit from its index alone.
  function automatic logic [1279:0] draw(int index, int salt);
    logic [63:0] state = 64'h9e37_79b9_7f4a_7c15 * (64'(seed) * 64'd1_000_003 + 64'(index) * 64'd131 + 64'(salt) + 64'd1);
    logic [1279:0] value;
    for (int i = 0; i < 1280; i += 64) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      value[i +: 64] = state;
    end
    return value;
  endfunction

  // Apply the inputs and the macro words of a window.
  function automatic void apply_window(int index);
    applied = draw(index, 0)[INPUT_BITS-1:0];
    for (int m = 0; m < macro_count; m++) macro_words[m] = draw(index, m + 1)[255:0];
  endfunction

  function automatic int find_gate(string name);
    string full = {PREFIX, name};
    foreach (gate_names[i]) begin
      if (gate_names[i] == full) return i;
    end
    return NONE;
  endfunction

  function automatic string fault_name(int index);
    string full = gate_names[faults[index].gate];
    string name = full.substr(PREFIX.len(), full.len() - 1);
    return $sformatf("%s %s sa%0d", name, faults[index].pin, faults[index].value);
  endfunction

  function automatic bit on_shift(int item);
    return item_fault[item] >= 0 && faults[item_fault[item]].pin == "SE";
  endfunction

  // next activating sample of a fault
  function automatic int next_sample(int index, int after);
    foreach (faults[index].candidates[i]) begin
      if (faults[index].candidates[i] > after) return faults[index].candidates[i];
    end
    return NONE;
  endfunction

  function automatic int add_item(int fault, int sample, int flip, int key);
    item_fault.push_back(fault);
    item_sample.push_back(sample);
    item_flip.push_back(flip);
    item_key.push_back(key);
    return item_fault.size() - 1;
  endfunction

  // Queue a fault on a sample, after a good run of that sample where there
  // is none yet.
  function automatic bit queue_fault(int index, int sample);
    if (!slot_of.exists(sample)) begin
      if (slots == MAX_SLOTS) return 1'b0;
      slot_of[sample] = slots++;
      queue.push_back(add_item(GOOD, sample, NONE, sample));
    end
    queue.push_back(add_item(index, sample, NONE, sample));
    return 1'b1;
  endfunction

  // Queue a fault on a sample with the loads of the flops behind its gate
  // inverted, after a good run of that pattern.
  function automatic bit queue_flipped(int index, int sample);
    int key = samples + index * MAX_TRIES + faults[index].flips;
    if (slots == MAX_SLOTS) return 1'b0;
    faults[index].flips++;
    slot_of[key] = slots++;
    queue.push_back(add_item(GOOD, sample, index, key));
    queue.push_back(add_item(index, sample, index, key));
    return 1'b1;
  endfunction

  function automatic void set_fault(int item);
    if (item_fault[item] < 0) begin
      faulty_gate = NONE;
    end else begin
      faulty_gate = faults[item_fault[item]].gate;
      on_test_enable = faults[item_fault[item]].pin == "SE";
      stuck_value = faults[item_fault[item]].value;
    end
  endfunction

  task automatic sample_enables();
    #(HALF_PERIOD / 2);
    -> sample;
    #(HALF_PERIOD / 4);
  endtask

  // Stream random bits through the chains and sample every gate's enable in
  // the state of each window.
  task automatic stream();
    int last = window_end(samples - 1);
    int apart = (longest + spacing - 1) / spacing;
    capture_cycle = 1'b1;
    for (int t = 0; t <= last; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stream_bits[c][t];
      @(posedge clk);
      @(negedge clk);
      if (t >= longest - 1 && (t - longest + 1) % spacing == 0) begin
        int s = (t - longest + 1) / spacing;
        apply_window(t);
        sample_enables();
        for (int g = 0; g < gates; g++) begin
          if (sampled[g]) begin
            on_count[g]++;
            if (on_samples[g].size() == 0 || on_samples[g].size() < MAX_TRIES && s - on_samples[g][$] >= apart) begin
              on_samples[g].push_back(s);
            end
          end else begin
            off_count[g]++;
            if (off_samples[g].size() == 0 || off_samples[g].size() < MAX_TRIES && s - off_samples[g][$] >= apart) begin
              off_samples[g].push_back(s);
            end
          end
        end
      end
      if (t % 50000 == 49999) begin
        $display("scan_capture: streamed %0d of %0d cycles", t + 1, last + 1);
        $fflush;
      end
    end
    capture_cycle = 1'b0;
  endtask

  // Mark the load cycles of the flops behind a fault's gate. Flop n of a
  // chain counts from scan_in, so its bit goes in n cycles before the end.
  function automatic void set_toggles(int index, bit value);
    if (index == NONE) return;
    foreach (faults[index].flip_chain[i]) toggle[faults[index].flip_chain[i]][longest - 1 - faults[index].flip_flop[i]] = value;
  endfunction

  // Shift the window of one item in while the response of another comes
  // out. The chains move at each rising edge, and both sides change at the
  // falling edge.
  task automatic shift(int load_item, int unload_item);
    int slot = unload_item == NONE ? NONE : slot_of[item_key[unload_item]];
    bit good = unload_item != NONE && item_fault[unload_item] == GOOD;
    int first = load_item == NONE ? 0 : window_end(item_sample[load_item]) - longest + 1;
    int flip = load_item == NONE ? NONE : item_flip[load_item];
    set_toggles(flip, 1'b1);
    wrong_total = 0;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (slot != NONE && cycle < chain_length[c]) begin
          if (good) good_bits[slot][c][cycle] = scan_out[c];
          else if (scan_out[c] != good_bits[slot][c][cycle]) wrong_total++;
        end
        scan_in[c] = load_item == NONE ? 1'b0 : stream_bits[c][first + cycle] ^ toggle[c][cycle];
      end
      @(posedge clk);
      @(negedge clk);
    end
    set_toggles(flip, 1'b0);
  endtask

  // Capture with scan_en low for one rising edge of clk, then one of clk_reg. The macros show a random
  // word of the window, because their contents depend on what earlier loads
  // wrote into them.
  task automatic capture(int item);
    int s = item_sample[item];
    apply_window(window_end(s));
    capture_cycle = 1'b1;
    scan_en = 1'b0;
    clk_reg_on = 1'b0;
    set_fault(item);
    if (item_fault[item] == GOOD && item_flip[item] != NONE) begin
      sample_enables();
      flip_active[item_key[item]] = sampled[faults[item_flip[item]].gate] != faults[item_flip[item]].value;
    end else if (item_fault[item] == GOOD) begin
      sample_enables();
      foreach (faults[f]) begin
        if (faults[f].pin == "ENA" && sampled[faults[f].gate] == faults[f].value) begin
          foreach (faults[f].candidates[i]) if (faults[f].candidates[i] == s) enable_mismatches++;
        end
      end
    end
    @(posedge clk);
    @(negedge clk);

    // give clk_reg its capture pulse in the next cycle, with clk held
    clk_on = 1'b0;
    clk_reg_on = 1'b1;
    @(posedge clk);
    @(negedge clk);
    clk_on = 1'b1;
    scan_en = 1'b1;
    capture_cycle = 1'b0;
    if (!on_shift(item)) faulty_gate = NONE;
  endtask

  function automatic void count_judged();
    judged++;
    if (judged % 50 == 0) begin
      $display("scan_capture: %0d of %0d faults judged", judged, faults.size());
      $fflush;
    end
  endfunction

  // Judge an unloaded item, and queue the fault's next sample when it was
  // not seen.
  function automatic void judge(int item);
    int index = item_fault[item];
    int s;
    if (index == GOOD) return;
    if (index == CONTROL) begin
      $display("scan_capture: control run of sample %0d without a fault, %0d bits differ from the good response",
               item_sample[item], wrong_total);
      if (wrong_total > 0) control_failures++;
      return;
    end
    if (item_flip[item] == NONE) faults[index].tries++;
    else if (flip_active[item_key[item]]) faults[index].flipped++;
    if (wrong_total > 0) begin
      faults[index].detected = item_sample[item];
      faults[index].wrong_bits = wrong_total;
      faults[index].by_flip = item_flip[item] != NONE;
    end else begin
      if (item_flip[item] == NONE) begin
        s = next_sample(index, item_sample[item]);
        if (s != NONE && faults[index].tries < MAX_TRIES && queue_fault(index, s)) return;
      end
      if (faults[index].flip_chain.size() > 0 && faults[index].flips < faults[index].candidates.size() &&
          queue_flipped(index, faults[index].candidates[faults[index].flips])) return;
    end
    count_judged();
  endfunction

  task automatic run_queue();
    int pending = NONE;
    int item;
    forever begin
      if (queue.size() == 0) begin
        if (pending == NONE) break;
        shift(NONE, pending);
        judge(pending);
        pending = NONE;
        continue;
      end
      item = queue.pop_front();

      // keep a fault on SE to its own load and unload
      if (pending != NONE && on_shift(item)) begin
        shift(NONE, pending);
        judge(pending);
        pending = NONE;
      end
      if (on_shift(item)) set_fault(item);

      shift(item, pending);
      if (pending != NONE) judge(pending);
      capture(item);
      pending = item;

      if (on_shift(item)) begin
        shift(NONE, item);
        faulty_gate = NONE;
        judge(item);
        pending = NONE;
      end
    end
  endtask

  initial begin
    string path;
    string name;
    string pin;
    string tied;
    int file;
    int chain;
    int flip;
    int flops;
    int flop;
    int value;
    int first;
    int detected;
    int undetected;
    int activated;
    realtime started;

    // read the chain lengths
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan_capture: FAIL no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_capture: FAIL cannot open %s", path);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length[c], flip) != 3 || chain != c) begin
        $fatal(1, "scan_capture: FAIL %s has no line for chain %0d", path, c);
      end
      if (chain_length[c] < 1 || chain_length[c] > MAX_BITS) begin
        $fatal(1, "scan_capture: FAIL chain %0d length %0d is out of range", c, chain_length[c]);
      end
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    $fclose(file);

    // check the enrolled gates and macros
    gates = gate_names.size();
    if (gates == 0 || gates > MAX_GATES) $fatal(1, "scan_capture: FAIL %0d clock gates enrolled", gates);
    if (macro_count > MAX_MACROS) $fatal(1, "scan_capture: FAIL %0d macros enrolled", macro_count);
    if ($value$plusargs("tie=%s", tied)) begin
      tied_gate = find_gate(tied);
      if (tied_gate == NONE) $fatal(1, "scan_capture: FAIL no clock gate %s to tie", tied);
      $display("scan_capture: ENA of %s tied to 1 in every run", tied);
    end

    // draw the stream
    if (!$value$plusargs("samples=%d", samples)) samples = 262144;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 1;
    if (samples < 1 || samples > MAX_SAMPLES || spacing < 1 || window_end(samples - 1) >= MAX_STREAM) begin
      $fatal(1, "scan_capture: FAIL %0d samples %0d cycles apart do not fit", samples, spacing);
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Draw the stream in blocks of 4096 bits, in which each chain gets its
    // own chance of a one (1/2 to 1/32) and polarity. Each flop passes QN
    // on, so weighted bits alternate: a load that ends on an even bit then
    // holds mostly one value and one that ends on an odd bit the other.
    // One-hot selects and long AND terms need such states.
    void'($urandom(seed));
    for (int block = 0; block * 4096 <= window_end(samples - 1); block++) begin
      for (int c = 0; c < CHAINS; c++) begin
        int weight;
        bit flip;
        weight = 2 << ($urandom % 5);
        flip = 1'($urandom);
        for (int t = block * 4096; t < (block + 1) * 4096 && t <= window_end(samples - 1); t++) begin
          stream_bits[c][t] = weight == 2 ? 1'($urandom) : ($urandom % weight == 0) ^ t[0] ^ flip;
        end
      end
    end
    started = $realtime;
    @(negedge clk);

    // Sample the enables of every gate along the stream, and write the
    // first samples in which each one is on and off. Samples closer than a
    // load apart share most of their bits and tend to fail together, so each
    // kept sample is at least one load after the one before.
    if ($value$plusargs("table=%s", path)) begin
      $display("scan_capture: %0d clock gates, %0d macros, %0d samples %0d cycles apart, loads of %0d cycles, seed %0d",
               gates, macro_count, samples, spacing, longest, seed);
      $fflush;
      stream();
      file = $fopen(path, "w");
      if (file == 0) $fatal(1, "scan_capture: FAIL cannot write %s", path);
      for (int g = 0; g < gates; g++) begin
        $fwrite(file, "%s %0d %0d", gate_names[g].substr(PREFIX.len(), gate_names[g].len() - 1), on_count[g], off_count[g]);
        for (int i = 0; i < MAX_TRIES; i++) $fwrite(file, " %0d", i < on_samples[g].size() ? on_samples[g][i] : NONE);
        for (int i = 0; i < MAX_TRIES; i++) $fwrite(file, " %0d", i < off_samples[g].size() ? off_samples[g][i] : NONE);
        $fwrite(file, "\n");
      end
      $fclose(file);
      $display("scan_capture: DONE sampled %0d gates in %0d states", gates, samples);
      $finish;
    end

    // read the faults and the samples that activate them
    if (!$value$plusargs("faults=%s", path)) $fatal(1, "scan_capture: FAIL no +faults=FILE or +table=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan_capture: FAIL cannot open %s", path);
    while ($fscanf(file, "%s %s %d %d", name, pin, value, activated) == 4) begin
      fault_t fault;
      int sample;
      fault.gate = find_gate(name);
      if (fault.gate == NONE) $fatal(1, "scan_capture: FAIL no clock gate %s in the netlist", name);
      if (pin != "ENA" && pin != "SE") $fatal(1, "scan_capture: FAIL pin %s of %s is not ENA or SE", pin, name);
      fault.pin = pin;
      fault.value = value != 0;
      fault.activated = activated;
      fault.tries = 0;
      fault.detected = NONE;
      fault.wrong_bits = 0;
      fault.flips = 0;
      fault.flipped = 0;
      fault.by_flip = 1'b0;
      fault.candidates.delete();
      fault.flip_chain.delete();
      fault.flip_flop.delete();
      for (int i = 0; i < MAX_TRIES; i++) begin
        if ($fscanf(file, "%d", sample) != 1) $fatal(1, "scan_capture: FAIL %s lists too few samples for %s", path, name);
        if (sample >= samples) $fatal(1, "scan_capture: FAIL sample %0d of %s is out of range", sample, name);
        if (sample != NONE) fault.candidates.push_back(sample);
      end

      // read the flops behind the gate
      if ($fscanf(file, "%d", flops) != 1) $fatal(1, "scan_capture: FAIL %s lists no flop count for %s", path, name);
      for (int i = 0; i < flops; i++) begin
        if ($fscanf(file, "%d %d", chain, flop) != 2 || chain < 0 || chain >= CHAINS || flop < 0 ||
            flop >= chain_length[chain]) begin
          $fatal(1, "scan_capture: FAIL %s lists a bad flop for %s", path, name);
        end
        fault.flip_chain.push_back(chain);
        fault.flip_flop.push_back(flop);
      end
      faults.push_back(fault);
    end
    $fclose(file);
    $display("scan_capture: %0d clock gates, %0d macros, %0d faults, loads of %0d cycles, seed %0d",
             gates, macro_count, faults.size(), longest, seed);
    $fflush;

    // Run every fault on its first activating sample. Good runs of one
    // sample before and after the faults show that nothing but the fault
    // changes the response.
    first = 0;
    void'(queue_fault(CONTROL, first));
    foreach (faults[f]) begin
      int s;
      s = next_sample(f, NONE);
      if (s == NONE || !queue_fault(f, s)) count_judged();
    end
    run_queue();
    queue.push_back(add_item(CONTROL, first, NONE, first));
    run_queue();

    // report each fault
    detected = 0;
    undetected = 0;
    foreach (faults[f]) begin
      string load;
      load = faults[f].by_flip ? "inverted " : "";
      if (faults[f].detected != NONE) begin
        detected++;
        $display("scan_capture: fault %s detected by %ssample %0d, %0d bits differ, activated in %0d states, %0d tries, %0d inverted",
                 fault_name(f), load, faults[f].detected, faults[f].wrong_bits,
                 faults[f].activated, faults[f].tries, faults[f].flipped);
      end else if (faults[f].activated == 0) begin
        undetected++;
        $display("scan_capture: fault %s undetected, never activated", fault_name(f));
      end else begin
        undetected++;
        $display("scan_capture: fault %s undetected, activated in %0d states, %0d tried and %0d inverted without a difference",
                 fault_name(f), faults[f].activated, faults[f].tries, faults[f].flipped);
      end
    end
    $display("scan_capture: %0d runs with %0d good responses in %0d cycles",
             item_fault.size(), slots, int'(($realtime - started) / (2 * HALF_PERIOD)));
    if (control_failures > 0) begin
      $display("scan_capture: FAIL %0d control runs differ from the good response", control_failures);
    end else if (enable_mismatches > 0) begin
      $display("scan_capture: FAIL %0d enables differ between the stream and the loaded window", enable_mismatches);
    end else begin
      $display("scan_capture: DONE %0d faults, %0d detected, %0d undetected", faults.size(), detected, undetected);
    end
    $finish;
  end

endmodule
