// ============================================================================
// fakeram7_256x34.sv : behavioural model of the sequence link SRAM
// ============================================================================

`timescale 1ns / 1ps

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] memory [256];

  // A write replaces the word. Read data is unknown after a write cycle and
  // after a cycle with ce_in low, so a design that relies on either fails.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
