// MBIST controller

module ztm_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_level,
  output logic        quiesce,
  input  logic        core_idle,
  output logic        bist_select,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [23:0] bist_fail,
  output logic        done,
  output logic        pass,
  output logic [23:0] fail_bits,
  output logic        running
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SETTLE_IN,
    MARCH,
    SETTLE_OUT,
    RELEASE,
    FINISH
  } state_t;

  // Sample core_idle only from the eighth cycle after quiesce, so that a
  // request taken as quiesce rose has time to show in it
  localparam logic [2:0] DRAIN_CYCLES_LAST = 3'd7;

  // Idle cycles on every macro after each change of the select
  localparam logic [2:0] SETTLE_CYCLES_LAST = 3'd3;

  localparam logic [2:0] LAST_ELEMENT = 3'd6;

  state_t      state_q;
  logic [2:0]  wait_count_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_operation_q;
  logic        start_synced;
  logic        start_previous_q;
  logic        start_edge;
  logic        element_two_operations;
  logic        element_descending;
  logic        read_value;
  logic        write_value;
  logic        operation_write;
  logic        address_done;
  logic        wait_done;
  logic        settle_done;
  logic        check_first_q;
  logic        expect_first_q;

  // Synchronize the start level and detect its rising edge
  ztm_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (start_level),
    .data_out (start_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_previous_q <= 1'b1;
    end else begin
      start_previous_q <= start_synced;
    end
  end

  assign start_edge = start_synced && !start_previous_q;

  // Decode the March C- element, with a final w0 pass as element 6
  always_comb begin
    element_two_operations = 1'b0;
    element_descending = 1'b0;
    read_value = 1'b0;
    write_value = 1'b0;
    operation_write = 1'b1;
    case (element_q)
      3'd0: begin
        write_value = 1'b0;
      end
      3'd1: begin
        element_two_operations = 1'b1;
        read_value = 1'b0;
        write_value = 1'b1;
      end
      3'd2: begin
        element_two_operations = 1'b1;
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd3: begin
        element_two_operations = 1'b1;
        element_descending = 1'b1;
        read_value = 1'b0;
        write_value = 1'b1;
      end
      3'd4: begin
        element_two_operations = 1'b1;
        element_descending = 1'b1;
        read_value = 1'b1;
        write_value = 1'b0;
      end
      3'd5: begin
        read_value = 1'b0;
        operation_write = 1'b0;
      end
      default: begin
        write_value = 1'b0;
      end
    endcase
    if (element_two_operations) begin
      operation_write = second_operation_q;
    end
  end

  assign address_done = !element_two_operations || second_operation_q;
  assign wait_done = wait_count_q == DRAIN_CYCLES_LAST;
  assign settle_done = wait_count_q == SETTLE_CYCLES_LAST;

  // Step the sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      wait_count_q <= 3'd0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      second_operation_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          wait_count_q <= 3'd0;
          element_q <= 3'd0;
          address_q <= 8'd0;
          second_operation_q <= 1'b0;
          if (start_edge) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (!wait_done) begin
            wait_count_q <= wait_count_q + 3'd1;
          end else if (core_idle) begin
            wait_count_q <= 3'd0;
            state_q <= SETTLE_IN;
          end
        end
        SETTLE_IN: begin
          wait_count_q <= wait_count_q + 3'd1;
          if (settle_done) begin
            wait_count_q <= 3'd0;
            state_q <= MARCH;
          end
        end
        MARCH: begin
          if (address_done) begin
            second_operation_q <= 1'b0;
            address_q <= address_q + 8'd1;
          end else begin
            second_operation_q <= 1'b1;
          end
          if (address_done && address_q == 8'hff) begin
            element_q <= element_q + 3'd1;
            if (element_q == LAST_ELEMENT) begin
              state_q <= SETTLE_OUT;
            end
          end
        end
        SETTLE_OUT: begin
          wait_count_q <= wait_count_q + 3'd1;
          if (settle_done) begin
            wait_count_q <= 3'd0;
            state_q <= RELEASE;
          end
        end
        RELEASE: begin
          wait_count_q <= wait_count_q + 3'd1;
          if (settle_done) begin
            wait_count_q <= 3'd0;
            state_q <= FINISH;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Register the macro command, one cycle behind the sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      quiesce <= 1'b0;
      bist_select <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
    end else begin
      quiesce <= state_q != IDLE && state_q != FINISH;
      bist_select <= state_q == SETTLE_IN || state_q == MARCH || state_q == SETTLE_OUT;
      bist_ce <= state_q == MARCH;
      bist_we <= state_q == MARCH && operation_write;
    end
  end

  assign running = quiesce;

  always_ff @(posedge clk) begin
    bist_addr <= element_descending ? ~address_q : address_q;
    bist_data <= operation_write ? write_value : read_value;
  end

  // Delay check and expect by two cycles to meet the wrapper's read data
  always_ff @(posedge clk) begin
    if (rst) begin
      check_first_q <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      check_first_q <= bist_ce && !bist_we;
      bist_check <= check_first_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_first_q <= bist_data;
    bist_expect <= expect_first_q;
  end

  // Keep pass and fail through rst and a new start, and load them only as
  // done rises. The TAP reads them behind its own two-flop copy of done,
  // which stays high for two tck edges after done falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else if (state_q == IDLE && start_edge) begin
      done <= 1'b0;
    end else if (state_q == FINISH) begin
      done <= 1'b1;
      pass <= bist_fail == 24'd0;
      fail_bits <= bist_fail;
    end
  end

endmodule
