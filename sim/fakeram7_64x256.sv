// Staging macro model

// One cell stuck at 0 in every instance while the bench asks for it, for MBIST tests. The lint
// waivers cover the package's own name and its flag, which nothing reads where the file is only a
// library for another block.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
package fakeram7_64x256_faults;
  bit stuck_cell = 1'b0;
endpackage
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on DECLFILENAME */

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam logic [5:0] STUCK_ADDRESS = 6'd37;
  localparam int STUCK_BIT = 140;

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
        if (fakeram7_64x256_faults::stuck_cell && addr_in == STUCK_ADDRESS) begin
          rd_out[STUCK_BIT] <= 1'b0;
        end
      end
    end
  end

endmodule
