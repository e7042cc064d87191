// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS    = 16;
  localparam real PERIOD_NS = 10.0;
  localparam int  MARGIN    = 64;

  // ==========================================================================
  // Clocks and shift mode
  // ==========================================================================

  // The tester pulses both clocks together in shift.
  logic shift_clk = 0;

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  logic              core_clk;
  logic              reg_clk;
  logic              core_rst_n;
  logic              reg_rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  assign core_clk   = shift_clk;
  assign reg_clk    = shift_clk;
  assign core_rst_n = 1'b1;
  assign reg_rst_n  = 1'b1;
  assign scan_en    = 1'b1;

  // ==========================================================================
  // Netlist
  // ==========================================================================

  // Functional inputs are held low and outputs other than scan_out are left
  // open.
  fault_stall_queue dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axi_awvalid  ('0),
    .s_axi_awid     ('0),
    .s_axi_awaddr   ('0),
    .s_axi_awlen    ('0),
    .s_axi_awsize   ('0),
    .s_axi_awburst  ('0),
    .s_axi_awcache  ('0),
    .s_axi_awprot   ('0),
    .s_axi_awqos    ('0),
    .s_axi_awuser   ('0),
    .s_axi_wvalid   ('0),
    .s_axi_wdata    ('0),
    .s_axi_wstrb    ('0),
    .s_axi_wlast    ('0),
    .s_axi_bready   ('0),
    .m_axi_awready  ('0),
    .m_axi_wready   ('0),
    .m_axi_bvalid   ('0),
    .m_axi_bid      ('0),
    .m_axi_bresp    ('0),
    .tlb_req_ready  ('0),
    .tlb_rsp_valid  ('0),
    .tlb_rsp_stream ('0),
    .tlb_rsp_pasid  ('0),
    .tlb_rsp_fault  ('0),
    .page_req_ready ('0),
    .page_rsp_valid ('0),
    .page_rsp_group ('0),
    .page_rsp_code  ('0),
    .page_rsp_stream('0),
    .page_rsp_pasid ('0),
    .csr_req        ('0),
    .csr_write      ('0),
    .csr_addr       ('0),
    .csr_wdata      ('0),
    .s_axi_awready  (),
    .s_axi_wready   (),
    .s_axi_bvalid   (),
    .s_axi_bid      (),
    .s_axi_bresp    (),
    .m_axi_awvalid  (),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awqos    (),
    .m_axi_awuser   (),
    .m_axi_wvalid   (),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_bready   (),
    .tlb_req_valid  (),
    .tlb_req_page   (),
    .tlb_req_user   (),
    .tlb_rsp_ready  (),
    .page_req_valid (),
    .page_req_page  (),
    .page_req_group (),
    .page_req_last  (),
    .page_req_read  (),
    .page_req_write (),
    .page_req_pasid (),
    .page_req_stream(),
    .page_rsp_ready (),
    .csr_ack        (),
    .csr_rdata      ()
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  // New scan_in bits are applied at the falling edge, and scan_out is read
  // just before it, so the netlist sees no input change at a rising edge.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge shift_clk);
    seen = scan_out;
    scan_in = bits;
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  int                scan_flops;
  int                length [CHAINS];
  logic              inverting [CHAINS];
  int                mismatches [CHAINS];
  logic [CHAINS-1:0] settled;
  logic [CHAINS-1:0] seen;
  logic [31:0]       lfsr [CHAINS];
  logic              sent [CHAINS][$];

  initial begin
    int longest;
    int total;
    int passed;
    int bound;

    if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops <= 0) begin
      $display("SCAN SHIFT FAIL: the scan flop count of the netlist (+scan_flops) is missing");
      $finish;
    end
    bound = scan_flops + MARGIN;
    scan_in = '0;

    // Flush of zeros, long enough for a chain that held every scan flop
    for (int cycle = 0; cycle < bound; cycle++) begin
      shift('0, seen);
    end
    shift('0, settled);
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverting[chain] = settled[chain];
      length[chain] = -1;
    end

    // Flush of ones: a chain's length is the edge count until its output turns
    for (int cycle = 1; cycle <= bound; cycle++) begin
      shift('1, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && seen[chain] != settled[chain]) begin
          length[chain] = cycle - 1;
        end
      end
      if (seen == ~settled) begin
        break;
      end
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5679 + 32'h9e37_79b9 * chain;
      mismatches[chain] = 0;
    end

    // Pseudo-random pattern, long enough to fill the longest chain and
    // flush it out again
    for (int cycle = 0; cycle < 2 * longest + MARGIN; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 && sent[chain].size() == length[chain]) begin
          if (seen[chain] != (sent[chain].pop_front() ^ inverting[chain])) begin
            mismatches[chain]++;
          end
        end
        sent[chain].push_back(bits[chain]);
      end
    end

    // Results
    total = 0;
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      if (length[chain] < 0) begin
        verdict = "FAIL, no response to the flush";
      end else if (mismatches[chain] > 0) begin
        verdict = $sformatf("FAIL, %0d of %0d pattern bits wrong", mismatches[chain], 2 * longest + MARGIN - length[chain]);
      end else begin
        verdict = "pass";
        passed++;
      end
      if (length[chain] > 0) begin
        total += length[chain];
      end
      $display("chain %2d  length %6d  %-13s  %s", chain, length[chain],
               inverting[chain] ? "inverting" : "non-inverting", verdict);
    end
    $display("flops on chains %0d, scan flops in the netlist %0d", total, scan_flops);
    if (passed == CHAINS && total == scan_flops) begin
      $display("SCAN SHIFT PASS %0d/%0d", passed, CHAINS);
    end else if (total != scan_flops) begin
      $display("SCAN SHIFT FAIL %0d/%0d: %0d scan flops are on no chain", passed, CHAINS, scan_flops - total);
    end else begin
      $display("SCAN SHIFT FAIL %0d/%0d", passed, CHAINS);
    end
    $finish;
  end

endmodule
