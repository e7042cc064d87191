// ============================================================================
// xcheck_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real REG_PERIOD_NS     = 5.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES  = 8;
  localparam int  CORE_READY_EDGES  = 8;
  localparam int  REG_READY_EDGES   = 4;
  localparam int  IDLE_CYCLES       = 256;
  localparam int  TRANSFER_CYCLES   = 2000;
  localparam int  REPORTED_CYCLES   = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period_ns = 0.8696;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awid = 0;
  logic [47:0]  s_axi_awaddr = 0;
  logic [7:0]   s_axi_awlen = 0;
  logic [2:0]   s_axi_awsize = 0;
  logic [1:0]   s_axi_awburst = 0;
  logic [3:0]   s_axi_awcache = 0;
  logic [2:0]   s_axi_awprot = 0;
  logic [3:0]   s_axi_awqos = 0;
  logic [15:0]  s_axi_awuser = 0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [255:0] s_axi_wdata = 0;
  logic [31:0]  s_axi_wstrb = 0;
  logic         s_axi_wlast = 0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1;
  logic [7:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic [27:0]  m_axi_awuser;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 0;
  logic         m_axi_bready;
  logic [7:0]   m_axi_bid = 0;
  logic [1:0]   m_axi_bresp = 0;

  logic         tlb_req_valid;
  logic         tlb_req_ready = 1;
  logic [35:0]  tlb_req_page;
  logic [15:0]  tlb_req_user;
  logic         tlb_rsp_valid = 0;
  logic         tlb_rsp_ready;
  logic [7:0]   tlb_rsp_stream = 0;
  logic [19:0]  tlb_rsp_pasid = 0;
  logic         tlb_rsp_fault = 0;

  logic         page_req_valid;
  logic         page_req_ready = 1;
  logic [35:0]  page_req_page;
  logic [8:0]   page_req_group;
  logic         page_req_last;
  logic         page_req_read;
  logic         page_req_write;
  logic [19:0]  page_req_pasid;
  logic [7:0]   page_req_stream;
  logic         page_rsp_valid = 0;
  logic         page_rsp_ready;
  logic [8:0]   page_rsp_group = 0;
  logic [3:0]   page_rsp_code = 0;
  logic [7:0]   page_rsp_stream = 0;
  logic [19:0]  page_rsp_pasid = 0;

  logic         csr_req = 0;
  logic         csr_ack;
  logic         csr_write = 0;
  logic [9:0]   csr_addr = 0;
  logic [31:0]  csr_wdata = 0;
  logic [31:0]  csr_rdata;

  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  fault_stall_queue dut (.*);

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  // Valid, ready and acknowledge outputs and csr_rdata are checked in every
  // cycle. The fields that travel with a valid are checked while it is high.
  // scan_out is left out, because it carries flop contents only in shift.
  bit          checking = 0;
  int unsigned checked_cycles = 0;
  int unsigned unknown_count [string];
  int unsigned failures = 0;

  function automatic void expect_known(string name, logic [255:0] value, int width);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 1);
    if (!$isunknown(value & mask)) begin
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
    failures++;
    if (unknown_count[name] <= REPORTED_CYCLES) begin
      $display("XCHECK unknown %s = %0h at %t", name, value & mask, $realtime);
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;

      expect_known("s_axi_awready", s_axi_awready, 1);
      expect_known("s_axi_wready", s_axi_wready, 1);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1);
      expect_known("m_axi_awvalid", m_axi_awvalid, 1);
      expect_known("m_axi_wvalid", m_axi_wvalid, 1);
      expect_known("m_axi_bready", m_axi_bready, 1);
      expect_known("tlb_req_valid", tlb_req_valid, 1);
      expect_known("tlb_rsp_ready", tlb_rsp_ready, 1);
      expect_known("page_req_valid", page_req_valid, 1);
      expect_known("page_rsp_ready", page_rsp_ready, 1);
      expect_known("csr_ack", csr_ack, 1);
      expect_known("csr_rdata", csr_rdata, 32);

      if (s_axi_bvalid === 1'b1) begin
        expect_known("s_axi_bid", s_axi_bid, 8);
        expect_known("s_axi_bresp", s_axi_bresp, 2);
      end
      if (m_axi_awvalid === 1'b1) begin
        expect_known("m_axi_awid", m_axi_awid, 8);
        expect_known("m_axi_awaddr", m_axi_awaddr, 48);
        expect_known("m_axi_awlen", m_axi_awlen, 8);
        expect_known("m_axi_awsize", m_axi_awsize, 3);
        expect_known("m_axi_awburst", m_axi_awburst, 2);
        expect_known("m_axi_awcache", m_axi_awcache, 4);
        expect_known("m_axi_awprot", m_axi_awprot, 3);
        expect_known("m_axi_awqos", m_axi_awqos, 4);
        expect_known("m_axi_awuser", m_axi_awuser, 28);
      end
      if (m_axi_wvalid === 1'b1) begin
        expect_known("m_axi_wdata", m_axi_wdata, 256);
        expect_known("m_axi_wstrb", m_axi_wstrb, 32);
        expect_known("m_axi_wlast", m_axi_wlast, 1);
      end
      if (tlb_req_valid === 1'b1) begin
        expect_known("tlb_req_page", tlb_req_page, 36);
        expect_known("tlb_req_user", tlb_req_user, 16);
      end
      if (page_req_valid === 1'b1) begin
        expect_known("page_req_page", page_req_page, 36);
        expect_known("page_req_group", page_req_group, 9);
        expect_known("page_req_last", page_req_last, 1);
        expect_known("page_req_read", page_req_read, 1);
        expect_known("page_req_write", page_req_write, 1);
        expect_known("page_req_pasid", page_req_pasid, 20);
        expect_known("page_req_stream", page_req_stream, 8);
      end
    end
  end

  // ==========================================================================
  // TLB, page-request and NoC responders
  // ==========================================================================

  // The page number chooses the TLB's answer: bits 11:4 give the stream,
  // bit 0 a fault, and bit 1 an invalid-request page group response.
  logic [35:0] tlb_pending [$];
  logic [35:0] page_of_group [int];
  logic [8:0]  page_pending [$];
  logic [7:0]  noc_pending [$];
  int          noc_last_beats = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      tlb_pending.delete();
    end else if (tlb_req_valid === 1'b1 && tlb_req_ready) begin
      tlb_pending.push_back(tlb_req_page);
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (tlb_rsp_valid && tlb_rsp_ready === 1'b1) begin
        tlb_rsp_valid <= 0;
      end else if (!tlb_rsp_valid && tlb_pending.size() > 0 && core_rst_n) begin
        logic [35:0] page;
        page = tlb_pending.pop_front();
        tlb_rsp_valid  <= 1;
        tlb_rsp_stream <= page[11:4];
        tlb_rsp_pasid  <= 20'h00005;
        tlb_rsp_fault  <= page[0];
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      page_pending.delete();
    end else if (page_req_valid === 1'b1 && page_req_ready) begin
      page_of_group[page_req_group] = page_req_page;
      page_pending.push_back(page_req_group);
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (page_rsp_valid && page_rsp_ready === 1'b1) begin
        page_rsp_valid <= 0;
      end else if (!page_rsp_valid && page_pending.size() > 0 && core_rst_n) begin
        logic [8:0] group;
        group = page_pending.pop_front();
        page_rsp_valid  <= 1;
        page_rsp_group  <= group;
        page_rsp_code   <= page_of_group[group][1] ? 4'd1 : 4'd0;
        page_rsp_stream <= page_of_group[group][11:4];
        page_rsp_pasid  <= 20'h00005;
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      noc_pending.delete();
      noc_last_beats = 0;
    end else begin
      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        noc_pending.push_back(m_axi_awid);
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready && m_axi_wlast === 1'b1) begin
        noc_last_beats++;
      end
    end
  end

  initial begin
    forever begin
      @(posedge core_clk);
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        m_axi_bvalid <= 0;
      end else if (!m_axi_bvalid && noc_pending.size() > 0 && noc_last_beats > 0 && core_rst_n) begin
        m_axi_bvalid <= 1;
        m_axi_bid    <= noc_pending.pop_front();
        m_axi_bresp  <= 2'd0;
        noc_last_beats--;
      end
    end
  end

  // ==========================================================================
  // Requesters
  // ==========================================================================

  int unsigned responses = 0;
  logic [1:0]  last_resp;

  always @(posedge core_clk) begin
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      responses++;
      last_resp = s_axi_bresp;
    end
  end

  // One 32-byte beat at the start of the page, and its B response
  task automatic axi_write(input logic [7:0] id, input logic [35:0] page, input logic [1:0] expected);
    int unsigned previous_responses;
    int unsigned waited;
    bit          address_pending;
    bit          data_pending;
    previous_responses = responses;
    @(posedge core_clk);
    s_axi_awvalid <= 1;
    s_axi_awid    <= id;
    s_axi_awaddr  <= {page, 12'h000};
    s_axi_awlen   <= 0;
    s_axi_awsize  <= 3'd5;
    s_axi_awburst <= 2'd1;
    s_axi_wvalid  <= 1;
    s_axi_wdata   <= {8{page[31:0]}};
    s_axi_wstrb   <= '1;
    s_axi_wlast   <= 1;
    address_pending = 1;
    data_pending    = 1;
    waited = 0;
    while ((address_pending || data_pending) && waited < TRANSFER_CYCLES) begin
      @(posedge core_clk);
      waited++;
      if (address_pending && s_axi_awready === 1'b1) begin
        address_pending = 0;
        s_axi_awvalid <= 0;
      end
      if (data_pending && s_axi_wready === 1'b1) begin
        data_pending = 0;
        s_axi_wvalid <= 0;
        s_axi_wlast  <= 0;
      end
    end
    s_axi_awvalid <= 0;
    s_axi_wvalid  <= 0;
    s_axi_wlast   <= 0;
    while (responses == previous_responses && waited < TRANSFER_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (responses == previous_responses) begin
      $display("XCHECK write %h of ID %0d got no B response in %0d cycles", page, id, TRANSFER_CYCLES);
      failures++;
    end else if (last_resp !== expected) begin
      $display("XCHECK write %h of ID %0d: bresp %b, expected %b", page, id, last_resp, expected);
      failures++;
    end
  endtask

  task automatic csr_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int unsigned waited = 0;
    @(posedge reg_clk);
    csr_write <= write;
    csr_addr  <= address;
    csr_wdata <= data;
    csr_req   <= 1;
    while (csr_ack !== 1'b1 && waited < TRANSFER_CYCLES) begin
      @(posedge reg_clk);
      waited++;
    end
    read_data = csr_rdata;
    csr_req <= 0;
    while (csr_ack !== 1'b0 && waited < TRANSFER_CYCLES) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= TRANSFER_CYCLES) begin
      $display("XCHECK register access to %h not acknowledged", address);
      failures++;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset();
    @(posedge core_clk);
    core_rst_n <= 0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1;
    repeat (CORE_READY_EDGES) @(posedge core_clk);
  endtask

  task automatic reg_reset();
    @(posedge reg_clk);
    reg_rst_n <= 0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    reg_rst_n <= 1;
    repeat (REG_READY_EDGES) @(posedge reg_clk);
  endtask

  // Stall on for stream 2, then a passed write on stream 1, a parked write
  // released by success and one aborted by an invalid response
  task automatic transfers(input logic [7:0] id, input logic [31:0] faults);
    logic [31:0] value;
    csr_access(1, 10'h000, 32'h0000_0004, value);
    csr_access(0, 10'h000, 0, value);
    if (value !== 32'h0000_0004) begin
      $display("XCHECK STALL_EN0 reads %h, expected 00000004", value);
      failures++;
    end
    axi_write(id, 36'h0_0000_0010, 2'd0);
    axi_write(id + 1, 36'h0_0000_0021, 2'd0);
    axi_write(id + 2, 36'h0_0000_0023, 2'd2);
    csr_access(0, 10'h102, 0, value);
    if (value !== faults) begin
      $display("XCHECK FAULT_COUNT of stream 2 reads %h, expected %h", value, faults);
      failures++;
    end
  endtask

  initial begin
    // both resets together, from an unknown start
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= 1;
        repeat (CORE_READY_EDGES) @(posedge core_clk);
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        reg_rst_n <= 1;
        repeat (REG_READY_EDGES) @(posedge reg_clk);
      end
    join
    checking = 1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    transfers(8'd1, 2);

    core_reset();
    repeat (IDLE_CYCLES) @(posedge core_clk);
    transfers(8'd4, 2);

    // the registers keep their counts through a register-port reset
    reg_reset();
    repeat (IDLE_CYCLES) @(posedge core_clk);
    transfers(8'd7, 4);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 0;

    $display("XCHECK %0d core cycles checked, %0d B responses", checked_cycles, responses);
    foreach (unknown_count[name]) begin
      $display("XCHECK %s unknown in %0d cycles", name, unknown_count[name]);
    end
    if (failures > 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
