// ============================================================================
// xcheck_bid_unknown.sv : B response ID unknown in one handshake
// ============================================================================
// expect: unknown s_axi_bid

`timescale 1ns / 1ps

module xcheck_bid_unknown;

  xcheck_tb bench ();

  // The first B response of the run carries an unknown ID for one cycle.
  initial begin
    @(posedge bench.checking);
    @(posedge bench.s_axi_bvalid);
    force bench.s_axi_bid = 'x;
    @(negedge bench.core_clk);
    @(posedge bench.core_clk);
    release bench.s_axi_bid;
  end

endmodule
