// ============================================================================
// asap7_sequential.v : zero-delay flop, latch and clock gate models
// ============================================================================

// The kit's sequential models are built on table primitives with a timing
// notifier, and the simulator gives every notifier a trigger of its own. On
// this netlist that gave about 500 MB of generated code, and the build was
// stopped unfinished. These models keep the kit's functions and pin names
// without the notifier. Netlist copies name every cell with its RVT twin,
// since the function does not depend on the threshold voltage.

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

`define SCAN_FLOP(name, edge_kind) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always @(edge_kind CLK) QN <= ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------

`define FLOP_QN(name, edge_kind) \
module name (output logic QN, input logic D, input logic CLK); \
  always @(edge_kind CLK) QN <= ~D; \
endmodule

`define FLOP_Q(name, edge_kind) \
module name (output logic Q, input logic D, input logic CLK); \
  always @(edge_kind CLK) Q <= D; \
endmodule

`FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// Set wins over reset, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN,
                                input logic CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

`define LATCH(name, open_level) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (CLK == open_level) Q = D; \
endmodule

`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

// The enable latch is open while the clock is low, so an enable that changes
// at a rising edge reaches the gated clock only at the next one.
`define CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
