// ============================================================================
// reset_sync.sv : reset synchronizer, active-high synchronous output
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic rst_n_sync;

  // The reset input is held by the test setup during scan shift, so the
  // synchronizer needs no bypass mux.
  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
