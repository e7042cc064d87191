// ============================================================================
// fakeram_256x128.sv : behavioural model of the parked data SRAM
// ============================================================================

`timescale 1ns / 1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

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
