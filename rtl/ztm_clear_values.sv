// Clear-value register port

module ztm_clear_values (
  input  logic         clk_reg,
  input  logic         rst_reg,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [2:0]   reg_index,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         rst,
  output logic         cv_write_en,
  output logic [2:0]   cv_index,
  output logic [31:0]  cv_wdata,
  input  logic [255:0] cv_values
);

  logic        request_q;
  logic        write_q;
  logic [2:0]  index_q;
  logic [31:0] wdata_q;
  logic        pending_q;
  logic        acknowledge_synced;
  logic        pending_synced;
  logic        pending_previous_q;
  logic        pending_rise;
  logic        acknowledge_q;
  logic [31:0] hold_q;
  logic        launch;
  logic        sequence_q;
  logic        answer_sequence_q;
  logic        answer_current;

  // Register the port inputs
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // Flip the sequence bit at each launch and clear it on rst_reg. With clk
  // slower than a rst_reg pulse, clk can answer a cut request after the next
  // launch, and that answer then carries the other bit.
  assign launch = !pending_q && !reg_ack && request_q && !acknowledge_synced;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      sequence_q <= 1'b0;
    end else if (launch) begin
      sequence_q <= !sequence_q;
    end
  end

  assign answer_current = answer_sequence_q == sequence_q;

  // Take the request fields at a launch only and hold them until the next
  // one. The clk side reads them without a synchronizer and can act on a
  // request cut by rst_reg well after the release, when the idle inputs may
  // hold anything. A launch at the first edge of rst_reg is not taken.
  always_ff @(posedge clk_reg) begin
    if (launch && !rst_reg) begin
      write_q <= reg_write;
      index_q <= reg_index;
      wdata_q <= reg_wdata;
    end
  end

  // Run the register-port side of the handshake. The request to clk is
  // withdrawn as soon as it is acknowledged, so a clk reset never repeats a
  // transfer that the requester has already seen acknowledged. A new request
  // waits until the clk side has dropped its acknowledge. An answer to an
  // older request is dropped, and the request is launched again.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      pending_q <= 1'b0;
      reg_ack <= 1'b0;
    end else if (!pending_q && !reg_ack) begin
      pending_q <= launch;
    end else if (pending_q) begin
      pending_q <= !acknowledge_synced;
      reg_ack <= acknowledge_synced && answer_current;
    end else begin
      reg_ack <= request_q;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (pending_q && acknowledge_synced) begin
      reg_rdata <= hold_q;
    end
  end

  // Cross the request to clk
  ztm_sync u_request_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (pending_q),
    .data_out (pending_synced)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_previous_q <= 1'b0;
    end else begin
      pending_previous_q <= pending_synced;
    end
  end

  assign pending_rise = pending_synced && !pending_previous_q;

  // Write or read the clear value once per request
  always_ff @(posedge clk) begin
    if (rst) begin
      cv_write_en <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      cv_write_en <= pending_rise && write_q;
      if (pending_rise) begin
        acknowledge_q <= 1'b1;
      end else if (!pending_synced) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_rise) begin
      cv_index <= index_q;
      cv_wdata <= wdata_q;
      hold_q <= write_q ? wdata_q : cv_values[32*index_q +: 32];
      answer_sequence_q <= sequence_q;
    end
  end

  // Cross the acknowledge back to clk_reg. It resets to 1 so that a
  // register-port reset cannot take a stale acknowledge for a new request.
  ztm_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk_reg),
    .rst      (rst_reg),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_synced)
  );

endmodule
