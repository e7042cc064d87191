// ============================================================================
// activity_window.sv : activity dump of one window of a bench run
// ============================================================================

`timescale 1ns / 1ps

module activity_window;

  real   from_ns;
  real   to_ns;
  string vcd_file;

  // The simulator ignores $dumpoff, so the run ends with the window, and each
  // window takes a run of its own.
  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_vcd=%s", vcd_file)) begin
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, fault_stall_queue_tb.dut);
      #(to_ns - from_ns);
      $display("ACTIVITY WINDOW %0.1f %0.1f", from_ns, $realtime);
      $finish;
    end
  end

endmodule

bind fault_stall_queue_tb activity_window u_activity_window ();
