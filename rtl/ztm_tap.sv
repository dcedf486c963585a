// IEEE 1149.1 test access port

module ztm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic        mbist_running,
  input  logic [23:0] mbist_fail
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hf;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hc;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'he;
  localparam logic [3:0] SHIFT_IR = 4'ha;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hb;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hd;

  // Instructions
  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_START = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h0a7d_0001;
  localparam logic [3:0] IR_CAPTURE_VALUE = 4'b0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction_shift_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic [31:0] data_shift;
  logic [31:0] data_shift_next;
  logic [31:0] data_shifted;
  logic [31:0] data_capture;
  logic        start_next;
  logic        tdo_next;
  logic        tck_inverted;
  logic        done_synced;
  logic        running_synced;
  logic [26:0] status;

  // Step the controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // Shift and update the instruction
  always_comb begin
    instruction_shift_next = instruction_shift;
    if (state == CAPTURE_IR) begin
      instruction_shift_next = IR_CAPTURE_VALUE;
    end else if (state == SHIFT_IR) begin
      instruction_shift_next = {tdi, instruction_shift[3:1]};
    end
  end

  always_comb begin
    instruction_next = instruction;
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = instruction_shift;
    end
  end

  // Bring the MBIST status into tck
  ztm_sync u_done_sync (
    .clk      (tck),
    .rst      (1'b0),
    .data_in  (mbist_done),
    .data_out (done_synced)
  );

  ztm_sync u_running_sync (
    .clk      (tck),
    .rst      (1'b0),
    .data_in  (mbist_running),
    .data_out (running_synced)
  );

  // Read pass and fail only once done has crossed, so they are stable
  assign status = {done_synced ? mbist_fail : 24'd0, running_synced, done_synced && mbist_pass, done_synced};

  // Capture and shift the selected data register
  always_comb begin
    case (instruction)
      IDCODE: data_capture = IDCODE_VALUE;
      MBIST_STATUS: data_capture = {5'd0, status};
      MBIST_START: data_capture = {31'd0, mbist_start};
      default: data_capture = 32'd0;
    endcase
  end

  always_comb begin
    data_shifted = {tdi, data_shift[31:1]};
    if (instruction == MBIST_STATUS) begin
      data_shifted[26] = tdi;
    end else if (instruction != IDCODE) begin
      data_shifted[0] = tdi;
    end
  end

  always_comb begin
    data_shift_next = data_shift;
    if (state == CAPTURE_DR) begin
      data_shift_next = data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift_next = data_shifted;
    end
  end

  // Load the start level at Update-DR
  assign start_next = state == UPDATE_DR && instruction == MBIST_START ? data_shift[0] : mbist_start;

  // Select the serial output
  always_comb begin
    tdo_next = 1'b0;
    if (state == SHIFT_IR) begin
      tdo_next = instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = data_shift[0];
    end
  end

  // IEEE 1149.1 updates the instruction and the start level on the falling
  // edge of tck in Update-IR, Update-DR and Test-Logic-Reset, and launches TDO
  // on the falling edge. The kit's flop has a rising edge only, so these
  // flops take the inverted tck.
  assign tck_inverted = !tck;

  // Every flop below is the kit's asynchronous set/reset flop on trst_n. Each
  // stores the complement of its D on QN, so D takes the inverted next value
  // and QN is the value itself. SETN clears QN to 0 and RESETN presets it to 1.
  for (genvar index = 0; index < 4; index++) begin : g_state
    DFFASRHQNx1_ASAP7_75t_L u_flop (
      .CLK    (tck),
      .D      (!state_next[index]),
      .RESETN (trst_n),
      .SETN   (1'b1),
      .QN     (state[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_instruction_shift
    DFFASRHQNx1_ASAP7_75t_L u_flop (
      .CLK    (tck),
      .D      (!instruction_shift_next[index]),
      .RESETN (IR_CAPTURE_VALUE[index] ? trst_n : 1'b1),
      .SETN   (IR_CAPTURE_VALUE[index] ? 1'b1 : trst_n),
      .QN     (instruction_shift[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_instruction
    DFFASRHQNx1_ASAP7_75t_L u_flop (
      .CLK    (tck_inverted),
      .D      (!instruction_next[index]),
      .RESETN (IDCODE[index] ? trst_n : 1'b1),
      .SETN   (IDCODE[index] ? 1'b1 : trst_n),
      .QN     (instruction[index])
    );
  end

  for (genvar index = 0; index < 32; index++) begin : g_data_shift
    DFFASRHQNx1_ASAP7_75t_L u_flop (
      .CLK    (tck),
      .D      (!data_shift_next[index]),
      .RESETN (1'b1),
      .SETN   (trst_n),
      .QN     (data_shift[index])
    );
  end

  DFFASRHQNx1_ASAP7_75t_L u_start_flop (
    .CLK    (tck_inverted),
    .D      (!start_next),
    .RESETN (1'b1),
    .SETN   (trst_n),
    .QN     (mbist_start)
  );

  DFFASRHQNx1_ASAP7_75t_L u_tdo_flop (
    .CLK    (tck_inverted),
    .D      (!tdo_next),
    .RESETN (1'b1),
    .SETN   (trst_n),
    .QN     (tdo)
  );

endmodule
