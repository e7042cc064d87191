// ============================================================================
// ICGx1_ASAP7_75t_R.sv : behavioural model of the integrated clock gate
// ============================================================================

`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // enable latch, transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
