// ============================================================================
// fault_stall_queue_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module fault_stall_queue_tb;

  import bench_pkg::*;

  localparam real REG_PERIOD_NS     = 5.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES  = 8;
  localparam int  CORE_READY_EDGES  = 8;
  localparam real WATCHDOG_NS       = 200000.0;

  // longest wait for taken lookups to be known decided before a stall
  // enable changes
  localparam int  DECISION_WAIT_CYCLES = 64;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period_ns = 0.0;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.8696;
    end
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
  // Design ports
  // ==========================================================================

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awid;
  logic [47:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic [3:0]   s_axi_awqos;
  logic [15:0]  s_axi_awuser;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [255:0] s_axi_wdata;
  logic [31:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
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
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;

  logic         tlb_req_valid;
  logic         tlb_req_ready;
  logic [35:0]  tlb_req_page;
  logic [15:0]  tlb_req_user;
  logic         tlb_rsp_valid;
  logic         tlb_rsp_ready;
  logic [7:0]   tlb_rsp_stream;
  logic [19:0]  tlb_rsp_pasid;
  logic         tlb_rsp_fault;

  logic         page_req_valid;
  logic         page_req_ready;
  logic [35:0]  page_req_page;
  logic [8:0]   page_req_group;
  logic         page_req_last;
  logic         page_req_read;
  logic         page_req_write;
  logic [19:0]  page_req_pasid;
  logic [7:0]   page_req_stream;
  logic         page_rsp_valid;
  logic         page_rsp_ready;
  logic [8:0]   page_rsp_group;
  logic [3:0]   page_rsp_code;
  logic [7:0]   page_rsp_stream;
  logic [19:0]  page_rsp_pasid;

  logic         csr_req;
  logic         csr_ack;
  logic         csr_write;
  logic [9:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic [31:0]  csr_rdata;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // ==========================================================================
  // Bench models
  // ==========================================================================

  // outputs of the models, before the random start mux
  logic         dma_awvalid;
  logic [7:0]   dma_awid;
  logic [47:0]  dma_awaddr;
  logic [7:0]   dma_awlen;
  logic [2:0]   dma_awsize;
  logic [1:0]   dma_awburst;
  logic [3:0]   dma_awcache;
  logic [2:0]   dma_awprot;
  logic [3:0]   dma_awqos;
  logic [15:0]  dma_awuser;
  logic         dma_wvalid;
  logic [255:0] dma_wdata;
  logic [31:0]  dma_wstrb;
  logic         dma_wlast;
  logic         dma_bready;
  logic         noc_awready;
  logic         noc_wready;
  logic         noc_bvalid;
  logic [7:0]   noc_bid;
  logic [1:0]   noc_bresp;
  logic         tlb_model_req_ready;
  logic         tlb_model_rsp_valid;
  logic [7:0]   tlb_model_rsp_stream;
  logic [19:0]  tlb_model_rsp_pasid;
  logic         tlb_model_rsp_fault;
  logic         software_req_ready;
  logic         software_rsp_valid;
  logic [8:0]   software_rsp_group;
  logic [3:0]   software_rsp_code;
  logic [7:0]   software_rsp_stream;
  logic [19:0]  software_rsp_pasid;
  logic         requester_req;
  logic         requester_write;
  logic [9:0]   requester_addr;
  logic [31:0]  requester_wdata;

  // Before the random start every input is driven at random, with the
  // models held in reset.
  logic         scramble = 0;
  logic [543:0] random_inputs = '0;
  logic         models_rst_n;

  assign models_rst_n = core_rst_n && !scramble;

  assign {s_axi_awvalid, s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awcache,
          s_axi_awprot, s_axi_awqos, s_axi_awuser, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_wlast,
          s_axi_bready, m_axi_awready, m_axi_wready, m_axi_bvalid, m_axi_bid, m_axi_bresp, tlb_req_ready,
          tlb_rsp_valid, tlb_rsp_stream, tlb_rsp_pasid, tlb_rsp_fault, page_req_ready, page_rsp_valid,
          page_rsp_group, page_rsp_code, page_rsp_stream, page_rsp_pasid, csr_req, csr_write, csr_addr,
          csr_wdata, scan_en, scan_in} =
    scramble ? random_inputs[535:0] :
    {dma_awvalid, dma_awid, dma_awaddr, dma_awlen, dma_awsize, dma_awburst, dma_awcache, dma_awprot,
     dma_awqos, dma_awuser, dma_wvalid, dma_wdata, dma_wstrb, dma_wlast, dma_bready, noc_awready, noc_wready,
     noc_bvalid, noc_bid, noc_bresp, tlb_model_req_ready, tlb_model_rsp_valid, tlb_model_rsp_stream,
     tlb_model_rsp_pasid, tlb_model_rsp_fault, software_req_ready, software_rsp_valid, software_rsp_group,
     software_rsp_code, software_rsp_stream, software_rsp_pasid, requester_req, requester_write,
     requester_addr, requester_wdata, 1'b0, 16'h0000};

  always @(posedge core_clk) begin
    if (scramble) begin
      for (int word = 0; word < 17; word++) begin
        random_inputs[word * 32 +: 32] <= $urandom;
      end
    end
  end

  dma_master dma (
    .clk     (core_clk),
    .rst_n   (models_rst_n),
    .awvalid (dma_awvalid),
    .awready (s_axi_awready),
    .awid    (dma_awid),
    .awaddr  (dma_awaddr),
    .awlen   (dma_awlen),
    .awsize  (dma_awsize),
    .awburst (dma_awburst),
    .awcache (dma_awcache),
    .awprot  (dma_awprot),
    .awqos   (dma_awqos),
    .awuser  (dma_awuser),
    .wvalid  (dma_wvalid),
    .wready  (s_axi_wready),
    .wdata   (dma_wdata),
    .wstrb   (dma_wstrb),
    .wlast   (dma_wlast),
    .bvalid  (s_axi_bvalid),
    .bready  (dma_bready),
    .bid     (s_axi_bid),
    .bresp   (s_axi_bresp)
  );

  tlb_responder tlb (
    .clk        (core_clk),
    .rst_n      (models_rst_n),
    .req_valid  (tlb_req_valid),
    .req_ready  (tlb_model_req_ready),
    .req_page   (tlb_req_page),
    .req_user   (tlb_req_user),
    .rsp_valid  (tlb_model_rsp_valid),
    .rsp_ready  (tlb_rsp_ready),
    .rsp_stream (tlb_model_rsp_stream),
    .rsp_pasid  (tlb_model_rsp_pasid),
    .rsp_fault  (tlb_model_rsp_fault)
  );

  page_responder software (
    .clk        (core_clk),
    .rst_n      (models_rst_n),
    .req_valid  (page_req_valid),
    .req_ready  (software_req_ready),
    .req_page   (page_req_page),
    .req_group  (page_req_group),
    .req_pasid  (page_req_pasid),
    .req_stream (page_req_stream),
    .rsp_valid  (software_rsp_valid),
    .rsp_ready  (page_rsp_ready),
    .rsp_group  (software_rsp_group),
    .rsp_code   (software_rsp_code),
    .rsp_stream (software_rsp_stream),
    .rsp_pasid  (software_rsp_pasid)
  );

  noc_slave noc (
    .clk     (core_clk),
    .rst_n   (models_rst_n),
    .awvalid (m_axi_awvalid),
    .awready (noc_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .wvalid  (m_axi_wvalid),
    .wready  (noc_wready),
    .wlast   (m_axi_wlast),
    .bvalid  (noc_bvalid),
    .bready  (m_axi_bready),
    .bid     (noc_bid),
    .bresp   (noc_bresp)
  );

  register_requester requester (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .req   (requester_req),
    .ack   (csr_ack),
    .write (requester_write),
    .addr  (requester_addr),
    .wdata (requester_wdata),
    .rdata (csr_rdata)
  );

  // ==========================================================================
  // Design, reference model and protocol checkers
  // ==========================================================================

  fault_stall_queue dut (.*);

  reference_model model (.*);

  logic started = 0;
  logic axi_checking;

  assign axi_checking = started && core_rst_n;

  axi_write_checker #(
    .SIDE    ("slave"),
    .AW_BITS (97),
    .W_BITS  (289)
  ) slave_checker (
    .clk        (core_clk),
    .enable     (axi_checking),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awid       (s_axi_awid),
    .awlen      (s_axi_awlen),
    .aw_payload ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awcache,
                  s_axi_awprot, s_axi_awqos, s_axi_awuser, s_axi_awvalid}),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wlast      (s_axi_wlast),
    .w_payload  ({s_axi_wdata, s_axi_wstrb, s_axi_wlast}),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bid        (s_axi_bid),
    .bresp      (s_axi_bresp)
  );

  axi_write_checker #(
    .SIDE    ("master"),
    .AW_BITS (109),
    .W_BITS  (289)
  ) master_checker (
    .clk        (core_clk),
    .enable     (axi_checking),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .awid       (m_axi_awid),
    .awlen      (m_axi_awlen),
    .aw_payload ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache,
                  m_axi_awprot, m_axi_awqos, m_axi_awuser, m_axi_awvalid}),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .wlast      (m_axi_wlast),
    .w_payload  ({m_axi_wdata, m_axi_wstrb, m_axi_wlast}),
    .bvalid     (m_axi_bvalid),
    .bready     (m_axi_bready),
    .bid        (m_axi_bid),
    .bresp      (m_axi_bresp)
  );

  // ==========================================================================
  // Beat and activity counters
  // ==========================================================================

  int ingress_beats = 0;
  int egress_beats = 0;
  int ingress_addresses = 0;
  int port_activity = 0;

  always @(posedge core_clk) begin
    if (s_axi_wvalid && s_axi_wready) begin
      ingress_beats <= ingress_beats + 1;
    end
    if (m_axi_wvalid && m_axi_wready) begin
      egress_beats <= egress_beats + 1;
    end
    if (s_axi_awvalid && s_axi_awready) begin
      ingress_addresses <= ingress_addresses + 1;
    end
    if (s_axi_awvalid || s_axi_wvalid || s_axi_bvalid || m_axi_awvalid || m_axi_wvalid || m_axi_bvalid ||
        tlb_req_valid || tlb_rsp_valid || page_req_valid || page_rsp_valid) begin
      port_activity <= port_activity + 1;
    end
  end

  // ==========================================================================
  // Port trace
  // ==========================================================================

  // With +port_trace every port is printed at each falling edge of core_clk
  // on a line that starts with PORTS, so that runs of the RTL and of a
  // netlist can be compared line by line. The bench writes no file of its
  // own.
  bit port_trace = 0;
  int port_trace_cycle = 0;

  initial port_trace = $test$plusargs("port_trace");

  always @(negedge core_clk) begin
    port_trace_cycle++;
    if (port_trace) begin
      $write("PORTS %0d %0.3f rst %b%b", port_trace_cycle, $realtime, core_rst_n, reg_rst_n);
      $write(" | aw %b %h %h %h %h %h %h %h %h %h w %b %h %h %b bready %b", s_axi_awvalid, s_axi_awid,
              s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awcache, s_axi_awprot, s_axi_awqos,
              s_axi_awuser, s_axi_wvalid, s_axi_wdata, s_axi_wstrb, s_axi_wlast, s_axi_bready);
      $write(" | maw_ready %b mw_ready %b mb %b %h %h", m_axi_awready, m_axi_wready, m_axi_bvalid,
              m_axi_bid, m_axi_bresp);
      $write(" | tlb_req_ready %b tlb_rsp %b %h %h %b", tlb_req_ready, tlb_rsp_valid, tlb_rsp_stream,
              tlb_rsp_pasid, tlb_rsp_fault);
      $write(" | page_req_ready %b page_rsp %b %h %h %h %h", page_req_ready, page_rsp_valid,
              page_rsp_group, page_rsp_code, page_rsp_stream, page_rsp_pasid);
      $write(" | csr %b %b %h %h scan %b %h", csr_req, csr_write, csr_addr, csr_wdata, scan_en, scan_in);
      $write(" || aw_ready %b w_ready %b b %b %h %h", s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bid,
              s_axi_bresp);
      $write(" | maw %b %h %h %h %h %h %h %h %h %h mw %b %h %h %b mb_ready %b", m_axi_awvalid, m_axi_awid,
              m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot, m_axi_awqos,
              m_axi_awuser, m_axi_wvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast, m_axi_bready);
      $write(" | tlb_req %b %h %h tlb_rsp_ready %b", tlb_req_valid, tlb_req_page, tlb_req_user,
              tlb_rsp_ready);
      $write(" | page_req %b %h %h %b%b%b %h %h page_rsp_ready %b", page_req_valid, page_req_page,
              page_req_group, page_req_last, page_req_read, page_req_write, page_req_pasid, page_req_stream,
              page_rsp_ready);
      $write(" | csr_ack %b %h scan_out %h\n", csr_ack, csr_rdata, scan_out);
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  string test_name = "";

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR %0.3f ns: watchdog, test %s did not finish (%0d writes accepted, %0d answered, %0d queued)",
             $realtime, test_name, model.accepted, model.completed, dma_queue.size());
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Stimulus and waits
  // ==========================================================================

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // page number {stream, page}, 64-byte line within the page
  function automatic logic [47:0] page_address(int stream, int page, int line = 0);
    return {8'(stream), 28'(page), 6'(line), 6'd0};
  endfunction

  function automatic logic [19:0] pasid_of(int stream);
    return 20'(stream * 4099 + 17);
  endfunction

  function automatic write_item make_write(int stream, bit fault, logic [47:0] addr, int len = 1, int id = -1);
    write_item write;
    write = new();
    write.tag = next_tag++;
    if (write.tag > 16'hFFFF) begin
      fail("bench: more writes than the AWUSER tag can name");
    end
    write.stream = 8'(stream);
    write.pasid = pasid_of(stream);
    write.fault = fault;
    write.id = id < 0 ? 8'(stream) : 8'(id);
    write.addr = addr;
    write.len = 8'(len);
    write.size = 3'd5;
    write.burst = BURST_INCR;
    write.cache = 4'($urandom);
    write.prot = 3'($urandom);
    write.qos = 4'($urandom);
    for (int beat = 0; beat <= len; beat++) begin
      logic [255:0] data;
      for (int word = 0; word < 8; word++) begin
        data[word * 32 +: 32] = $urandom;
      end
      write.data.push_back(data);
      write.strb.push_back($urandom);
    end
    item_by_tag[write.tag] = write;
    return write;
  endfunction

  task automatic send(write_item write);
    dma_queue.push_back(write);
  endtask

  task automatic send_all(write_item writes [$]);
    foreach (writes[index]) begin
      dma_queue.push_back(writes[index]);
    end
  endtask

  task automatic wait_taken(write_item write, int limit = 3000);
    int waited;
    waited = 0;
    while (!write.taken && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!write.taken) begin
      fail($sformatf("TLB response of %s not taken within %0d cycles", write.describe(), limit));
    end
  endtask

  task automatic wait_requested(write_item write, int limit = 3000);
    int waited;
    waited = 0;
    while (!(write.taken && write.group != null && write.group.requested) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!(write.taken && write.group != null && write.group.requested)) begin
      fail($sformatf("%s has no page request within %0d cycles", write.describe(), limit));
    end
  endtask

  // every page request that the decisions so far call for, then some margin
  task automatic wait_requests_out(int limit = 3000);
    int waited;
    waited = 0;
    while (model.requests_expected() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(20);
  endtask

  task automatic wait_done(write_item write, int limit = 5000);
    int waited;
    waited = 0;
    while (!write.b_done && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!write.b_done) begin
      fail($sformatf("%s got no B response within %0d cycles", write.describe(), limit));
    end
  endtask

  task automatic wait_all_done(write_item writes [$], int limit = 10000);
    foreach (writes[index]) begin
      wait_done(writes[index], limit);
    end
  endtask

  // every write of the list issued on the egress, in a time that no stall
  // of the issue point allows
  task automatic wait_egressed(write_item writes [$], string what, int limit = 20000);
    int waited;
    int first;
    int left;
    waited = 0;
    first = 0;
    while (first < writes.size() && waited < limit) begin
      if (writes[first].egressed) begin
        first++;
      end else begin
        @(posedge core_clk);
        waited++;
      end
    end
    left = 0;
    foreach (writes[index]) begin
      left += !writes[index].egressed;
    end
    if (left > 0) begin
      fail($sformatf("%s: %0d of %0d writes not issued on the egress within %0d cycles", what, left, writes.size(),
                     limit));
    end
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while (!(dma_queue.size() == 0 && dma.idle() && model.idle()) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!model.idle()) begin
      fail($sformatf("queue not idle %0d cycles after the last write was queued", limit));
      model.report_left();
    end
    cycles(4);
  endtask

  // answer the page group of a write once its request has been seen
  task automatic answer(write_item write, logic [3:0] code, int delay = 0);
    wait_requested(write);
    if (write.group != null && write.group.requested) begin
      void'(software.answer(write.group.index, code, write.group.stream, write.group.pasid, delay));
    end
  endtask

  // answer every distinct group among the writes, once
  task automatic answer_groups(write_item writes [$], logic [3:0] code);
    page_group answered [$];
    foreach (writes[index]) begin
      wait_taken(writes[index], 8000);
      if (writes[index].group != null) begin
        wait_requested(writes[index]);
      end
      if (writes[index].group != null && writes[index].group.requested && !writes[index].group.answered) begin
        bit seen;
        seen = 0;
        foreach (answered[other]) begin
          if (answered[other] == writes[index].group) begin
            seen = 1;
          end
        end
        if (!seen) begin
          answered.push_back(writes[index].group);
          void'(software.answer(writes[index].group.index, code, writes[index].group.stream,
                                writes[index].group.pasid));
        end
      end
    end
  endtask

  function automatic void expect_order(write_item writes [$], string what);
    for (int index = 1; index < writes.size(); index++) begin
      if (writes[index].b_cycle >= 0 && writes[index - 1].b_cycle >= 0 &&
          writes[index].b_cycle <= writes[index - 1].b_cycle) begin
        fail($sformatf("%s: B of %s before B of %s", what, writes[index].describe(), writes[index - 1].describe()));
      end
    end
  endfunction

  function automatic void expect_response(write_item write, logic [1:0] response, string what);
    if (!write.b_done || write.b_resp != response) begin
      fail($sformatf("%s: %s answered %0d (done %0d), expected %0d", what, write.describe(), write.b_resp,
                     write.b_done, response));
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(bit write, logic [9:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    register_transfer transfer;
    int waited;
    transfer = new();
    transfer.write = write;
    transfer.addr = addr;
    transfer.wdata = wdata;
    register_queue.push_back(transfer);
    waited = 0;
    while (!transfer.done && waited < 2000) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!transfer.done) begin
      fail($sformatf("register transfer to %h not finished", addr));
    end
    rdata = transfer.rdata;
  endtask

  // Decisions are held off while a stall enable is written, because the
  // moment the core takes the new value is not visible at the ports. Lookups
  // already taken get some time to be known decided first.
  task automatic write_with_pause(logic [9:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    int waited;
    if (addr < 10'd8) begin
      tlb_pause = 1;
      waited = 0;
      while (tlb_rsp_valid && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (tlb_rsp_valid) begin
        fail("bench: TLB response not taken before a stall enable write");
      end
      waited = 0;
      while (model.undecided() > 0 && waited < DECISION_WAIT_CYCLES) begin
        @(posedge core_clk);
        waited++;
      end
    end
    register_access(1, addr, wdata, unused);
    tlb_pause = 0;
  endtask

  // Register writes take turns, because the test and its background traffic
  // can both write a stall enable. Each write keeps decisions held off until
  // its own transfer is done, and builds its value from the enables that the
  // write before it left.
  bit register_writing = 0;

  task automatic take_register_turn();
    while (register_writing) begin
      @(posedge reg_clk);
    end
    register_writing = 1;
  endtask

  task automatic register_write(logic [9:0] addr, logic [31:0] wdata);
    take_register_turn();
    write_with_pause(addr, wdata);
    register_writing = 0;
  endtask

  task automatic register_read(logic [9:0] addr, output logic [31:0] value);
    register_access(0, addr, '0, value);
  endtask

  task automatic register_expect(logic [9:0] addr, logic [31:0] expected);
    logic [31:0] value;
    register_read(addr, value);
    if (value != expected) begin
      fail($sformatf("register %h read %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic set_stall(int stream, bit enable);
    logic [31:0] value;
    take_register_turn();
    value = model.stall_register(stream / 32);
    value[stream % 32] = enable;
    write_with_pause(10'(stream / 32), value);
    register_writing = 0;
  endtask

  task automatic set_stall_streams(int first, int last, bit enable);
    take_register_turn();
    for (int index = 0; index < 8; index++) begin
      logic [31:0] value;
      value = model.stall_register(index);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (index * 32 + bit_index >= first && index * 32 + bit_index <= last) begin
          value[bit_index] = enable;
        end
      end
      if (value != model.stall_register(index)) begin
        write_with_pause(10'(index), value);
      end
    end
    register_writing = 0;
  endtask

  task automatic expect_status(int contexts, int slots, int groups);
    logic [31:0] value;
    register_read(ADDR_STATUS, value);
    if (int'(value[8:0]) != contexts || int'(value[18:9]) != slots || int'(value[27:19]) != groups) begin
      fail($sformatf("STATUS shows %0d contexts, %0d slots, %0d groups; expected %0d, %0d, %0d",
                     value[8:0], value[18:9], value[27:19], contexts, slots, groups));
    end
  endtask

  task automatic read_counters(int group);
    logic [31:0] value;
    for (int member = 0; member < 16; member++) begin
      register_read(ADDR_FAULT_COUNT + 10'(16 * group + member), value);
    end
  endtask

  // Every register read back once the queue is idle, which the reference
  // model judges. Fault counters are read in whole groups of 16 streams
  // wherever a stream of the group faulted or its counter was written, so
  // that a count landing on a neighbour is seen too.
  task automatic check_registers(bit every_counter = 0);
    logic [31:0] value;
    expect_status(0, 0, 0);
    for (int index = 0; index < 8; index++) begin
      register_read(10'(index), value);
    end
    register_read(ADDR_DROPPED, value);
    for (int group = 0; group < 16; group++) begin
      bit active;
      active = every_counter;
      for (int member = 0; member < 16; member++) begin
        active |= model.fault_events[16 * group + member] > 0 || model.fault_high[16 * group + member] > 0;
      end
      if (active) begin
        read_counters(group);
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic first_reset();
    core_rst_n = 0;
    reg_rst_n = 0;
    reg_cycles(REG_RESET_CYCLES + 2);
    #0.37;
    core_rst_n = 1;
    reg_rst_n = 1;
    cycles(CORE_READY_EDGES);
    reg_cycles(4);
  endtask

  task automatic core_reset(int length = CORE_RESET_CYCLES);
    #(core_period_ns * 0.3);
    core_rst_n = 0;
    #(core_period_ns * length);
    core_rst_n = 1;
  endtask

  task automatic reg_reset(int length = REG_RESET_CYCLES);
    reg_rst_n = 0;
    #(REG_PERIOD_NS * length);
    reg_rst_n = 1;
  endtask

  // An address write and a stray page response, started in the first cycle
  // after the core reset ends, must be taken by the eighth edge.
  task automatic access_after_core_reset(int stream);
    write_item write;
    page_answer stray;
    write = make_write(stream, 0, page_address(stream, 900, 0), 1);
    send(write);
    stray = software.answer(9'h1FF, CODE_SUCCESS, 8'(stream), 20'h0, 0);
    repeat (CORE_READY_EDGES) @(posedge core_clk);
    #0.05;
    if (!write.accepted) begin
      fail($sformatf("AW presented after the core reset not taken by edge %0d", CORE_READY_EDGES));
    end
    if (!stray.done) begin
      fail($sformatf("page response presented after the core reset not taken by edge %0d", CORE_READY_EDGES));
    end
    wait_done(write);
  endtask

  task automatic expect_registers_reset(int dropped);
    for (int index = 0; index < 8; index++) begin
      register_expect(10'(index), 32'h0);
    end
    register_expect(ADDR_STATUS, 32'h0);
    register_expect(ADDR_DROPPED, 32'(dropped));
    register_expect(ADDR_FAULT_COUNT, 32'h0);
    register_expect(ADDR_FAULT_COUNT + 10'd100, 32'h0);
    register_expect(ADDR_FAULT_COUNT + 10'd255, 32'h0);
  endtask

  // random writes of a set of streams, mostly supported
  function automatic write_item random_write(int first_stream, int streams, int fault_pct, int pages = 4,
                                             int stride = 1);
    write_item write;
    int stream;
    int size;
    int len;
    int offset;
    stream = first_stream + stride * int'($urandom_range(streams - 1));
    size = random_range(0, 5);
    len = size == 5 ? random_range(0, 1) : 0;
    offset = int'($urandom_range(63)) & ~((1 << size) - 1);
    if (size == 5) begin
      offset = 0;
    end
    write = make_write(stream, chance(fault_pct), page_address(stream, random_range(0, pages - 1),
                       random_range(0, 63)) + 48'(offset), len, (stream % 64) * 4 + random_range(0, 3));
    write.size = 3'(size);
    if (chance(3)) begin
      write.len = 8'(random_range(2, 5));
      while (write.data.size() <= int'(write.len)) begin
        write.data.push_back({8{32'h5A5A_0000 + 32'(write.data.size())}});
        write.strb.push_back('1);
      end
    end
    return write;
  endfunction

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  task automatic test_workload();
    localparam int FIRST = 16;
    localparam int STREAMS = 4;
    localparam int WRITES = 720;
    localparam int WINDOW = 1024;
    localparam int HOLDER = 100;
    localparam int HOLDERS = 10;
    write_item writes [$];
    write_item holders [$];
    int start_ingress;
    int start_egress;
    int start_activity;
    int waited;
    real park_pct;
    real release_pct;
    real window_start;
    real idle_start;

    // Ten parked writes hold the lowest contexts through the window, so the
    // workload runs in contexts of its own beside them.
    set_stall_streams(FIRST, FIRST + STREAMS - 1, 1);
    set_stall_streams(HOLDER, HOLDER + HOLDERS - 1, 1);
    for (int index = 0; index < HOLDERS; index++) begin
      holders.push_back(make_write(HOLDER + index, 1, page_address(HOLDER + index, 1, 0), 0));
    end
    send_all(holders);
    foreach (holders[index]) begin
      wait_requested(holders[index]);
    end
    software_auto = 1;
    software_delay_min = 12;
    software_delay_max = 12;
    noc_delay_min = 2;
    noc_delay_max = 6;

    // streams A to D park round-robin, four writes to a page
    for (int index = 0; index < WRITES; index++) begin
      int stream;
      int serial;
      stream = FIRST + index % STREAMS;
      serial = index / STREAMS;
      writes.push_back(make_write(stream, 1, page_address(stream, serial / 4, serial % 4), 1));
    end
    send_all(writes);

    // the window opens once releases flow
    waited = 0;
    while (egress_beats < 128 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    start_ingress = ingress_beats;
    start_egress = egress_beats;
    window_start = $realtime;
    cycles(WINDOW);
    park_pct = 100.0 * (ingress_beats - start_ingress) / WINDOW;
    release_pct = 100.0 * (egress_beats - start_egress) / WINDOW;
    $display("workload window: %0d beats parked and %0d released in %0d cycles", ingress_beats - start_ingress,
             egress_beats - start_egress, WINDOW);
    $display("FIGURE park_beats_pct %0.1f", park_pct);
    $display("FIGURE release_beats_pct %0.1f", release_pct);
    $display("FIGURE workload_start_ns %0.1f", window_start);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    if (ingress_beats - start_ingress < WINDOW || egress_beats - start_egress < WINDOW) begin
      fail("sustained workload below one beat parked and one released per cycle");
    end
    wait_all_done(writes);
    software_auto = 0;
    answer_groups(holders, CODE_SUCCESS);
    wait_all_done(holders);
    wait_idle();

    // idle phase
    cycles(50);
    start_activity = port_activity;
    idle_start = $realtime;
    cycles(600);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (port_activity != start_activity) begin
      fail("port activity during the idle phase");
    end
  endtask

  // ==========================================================================
  // Resume latency and back-to-back release
  // ==========================================================================

  task automatic test_latency();
    int worst_latency;
    int worst_gap;
    worst_latency = 0;
    worst_gap = 0;
    set_stall_streams(5, 6, 1);

    // page group response to the first egress AW of its group
    for (int trial = 0; trial < 3; trial++) begin
      write_item write;
      int latency;
      write = make_write(5, 1, page_address(5, trial, 0), trial % 2);
      send(write);
      wait_requested(write);
      cycles(40);
      answer(write, CODE_SUCCESS);
      wait_done(write);
      latency = write.egress_cycle - write.group.answer_cycle;
      $display("resume latency %0d cycles (trial %0d)", latency, trial);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    $display("FIGURE resume_latency_cycles %0d", worst_latency);

    // one stream, the only ready one: single-beat writes behind a faulted
    // head, as followers and as members of its group
    for (int variant = 0; variant < 2; variant++) begin
      write_item writes [$];
      writes.push_back(make_write(6, 1, page_address(6, 10 + variant, 0), 0));
      for (int index = 1; index < 9; index++) begin
        writes.push_back(make_write(6, variant == 1, page_address(6, 10 + variant, index), 0));
      end
      send_all(writes);
      foreach (writes[index]) begin
        wait_taken(writes[index]);
      end
      cycles(40);
      answer(writes[0], CODE_SUCCESS);
      wait_all_done(writes);
      for (int index = 1; index < writes.size(); index++) begin
        int gap;
        gap = writes[index].egress_cycle - writes[index - 1].egress_cycle;
        $display("release gap %0d cycles (variant %0d, write %0d)", gap, variant, index);
        if (gap > worst_gap) begin
          worst_gap = gap;
        end
      end
    end
    $display("FIGURE repick_gap_cycles %0d", worst_gap);
    wait_idle();
  endtask

  // ==========================================================================
  // Abort order
  // ==========================================================================

  task automatic test_abort_order();
    localparam int ID_LIMIT = 15;
    localparam int OVER_ID = 8'hA7;
    write_item writes [$];
    write_item late;
    write_item over;
    set_stall_streams(9, 10, 1);

    // DR-01 case 1: a stall-disabled fault between two passed writes of its AWID
    writes.push_back(make_write(8, 0, page_address(8, 1, 0), 1, 8'h21));
    writes.push_back(make_write(8, 1, page_address(8, 1, 1), 1, 8'h21));
    writes.push_back(make_write(8, 0, page_address(8, 1, 2), 1, 8'h21));
    noc.delay_for(writes[0].addr, 80);
    noc.delay_for(writes[2].addr, 1);
    send_all(writes);
    wait_all_done(writes);
    expect_order(writes, "DR-01 case 1");
    expect_response(writes[1], RESP_SLVERR, "DR-01 case 1");

    // the same with the AWID kept busy behind the abort
    writes.delete();
    writes.push_back(make_write(8, 0, page_address(8, 2, 0), 1, 8'h21));
    writes.push_back(make_write(8, 1, page_address(8, 2, 1), 1, 8'h21));
    noc.delay_for(writes[0].addr, 60);
    for (int index = 2; index < 14; index++) begin
      writes.push_back(make_write(8, 0, page_address(8, 2, index), 1, 8'h21));
      noc.delay_for(writes[index].addr, 30);
    end
    send_all(writes);
    wait_all_done(writes);
    expect_order(writes, "DR-01 case 1, busy AWID");

    // DR-01 case 2: an unsupported burst behind a parked write of its AWID
    writes.delete();
    writes.push_back(make_write(9, 1, page_address(9, 1, 0), 1, 8'h22));
    writes.push_back(make_write(9, 0, page_address(9, 1, 1), 2, 8'h22));
    send_all(writes);
    wait_taken(writes[1]);
    cycles(60);
    if (writes[1].b_done) begin
      fail("DR-01 case 2: SLVERR of the unsupported burst before the parked write of its AWID");
    end
    answer(writes[0], CODE_SUCCESS);
    wait_all_done(writes);
    expect_order(writes, "DR-01 case 2");
    expect_response(writes[1], RESP_SLVERR, "DR-01 case 2");

    // DR-01 case 3: a release right after an aborted write of the AWID
    for (int variant = 0; variant < 2; variant++) begin
      writes.delete();
      writes.push_back(make_write(10, 1, page_address(10, 3 * variant + 1, 0), 1, 8'h23));
      writes.push_back(make_write(10, 1, page_address(10, 3 * variant + 2, 0), 1, 8'h23));
      writes.push_back(make_write(10, variant == 0, page_address(10, 3 * variant + 3, 0), 1, 8'h23));
      noc.delay_for(writes[0].addr, 40);
      noc.delay_for(writes[2].addr, 1);
      send_all(writes);
      wait_requested(writes[1]);
      wait_taken(writes[2]);
      answer(writes[0], CODE_SUCCESS);
      answer(writes[1], CODE_INVALID);
      if (variant == 0) begin
        answer(writes[2], CODE_SUCCESS);
      end
      wait_all_done(writes);
      expect_order(writes, "DR-01 case 3");
      expect_response(writes[1], RESP_SLVERR, "DR-01 case 3");
    end

    // pass-queue abort whose W beats come 50 cycles after its AW
    late = make_write(11, 1, page_address(11, 1, 0), 1, 8'h24);
    late.w_delay = 50;
    send(late);
    wait_done(late);
    expect_response(late, RESP_SLVERR, "late W, pass-queue abort");
    if (late.b_cycle <= late.last_w_cycle) begin
      fail("late W, pass-queue abort: B before the last W beat");
    end

    // parked abort with late W beats
    writes.delete();
    writes.push_back(make_write(9, 1, page_address(9, 2, 0), 1, 8'h22));
    writes.push_back(make_write(9, 1, page_address(9, 2, 1), 3, 8'h22));
    writes[1].w_delay = 50;
    send_all(writes);
    answer(writes[0], CODE_SUCCESS);
    wait_all_done(writes);
    expect_order(writes, "late W, parked abort");
    if (writes[1].b_cycle <= writes[1].last_w_cycle) begin
      fail("late W, parked abort: B before the last W beat");
    end
    wait_idle();

    // Every AWID is filled to its outstanding limit with the NoC holding its
    // responses, one AWID is pushed past it, and every AWID then gets one
    // abort, whose SLVERR must not wait for responses that already returned.
    set_stall_streams(0, 255, 0);
    noc_b_hold = 1;
    writes.delete();
    for (int id = 0; id < 256; id++) begin
      for (int index = 0; index < ID_LIMIT; index++) begin
        writes.push_back(make_write(id, 0, page_address(id, 600, index), 0));
      end
    end
    send_all(writes);
    wait_egressed(writes, "AWID outstanding limit");

    over = make_write(OVER_ID, 0, page_address(OVER_ID, 601, 0), 0);
    send(over);
    cycles(60);
    if (over.egressed) begin
      fail($sformatf("AWID %h issued a write beyond %0d outstanding", OVER_ID, ID_LIMIT));
    end
    noc_b_hold = 0;
    wait_all_done(writes, 20000);
    wait_done(over);
    if (over.egress_cycle <= writes[OVER_ID * ID_LIMIT].noc_cycle) begin
      fail($sformatf("AWID %h issued its write before a NoC response of the AWID returned", OVER_ID));
    end

    writes.delete();
    for (int id = 0; id < 256; id++) begin
      writes.push_back(make_write(id, 1, page_address(id, 602, 0), 0));
    end
    send_all(writes);
    wait_all_done(writes);
    foreach (writes[index]) begin
      expect_response(writes[index], RESP_SLVERR, "abort after the AWID limit");
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Hazards of the release pipeline
  // ==========================================================================

  task automatic test_hazards();
    write_item writes [$];
    set_stall_streams(20, 21, 1);
    set_stall_streams(23, 25, 1);

    // DR-02: append swept across the head advance
    for (int step = 0; step < 20; step++) begin
      write_item head;
      write_item next;
      write_item appended;
      head = make_write(20, 1, page_address(20, 100 + step, 0), 1, 8'h40);
      next = make_write(20, 0, page_address(20, 100 + step, 1), 1, 8'h40);
      send(head);
      send(next);
      wait_requested(head);
      wait_taken(next);
      cycles(20);
      answer(head, CODE_SUCCESS, 4);
      appended = make_write(20, 0, page_address(20, 100 + step, 2), 1, 8'h40);
      appended.aw_delay = step;
      send(appended);
      wait_done(head);
      wait_done(next);
      wait_done(appended);
      $display("DR-02 step %0d: TLB response of the appended write taken %0d cycles after the answer", step,
               appended.take_cycle - head.group.answer_cycle);
    end

    // DR-03: W beats held back past the page response, success then invalid
    for (int variant = 0; variant < 2; variant++) begin
      writes.delete();
      writes.push_back(make_write(21, 1, page_address(21, variant, 0), 1, 8'h41));
      writes.push_back(make_write(21, 0, page_address(21, variant, 1), 1, 8'h41));
      writes.push_back(make_write(22, 0, page_address(22, variant, 0), 1, 8'h42));
      writes[0].w_delay = 60;
      send_all(writes);
      answer(writes[0], variant == 0 ? CODE_SUCCESS : CODE_INVALID);
      wait_all_done(writes);
      for (int index = 0; index < 2; index++) begin
        if (writes[index].egress_cycle >= 0 && writes[index].egress_cycle <= writes[index].last_w_cycle) begin
          fail($sformatf("DR-03: %s left the egress before its last W beat arrived", writes[index].describe()));
        end
        if (writes[index].b_cycle <= writes[index].last_w_cycle) begin
          fail($sformatf("DR-03: B of %s before its last W beat", writes[index].describe()));
        end
      end
      expect_response(writes[0], variant == 0 ? RESP_OKAY : RESP_SLVERR, "DR-03");
    end

    // DR-05: AWREADY low with a fast page response behind a pass write
    writes.delete();
    noc_aw_hold = 1;
    writes.push_back(make_write(22, 0, page_address(22, 5, 0), 1, 8'h42));
    writes.push_back(make_write(23, 0, page_address(23, 5, 0), 1, 8'h43));
    writes.push_back(make_write(23, 1, page_address(23, 6, 0), 1, 8'h43));
    send_all(writes);
    answer(writes[2], CODE_SUCCESS);
    cycles(60);
    noc_aw_hold = 0;
    wait_all_done(writes);
    if (writes[2].egress_cycle <= writes[1].egress_cycle) begin
      fail("DR-05: the released write overtook the pass write of its stream");
    end

    // group number kept while a parked write still depends on it
    writes.delete();
    for (int index = 0; index < 3; index++) begin
      writes.push_back(make_write(24, 1, page_address(24, index + 1, 0), 1, 8'h44));
    end
    send_all(writes);
    foreach (writes[index]) begin
      wait_requested(writes[index]);
    end
    answer(writes[2], CODE_SUCCESS);
    cycles(30);
    writes.push_back(make_write(25, 1, page_address(25, 9, 0), 1, 8'h45));
    send(writes[3]);
    wait_requested(writes[3]);
    for (int index = 0; index < 3; index++) begin
      if (writes[3].group.index[7:0] == writes[index].group.index[7:0]) begin
        fail($sformatf("group number %0d reused while %s depends on it", writes[3].group.index[7:0],
                       writes[index].describe()));
      end
    end
    answer(writes[0], CODE_SUCCESS);
    answer(writes[1], CODE_SUCCESS);
    wait_done(writes[2]);
    expect_response(writes[2], RESP_OKAY, "reused group number");
    if (!writes[2].egressed) begin
      fail("reused group number: the write of the early answer was not released");
    end
    answer(writes[3], CODE_SUCCESS);
    wait_all_done(writes);
    wait_idle();
  endtask

  // ==========================================================================
  // Page groups
  // ==========================================================================

  task automatic test_groups();
    write_item writes [$];
    write_item waiting;
    page_group other;
    int requests_at_start;
    int stray;
    int waited;
    set_stall_streams(30, 35, 1);

    // DR-09: one stream alternating between two unmapped pages
    requests_at_start = model.page_requests;
    for (int index = 0; index < 24; index++) begin
      writes.push_back(make_write(30, 1, page_address(30, 1 + index % 2, index), 1));
    end
    send_all(writes);
    foreach (writes[index]) begin
      wait_taken(writes[index]);
    end
    wait_requests_out();
    if (model.page_requests - requests_at_start != 2) begin
      fail($sformatf("DR-09: %0d page requests for two interleaved pages", model.page_requests - requests_at_start));
    end
    answer_groups(writes, CODE_SUCCESS);
    wait_all_done(writes);

    // coalescing within the 16 most recently opened groups
    for (int pages = 16; pages <= 17; pages++) begin
      writes.delete();
      requests_at_start = model.page_requests;
      for (int index = 0; index < 2 * pages; index++) begin
        writes.push_back(make_write(31, 1, page_address(31, 10 * pages + index % pages, index / pages), 0));
      end
      send_all(writes);
      foreach (writes[index]) begin
        wait_taken(writes[index]);
      end
      wait_requests_out();
      if (model.page_requests - requests_at_start != (pages == 16 ? 16 : 34)) begin
        fail($sformatf("%0d page requests for two rounds over %0d pages", model.page_requests - requests_at_start, pages));
      end
      answer_groups(writes, CODE_SUCCESS);
      wait_all_done(writes);
    end

    // two streams on one page, then a fault on an answered page
    writes.delete();
    requests_at_start = model.page_requests;
    writes.push_back(make_write(32, 1, page_address(40, 7, 0), 1));
    writes.push_back(make_write(33, 1, page_address(40, 7, 1), 1));
    send_all(writes);
    answer_groups(writes, CODE_SUCCESS);
    wait_all_done(writes);
    writes.push_back(make_write(32, 1, page_address(40, 7, 2), 1));
    send(writes[2]);
    answer(writes[2], CODE_SUCCESS);
    wait_done(writes[2]);
    if (model.page_requests - requests_at_start != 3) begin
      fail($sformatf("%0d page requests for two streams on one page and a later fault", model.page_requests - requests_at_start));
    end

    // response codes, in stream order
    writes.delete();
    for (int index = 0; index < 5; index++) begin
      writes.push_back(make_write(30, 1, page_address(30, 20 + index, 0), 1, 8'h31));
    end
    send_all(writes);
    answer(writes[0], CODE_SUCCESS);
    answer(writes[1], CODE_INVALID);
    answer(writes[2], CODE_SUCCESS);
    answer(writes[3], CODE_FAILURE);
    answer(writes[4], 4'd9);
    wait_all_done(writes);
    expect_order(writes, "response codes");
    expect_response(writes[1], RESP_SLVERR, "invalid request");
    expect_response(writes[3], RESP_SLVERR, "response failure");
    expect_response(writes[4], RESP_SLVERR, "unknown code");

    // responses for groups that are not outstanding
    register_write(ADDR_DROPPED, 32'h0);
    waiting = make_write(34, 1, page_address(34, 1, 0), 1);
    send(waiting);
    wait_requested(waiting);
    stray = -1;
    for (int number = 255; number >= 0 && stray < 0; number--) begin
      if (model.number_owner[number] == null) begin
        stray = number;
      end
    end
    other = writes[0].group;
    void'(software.answer({1'b0, 8'(stray < 0 ? 0 : stray)}, CODE_SUCCESS, 8'd34, waiting.pasid));
    void'(software.answer(other.index, CODE_SUCCESS, other.stream, other.pasid));
    void'(software.answer({~waiting.group.index[8], waiting.group.index[7:0]}, CODE_SUCCESS, 8'd34, waiting.pasid));
    void'(software.answer(waiting.group.index, CODE_SUCCESS, 8'd35, waiting.pasid));
    void'(software.answer(waiting.group.index, CODE_SUCCESS, 8'd34, waiting.pasid ^ 20'h1));
    cycles(40);
    if (waiting.b_done) begin
      fail("a discarded page response released a write");
    end
    register_expect(ADDR_DROPPED, 32'd5);
    answer(waiting, CODE_SUCCESS);
    wait_done(waiting);
    expect_response(waiting, RESP_OKAY, "after discarded responses");

    // a joining write swept across the response of its group
    for (int offset = 0; offset < 16; offset++) begin
      write_item first;
      write_item second;
      first = make_write(35, 1, page_address(35, offset, 0), 1);
      send(first);
      wait_requested(first);
      cycles(10);
      answer(first, CODE_SUCCESS, 10);
      second = make_write(35, 1, page_address(35, offset, 1), 1);
      second.aw_delay = offset;
      send(second);
      wait_taken(second);

      // settled by its B if it joined, or by the request of its own group
      waited = 0;
      while (!second.b_done && !(second.group != first.group && second.group.requested) && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!second.b_done && second.group != first.group) begin
        answer(second, CODE_SUCCESS);
      end
      wait_done(first);
      wait_done(second);
      $display("race offset %0d: second write %s the group", offset, second.group == first.group ? "joined" : "did not join");
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Group response racing later joins
  // ==========================================================================

  localparam int WINDOW_STREAM = 70;
  localparam int WINDOW_OTHER  = 71;

  // Write B follows the parked write A onto its page, behind writes of
  // another stream that each open a group. The TLB holds every lookup and
  // then lets them go, one response per cycle from step 0, and the page
  // response of A's group is taken in the given step. B is decided after
  // that response, so it must open a group of its own.
  task automatic race_group_window(int ahead, int response_step, logic [3:0] code, int variant);
    write_item   first;
    write_item   joiner;
    write_item   others [$];
    write_item   writes [$];
    page_answer  response;
    logic [19:0] pasid;
    string       what;
    int          start;
    int          waited;

    what = $sformatf("group window %0d (%0d ahead, response in step %0d, code %0d)", variant, ahead,
                     response_step, code);
    pasid = pasid_of(WINDOW_STREAM);

    // A parked, its page request sent
    first = make_write(WINDOW_STREAM, 1, page_address(WINDOW_STREAM, 1 + variant, 0), 0);
    send(first);
    wait_requested(first);
    cycles(10);

    // lookups of the writes ahead and of B held at the TLB
    tlb_pause = 1;
    for (int index = 0; index < ahead; index++) begin
      write_item other;
      other = make_write(WINDOW_OTHER, 1, page_address(WINDOW_OTHER, 10 * variant + index + 1, 0), 0);
      other.pasid = pasid ^ 20'h1;
      others.push_back(other);
    end
    joiner = make_write(WINDOW_STREAM, 1, page_address(WINDOW_STREAM, 1 + variant, 1), 0);
    send_all(others);
    send(joiner);
    waited = 0;
    while (tlb.answers.size() < ahead + 1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(4);

    // Released at a falling edge, the TLB offers its first response at the
    // next rising edge, which is taken at the edge after.
    @(negedge core_clk);
    start = tlb.cycle + 2;
    tlb_pause = 0;
    response = software.answer(first.group.index, code, first.group.stream, first.group.pasid, response_step + 1);
    wait_taken(joiner, 200);
    waited = 0;
    while (!response.done && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    foreach (others[index]) begin
      if (others[index].take_cycle != start + index) begin
        fail($sformatf("bench: %s, TLB response of %s taken in step %0d", what, others[index].describe(),
                       others[index].take_cycle - start));
      end
    end
    if (joiner.take_cycle != start + ahead || response.handshake_cycle != start + response_step) begin
      fail($sformatf("bench: %s, TLB response of B taken in step %0d and page response in step %0d", what,
                     joiner.take_cycle - start, response.handshake_cycle - start));
    end

    // B must ask for its own group and wait for the answer
    waited = 0;
    while (!(joiner.group != null && joiner.group != first.group && joiner.group.requested) &&
           !joiner.egressed && !joiner.b_done && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (joiner.egressed) begin
      fail($sformatf("%s: B left on the egress AW in step %0d with no page request of its own", what,
                     joiner.egress_cycle - start));
    end else if (joiner.b_done) begin
      fail($sformatf("%s: B answered %0d in step %0d with no page request of its own", what, joiner.b_resp,
                     joiner.b_cycle - start));
    end else if (!(joiner.group != null && joiner.group.requested)) begin
      fail($sformatf("%s: no page request for B (page %h, stream %0d, pasid %h)", what, joiner.addr[47:12],
                     WINDOW_STREAM, pasid));
    end else begin
      cycles(20);
      if (joiner.egressed || joiner.b_done) begin
        fail($sformatf("%s: B went on before its own group was answered", what));
      end
      void'(software.answer(joiner.group.index, CODE_SUCCESS, joiner.group.stream, joiner.group.pasid));
    end

    answer_groups(others, CODE_SUCCESS);
    writes = others;
    writes.push_back(first);
    writes.push_back(joiner);
    wait_all_done(writes, 2000);
    expect_response(first, code == CODE_SUCCESS ? RESP_OKAY : RESP_SLVERR, what);
    expect_response(joiner, RESP_OKAY, what);
  endtask

  task automatic test_group_window();
    int variant;
    int requests_at_start;
    requests_at_start = model.page_requests;
    set_stall_streams(WINDOW_STREAM, WINDOW_OTHER, 1);
    if (!$value$plusargs("variant=%d", variant)) begin
      variant = -1;
    end

    // response between the TLB response of the last write ahead and that of B
    if (variant < 0 || variant == 0) begin
      race_group_window(3, 2, CODE_SUCCESS, 0);
    end
    if (variant < 0 || variant == 1) begin
      race_group_window(3, 2, CODE_FAILURE, 1);
    end

    // response in the cycle of B's TLB response
    if (variant < 0 || variant == 2) begin
      race_group_window(2, 2, CODE_SUCCESS, 2);
    end
    if (variant < 0 || variant == 3) begin
      race_group_window(3, 3, CODE_SUCCESS, 3);
    end
    // A's group in every place of the window
    if (variant < 0 || variant == 4) begin
      sweep_group_places(requests_at_start, 0, 4);
    end
    if (variant < 0 || variant == 5) begin
      sweep_group_places(requests_at_start, 1, 20);
    end
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Window races at every place among the recent groups
  // --------------------------------------------------------------------------

  // A and C are parked on two pages of one stream. B faults on A's page, its
  // TLB response is taken in step 0 and the response of C's group in step 1,
  // the cycle before B is decided. A's group is still open, so B must join it.
  task automatic race_other_response(int variant);
    write_item   first;
    write_item   other;
    write_item   joiner;
    page_answer  response;
    write_item   writes [$];
    string       what;
    int          requests_before;
    int          start;
    int          waited;

    what = $sformatf("group window %0d (response of another group of the stream)", variant);
    first = make_write(WINDOW_STREAM, 1, page_address(WINDOW_STREAM, 1 + variant, 0), 0);
    other = make_write(WINDOW_STREAM, 1, page_address(WINDOW_STREAM, 100 + variant, 0), 0);
    send(first);
    send(other);
    wait_requested(first);
    wait_requested(other);
    cycles(10);
    requests_before = model.page_requests;

    tlb_pause = 1;
    joiner = make_write(WINDOW_STREAM, 1, page_address(WINDOW_STREAM, 1 + variant, 1), 0);
    send(joiner);
    waited = 0;
    while (tlb.answers.size() < 1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(4);

    @(negedge core_clk);
    start = tlb.cycle + 2;
    tlb_pause = 0;
    response = software.answer(other.group.index, CODE_SUCCESS, other.group.stream, other.group.pasid, 2);
    wait_taken(joiner, 200);
    waited = 0;
    while (!response.done && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (joiner.take_cycle != start || response.handshake_cycle != start + 1) begin
      fail($sformatf("bench: %s, TLB response of B taken in step %0d and page response in step %0d", what,
                     joiner.take_cycle - start, response.handshake_cycle - start));
    end

    // B waits in A's group
    cycles(40);
    if (model.page_requests != requests_before) begin
      fail($sformatf("%s: %0d page requests while B's page had an open group", what,
                     model.page_requests - requests_before));
    end
    if (joiner.egressed || joiner.b_done) begin
      fail($sformatf("%s: B went on before A's group was answered", what));
    end

    writes.push_back(first);
    writes.push_back(joiner);
    answer_groups(writes, CODE_SUCCESS);
    writes.push_back(other);
    wait_all_done(writes, 2000);
    expect_response(joiner, RESP_OKAY, what);
  endtask

  // Each race and the spacer before it open a number of groups prime to 16,
  // so sixteen races put A's group in every place of the recent groups. The
  // place is counted from the page requests since the reset.
  task automatic sweep_group_places(int requests_at_start, bit other_response, int first_variant);
    bit covered [16];
    int place;
    int missing;
    for (int step = 0; step < 16; step++) begin
      write_item spacer;
      spacer = make_write(WINDOW_OTHER, 1, page_address(WINDOW_OTHER, 500 + first_variant + step, 0), 0);
      spacer.pasid = pasid_of(WINDOW_STREAM) ^ 20'h1;
      send(spacer);
      answer(spacer, CODE_SUCCESS);
      wait_done(spacer);
      wait_requests_out();
      place = (model.page_requests - requests_at_start) % 16;
      covered[place] = 1;
      if (other_response) begin
        race_other_response(first_variant + step);
      end else begin
        race_group_window(2, 2, CODE_SUCCESS, first_variant + step);
      end
      $display("group window race %0d with A's group in place %0d of the recent groups", first_variant + step,
               place);
    end
    missing = 0;
    foreach (covered[index]) begin
      missing += !covered[index];
    end
    if (missing > 0) begin
      fail($sformatf("bench: window race left %0d places of the recent groups untried", missing));
    end
  endtask

  // ==========================================================================
  // Parking while releasing
  // ==========================================================================

  int ingress_stalls = 0;

  always @(posedge core_clk) begin
    if (s_axi_wvalid && !s_axi_wready) begin
      ingress_stalls <= ingress_stalls + 1;
    end
  end

  // Beats taken at the ingress and sent on the egress in a window. The DMA
  // must still have writes queued at its end, or the window was not
  // sustained.
  task automatic measure_window(string what, int length, output real park_pct, output real release_pct);
    int start_ingress;
    int start_egress;
    int start_stalls;
    start_ingress = ingress_beats;
    start_egress = egress_beats;
    start_stalls = ingress_stalls;
    cycles(length);
    park_pct = 100.0 * (ingress_beats - start_ingress) / length;
    release_pct = 100.0 * (egress_beats - start_egress) / length;
    $display("%s window: %0d beats parked (%0.1f%%) and %0d released (%0.1f%%) in %0d cycles, %s %0d",
             what, ingress_beats - start_ingress, park_pct, egress_beats - start_egress, release_pct, length,
             "s_axi_wready low in", ingress_stalls - start_stalls);
    if (dma_queue.size() == 0) begin
      fail($sformatf("bench: %s ran out of writes before the end of its window", what));
    end
  endtask

  // Eight streams release long chains of followers while eight others, each
  // parked behind an unanswered fault, take followers in turn. Every W beat
  // in the window is parked and every egress beat is a release.
  task automatic park_while_releasing(int beats, int followers, int arrivals, output real park_pct,
                                      output real release_pct);
    localparam int RELEASING = 80;
    localparam int PARKING   = 88;
    localparam int WINDOW    = 400;
    localparam int SETTLE    = 40;
    write_item heads [$];
    write_item chains [$];
    write_item blocked [$];
    write_item arriving [$];
    write_item writes [$];
    string     what;
    bit        answered;
    int        waited;

    what = $sformatf("park_release %0d-beat", beats);
    set_stall_streams(RELEASING, PARKING + 7, 1);
    noc_delay_min = 1;
    noc_delay_max = 1;

    // each releasing stream's faulting head and its followers, then the
    // faulting heads of the blocked streams
    for (int stream = RELEASING; stream < RELEASING + 8; stream++) begin
      for (int serial = 0; serial <= followers; serial++) begin
        chains.push_back(make_write(stream, serial == 0, page_address(stream, 1, serial), beats - 1));
      end
      heads.push_back(chains[chains.size() - followers - 1]);
    end
    for (int stream = PARKING; stream < PARKING + 8; stream++) begin
      blocked.push_back(make_write(stream, 1, page_address(stream, 1, 0), beats - 1));
    end
    send_all(chains);
    send_all(blocked);
    foreach (heads[index]) begin
      wait_requested(heads[index]);
    end
    foreach (blocked[index]) begin
      wait_requested(blocked[index]);
    end
    waited = 0;
    while (!(dma_queue.size() == 0 && dma.idle()) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(10);

    // answers of the releasing streams, with followers of the blocked ones
    for (int serial = 1; serial <= arrivals; serial++) begin
      for (int stream = PARKING; stream < PARKING + 8; stream++) begin
        arriving.push_back(make_write(stream, 0, page_address(stream, 2, serial), beats - 1));
      end
    end
    foreach (heads[index]) begin
      void'(software.answer(heads[index].group.index, CODE_SUCCESS, heads[index].group.stream,
                            heads[index].group.pasid));
    end
    send_all(arriving);
    answered = 0;
    waited = 0;
    while (!answered && waited < 200) begin
      @(posedge core_clk);
      waited++;
      answered = 1;
      foreach (heads[index]) begin
        answered &= heads[index].group.answered;
      end
    end
    cycles(SETTLE);
    measure_window(what, WINDOW, park_pct, release_pct);

    // drain
    answer_groups(blocked, CODE_SUCCESS);
    writes = chains;
    foreach (blocked[index]) begin
      writes.push_back(blocked[index]);
    end
    foreach (arriving[index]) begin
      writes.push_back(arriving[index]);
    end
    wait_all_done(writes);
    wait_idle();
    noc_delay_min = 2;
    noc_delay_max = 2;
  endtask

  // Every write faults, 64 to a page, and software answers each group 40
  // cycles after its request. The window opens once releases flow, as in the
  // sustained workload.
  task automatic fault_every_write(output real park_pct, output real release_pct);
    localparam int FIRST       = 96;
    localparam int STREAMS     = 8;
    localparam int PAGE_WRITES = 64;
    localparam int WRITES      = 1024;
    localparam int WINDOW      = 1024;
    write_item writes [$];
    int start_egress;
    int waited;

    set_stall_streams(FIRST, FIRST + STREAMS - 1, 1);
    software_auto = 1;
    software_delay_min = 40;
    software_delay_max = 40;
    noc_delay_min = 2;
    noc_delay_max = 6;
    for (int index = 0; index < WRITES; index++) begin
      int stream;
      int serial;
      stream = FIRST + index % STREAMS;
      serial = index / STREAMS;
      writes.push_back(make_write(stream, 1, page_address(stream, serial / PAGE_WRITES, serial % PAGE_WRITES), 1));
    end
    start_egress = egress_beats;
    send_all(writes);

    waited = 0;
    while (egress_beats - start_egress < 128 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    measure_window("park_release every write faulting", WINDOW, park_pct, release_pct);
    wait_all_done(writes);
    wait_idle();
    software_auto = 0;
    noc_delay_min = 2;
    noc_delay_max = 2;
  endtask

  // --------------------------------------------------------------------------
  // Parking into unevenly filled data banks
  // --------------------------------------------------------------------------

  localparam int FILL_FIRST   = 104;
  localparam int FILL_WRITES  = 260;
  localparam int FILL_WINDOW  = 100;
  localparam int FILL_BURST   = 96;

  // The filling stream's writes are spaced, so that each decision takes the
  // bank pointer from the stream's context and not from the decision before.
  // Its parked writes then spread over the four banks, and the back-to-back
  // two-beat writes of the window need free slots in three of them. The
  // holders take the first contexts (10, or +fill_holders).
  task automatic park_after_fill(output real park_pct);
    write_item writes [$];
    int        holders;
    int        stream;
    real       release_pct;

    if (!$value$plusargs("fill_holders=%d", holders)) begin
      holders = 10;
    end
    stream = FILL_FIRST + holders;
    set_stall_streams(FILL_FIRST, stream, 1);

    // holders, then the filling stream's head, each parked behind a fault
    for (int index = 0; index <= holders; index++) begin
      writes.push_back(make_write(FILL_FIRST + index, 1, page_address(FILL_FIRST + index, 1, 0), 1));
      send(writes[index]);
      wait_requested(writes[index]);
    end

    // spaced followers, then the burst that the window measures
    for (int serial = 1; serial <= FILL_WRITES + FILL_BURST; serial++) begin
      write_item follower;
      follower = make_write(stream, 0, page_address(stream, 2 + serial / 64, serial % 64), 1);
      follower.aw_delay = serial <= FILL_WRITES ? 2 : 0;
      writes.push_back(follower);
      send(follower);
    end
    wait_taken(writes[holders + FILL_WRITES], 5000);
    cycles(20);
    measure_window("park_release after fill", FILL_WINDOW, park_pct, release_pct);

    answer_groups(writes, CODE_SUCCESS);
    wait_all_done(writes);
    wait_idle();
  endtask

  task automatic test_park_release();
    real   park_pct [3];
    real   release_pct [3];
    real   fill_park_pct;
    string names [3] = '{"two-beat", "one-beat", "every write faulting"};
    string shortfall;

    park_after_fill(fill_park_pct);
    park_while_releasing(2, 31, 32, park_pct[0], release_pct[0]);
    park_while_releasing(1, 59, 62, park_pct[1], release_pct[1]);
    fault_every_write(park_pct[2], release_pct[2]);

    shortfall = "";
    foreach (park_pct[index]) begin
      if (park_pct[index] < 100.0 || release_pct[index] < 100.0) begin
        shortfall = {shortfall, $sformatf(" %s %0.1f%% parked and %0.1f%% released;", names[index],
                                          park_pct[index], release_pct[index])};
      end
    end
    if (fill_park_pct < 100.0) begin
      shortfall = {shortfall, $sformatf(" after fill %0.1f%% parked;", fill_park_pct)};
    end
    if (shortfall != "") begin
      model.errors++;
      $error("below one beat parked and one released per cycle:%s", shortfall);
    end
  endtask

  // ==========================================================================
  // One-beat writes of many streams in mixed order
  // ==========================================================================

  int page_opens = 0;

  always @(posedge core_clk) begin
    if (page_req_valid && page_req_ready) begin
      page_opens <= page_opens + 1;
    end
  end

  localparam int MIXED_FIRST    = 120;
  localparam int MIXED_PARKED   = 360;
  localparam int MIXED_ARRIVING = 400;
  localparam int MIXED_WINDOW   = 256;
  localparam int MIXED_SETTLE   = 20;

  // One window of park_mixed, judged when its page requests keep to the
  // interface's bound of one group open in three cycles.
  task automatic mixed_window(string what, output real park_pct, output real release_pct, output bit judged);
    int start_opens;
    start_opens = page_opens;
    measure_window(what, MIXED_WINDOW, park_pct, release_pct);
    judged = 3 * (page_opens - start_opens) <= MIXED_WINDOW;
    if (judged) begin
      $display("%s: %0d page requests in the window, rate judged", what, page_opens - start_opens);
    end else begin
      $display("%s: %0d page requests in the window, more than one in three cycles, rate not judged", what,
               page_opens - start_opens);
    end
  endtask

  // Every stream first parks one faulting head. One-beat writes then arrive
  // back to back, each of a stream drawn at random, and park behind the
  // heads, after which the heads' groups are answered and the chains release
  // while more writes arrive. Up to 16 streams, the writes fault on pages
  // whose groups are open and join them. With more streams a stream's group
  // leaves the 16 most recent ones before its next write, so the writes come
  // mapped and park as followers. With +mixed_in_turn the streams take
  // turns instead.
  task automatic park_mixed_streams(int streams, output real parked_pct, output real park_pct,
                                    output real release_pct, output bit judged);
    write_item heads [$];
    write_item second_heads [$];
    write_item writes [$];
    write_item arriving [$];
    write_item all_writes [$];
    int        serial [int];
    string     what;
    bit        faulting;
    bit        in_turn;
    bit        parked_judged;
    bit        release_judged;
    bit        answered;
    int        waited;
    real       unused_pct;

    what = $sformatf("park_mixed %0d streams", streams);
    faulting = streams <= 16;
    in_turn = $test$plusargs("mixed_in_turn");
    set_stall_streams(MIXED_FIRST, MIXED_FIRST + streams - 1, 1);
    noc_delay_min = 1;
    noc_delay_max = 1;

    // faulting heads
    for (int stream = MIXED_FIRST; stream < MIXED_FIRST + streams; stream++) begin
      heads.push_back(make_write(stream, 1, page_address(stream, 1, 0), 0));
      serial[stream] = 1;
    end
    send_all(heads);
    foreach (heads[index]) begin
      wait_requested(heads[index]);
    end
    cycles(10);

    // parking alone
    for (int index = 0; index < MIXED_PARKED; index++) begin
      int stream;
      stream = in_turn ? MIXED_FIRST + index % streams : random_range(MIXED_FIRST, MIXED_FIRST + streams - 1);
      writes.push_back(make_write(stream, faulting, page_address(stream, 1, serial[stream] % 64), 0));
      serial[stream]++;
    end
    send_all(writes);
    cycles(MIXED_SETTLE + 20);
    mixed_window({what, " parking"}, parked_pct, unused_pct, parked_judged);
    waited = 0;
    while (!(dma_queue.size() == 0 && dma.idle()) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end

    // second pages, whose groups stay open through the release window
    if (faulting) begin
      for (int stream = MIXED_FIRST; stream < MIXED_FIRST + streams; stream++) begin
        second_heads.push_back(make_write(stream, 1, page_address(stream, 2, 0), 0));
      end
      send_all(second_heads);
      foreach (second_heads[index]) begin
        wait_requested(second_heads[index]);
      end
    end
    cycles(10);

    // answers of the heads, with more writes arriving
    for (int index = 0; index < MIXED_ARRIVING; index++) begin
      int stream;
      stream = in_turn ? MIXED_FIRST + index % streams : random_range(MIXED_FIRST, MIXED_FIRST + streams - 1);
      arriving.push_back(make_write(stream, faulting, page_address(stream, 2, serial[stream] % 64), 0));
      serial[stream]++;
    end
    foreach (heads[index]) begin
      void'(software.answer(heads[index].group.index, CODE_SUCCESS, heads[index].group.stream,
                            heads[index].group.pasid));
    end
    send_all(arriving);
    answered = 0;
    waited = 0;
    while (!answered && waited < 400) begin
      @(posedge core_clk);
      waited++;
      answered = 1;
      foreach (heads[index]) begin
        answered &= heads[index].group.answered;
      end
    end
    cycles(MIXED_SETTLE);
    mixed_window({what, " releasing"}, park_pct, release_pct, release_judged);
    judged = parked_judged && release_judged;

    // The last arrivals are decided before the second groups are answered,
    // or they would open groups of their own.
    waited = 0;
    while (!(dma_queue.size() == 0 && dma.idle()) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(10);
    all_writes = {heads, second_heads, writes, arriving};
    answer_groups(second_heads, CODE_SUCCESS);
    wait_all_done(all_writes);
    wait_idle();
    set_stall_streams(MIXED_FIRST, MIXED_FIRST + streams - 1, 0);
    noc_delay_min = 2;
    noc_delay_max = 2;
  endtask

  // 8, 16 and 40 streams, or the one given by +mixed_streams
  task automatic test_park_mixed();
    int    configurations [$];
    int    streams;
    string shortfall;

    if ($value$plusargs("mixed_streams=%d", streams)) begin
      configurations.push_back(streams);
    end else begin
      configurations = '{8, 16, 40};
    end

    shortfall = "";
    foreach (configurations[index]) begin
      real parked_pct;
      real park_pct;
      real release_pct;
      bit  judged;
      park_mixed_streams(configurations[index], parked_pct, park_pct, release_pct, judged);
      $display("FIGURE park_mixed_%0d_parked_pct %0.1f", configurations[index], parked_pct);
      $display("FIGURE park_mixed_%0d_park_pct %0.1f", configurations[index], park_pct);
      $display("FIGURE park_mixed_%0d_release_pct %0.1f", configurations[index], release_pct);
      if (judged && (parked_pct < 100.0 || park_pct < 100.0 || release_pct < 100.0)) begin
        shortfall = {shortfall, $sformatf(" %0d streams %0.1f%% parked alone, %0.1f%% parked and %0.1f%% released;",
                                          configurations[index], parked_pct, park_pct, release_pct)};
      end
    end
    if (shortfall != "") begin
      model.errors++;
      $error("one-beat writes in mixed order below one beat per cycle:%s", shortfall);
    end
  endtask

  // ==========================================================================
  // Sustained rates of one-beat and two-beat writes
  // ==========================================================================

  localparam int ONE_BEAT_RELEASING = 136;
  localparam int ONE_BEAT_PARKING   = 144;
  localparam int ONE_BEAT_FOLLOWERS = 31;
  localparam int ONE_BEAT_ARRIVING  = 320;
  localparam int ONE_BEAT_SETTLE    = 40;
  localparam int ONE_BEAT_WINDOW    = 200;

  localparam int TURN_FIRST   = 64;
  localparam int TURN_STREAMS = 8;
  localparam int TURN_WARM_UP = 2000;
  localparam int TURN_WINDOW  = 3000;

  // generator of the stream draws, apart from those of the models (1 to 4)
  localparam int TURN_SOURCE = 5;

  // Eight streams each park a faulting head and then 31 followers, drawn at
  // random from the streams that still have some, and eight more streams
  // park a head whose group stays unanswered. The first eight groups are then
  // answered while followers of the other streams arrive in random order.
  task automatic park_one_beat_random(output real park_pct, output real release_pct);
    write_item heads [$];
    write_item chains [$];
    write_item blocked [$];
    write_item arriving [$];
    write_item writes [$];
    int        left [8];
    int        serial [8];
    bit        answered;
    int        waited;
    int        unreleased;

    set_stall_streams(ONE_BEAT_RELEASING, ONE_BEAT_PARKING + 7, 1);
    dma_w_lead = 6;
    noc_delay_min = 1;
    noc_delay_max = 2;

    // heads and chains of the releasing streams, then the blocked heads
    for (int index = 0; index < 8; index++) begin
      heads.push_back(make_write(ONE_BEAT_RELEASING + index, 1, page_address(ONE_BEAT_RELEASING + index, 1, 0), 0));
      left[index] = ONE_BEAT_FOLLOWERS;
      serial[index] = 0;
    end
    for (int count = 0; count < 8 * ONE_BEAT_FOLLOWERS; count++) begin
      int candidates [$];
      int index;
      foreach (left[other]) begin
        if (left[other] > 0) begin
          candidates.push_back(other);
        end
      end
      index = candidates[random_range(0, candidates.size() - 1)];
      left[index]--;
      chains.push_back(make_write(ONE_BEAT_RELEASING + index, 0,
                                  page_address(ONE_BEAT_RELEASING + index, 2, ONE_BEAT_FOLLOWERS - left[index]), 0));
    end
    for (int index = 0; index < 8; index++) begin
      blocked.push_back(make_write(ONE_BEAT_PARKING + index, 1, page_address(ONE_BEAT_PARKING + index, 1, 0), 0));
    end
    send_all(heads);
    send_all(chains);
    send_all(blocked);
    foreach (heads[index]) begin
      wait_requested(heads[index]);
    end
    foreach (blocked[index]) begin
      wait_requested(blocked[index]);
    end
    waited = 0;
    while (!(dma_queue.size() == 0 && dma.idle() && model.undecided() == 0) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(10);

    // answers of the releasing streams, with followers of the blocked ones
    for (int count = 0; count < ONE_BEAT_ARRIVING; count++) begin
      int index;
      index = random_range(0, 7);
      arriving.push_back(make_write(ONE_BEAT_PARKING + index, 0,
                                    page_address(ONE_BEAT_PARKING + index, 2 + serial[index] / 64, serial[index] % 64),
                                    0));
      serial[index]++;
    end
    foreach (heads[index]) begin
      void'(software.answer(heads[index].group.index, CODE_SUCCESS, heads[index].group.stream,
                            heads[index].group.pasid));
    end
    send_all(arriving);
    answered = 0;
    waited = 0;
    while (!answered && waited < 200) begin
      @(posedge core_clk);
      waited++;
      answered = 1;
      foreach (heads[index]) begin
        answered &= heads[index].group.answered;
      end
    end
    cycles(ONE_BEAT_SETTLE);
    measure_window("park_one_beat random", ONE_BEAT_WINDOW, park_pct, release_pct);

    // The chains must outlast the window, or it measured an idle release.
    unreleased = 0;
    foreach (chains[index]) begin
      unreleased += !chains[index].egressed;
    end
    $display("park_one_beat random: %0d of %0d followers of the releasing streams left at the end of the window",
             unreleased, chains.size());
    if (unreleased == 0) begin
      fail("bench: park_one_beat random released every chain before the end of its window");
    end

    // drain
    answer_groups(blocked, CODE_SUCCESS);
    writes = {heads, chains, blocked, arriving};
    wait_all_done(writes);
    wait_idle();
    dma_w_lead = 0;
    noc_delay_min = 2;
    noc_delay_max = 2;
  endtask

  // Stream numbers of the turns: count streams from TURN_FIRST on for draw
  // 0, else count distinct numbers drawn by a generator seeded from the draw
  function automatic void turn_stream_list(int count, int draw, output int streams [$]);
    draw_source draws;
    bit         drawn [256];
    streams.delete();
    if (draw == 0) begin
      for (int index = 0; index < count; index++) begin
        streams.push_back(TURN_FIRST + index);
      end
      return;
    end
    draws = new(draw, TURN_SOURCE);
    while (streams.size() < count) begin
      int stream;
      stream = draws.range(0, 255);
      if (!drawn[stream]) begin
        drawn[stream] = 1;
        streams.push_back(stream);
      end
    end
  endfunction

  task automatic set_stall_list(int streams [$], bit enable);
    take_register_turn();
    for (int index = 0; index < 8; index++) begin
      logic [31:0] value;
      value = model.stall_register(index);
      foreach (streams[position]) begin
        if (streams[position] / 32 == index) begin
          value[streams[position] % 32] = enable;
        end
      end
      if (value != model.stall_register(index)) begin
        write_with_pause(10'(index), value);
      end
    end
    register_writing = 0;
  endtask

`ifdef BENCH_PROBES
  // Decisions held with a write waiting in the decision register, read from
  // the design for the log alone
  int decision_holds = 0;

  always @(posedge core_clk) begin
    if (dut.u_ingress.decide_valid && !dut.u_ingress.decided) begin
      decision_holds <= decision_holds + 1;
    end
  end
`endif

  // Every write of the listed streams in turn faults, page_writes
  // successive writes of a stream share a page, software answers each group
  // 40 cycles after its request and the NoC each write two cycles after its
  // last beat. The join guard is off, so that an answer is not held back
  // while later writes of its page are looked up.
  task automatic streams_in_turn(string what, int beats, int page_writes, int count, int streams [$],
                                 output real park_pct, output real release_pct);
    write_item writes [$];
    int        start_opens;
    int        start_holds;
    int        answers;
    int        answer_sum;
    int        answer_longest;
    int        window_first;
    bit        seen [int];
    string     names;

    names = "";
    foreach (streams[index]) begin
      names = {names, $sformatf(" %0d", streams[index])};
    end
    $display("%s: %0d streams in turn:%s", what, streams.size(), names);
    set_stall_list(streams, 1);
    software_auto = 1;
    software_join_guard = 0;
    dma_w_lead = 6;

    // The responder's delay runs from the request handshake to the answer's
    // own handshake, so 41 puts each answer up 40 cycles after its request
    software_delay_min = 41;
    software_delay_max = 41;
    for (int index = 0; index < count; index++) begin
      int stream;
      int serial;
      stream = streams[index % streams.size()];
      serial = index / streams.size();
      writes.push_back(make_write(stream, 1, page_address(stream, serial / page_writes, serial % page_writes),
                                  beats - 1));
    end
    send_all(writes);

    cycles(TURN_WARM_UP);
    start_opens = page_opens;
    start_holds = 0;
`ifdef BENCH_PROBES
    start_holds = decision_holds;
`endif
    window_first = model.cycle;
    measure_window(what, TURN_WINDOW, park_pct, release_pct);
    $display("%s: %0d page requests in the window", what, page_opens - start_opens);
`ifdef BENCH_PROBES
    $display("%s: a write held in the decision register in %0d cycles of the window", what,
             decision_holds - start_holds);
`endif
    wait_all_done(writes);
    wait_idle();
    software_auto = 0;
    software_join_guard = 1;
    dma_w_lead = 0;

    // answer delay of the groups requested in the window
    answers = 0;
    answer_sum = 0;
    answer_longest = 0;
    foreach (writes[index]) begin
      page_group group;
      group = writes[index].group;
      if (group != null && !seen.exists(group.ordinal) && group.answered &&
          group.request_cycle >= window_first && group.request_cycle < window_first + TURN_WINDOW) begin
        int delay;
        seen[group.ordinal] = 1;
        delay = group.answer_cycle - group.request_cycle;
        answers++;
        answer_sum += delay;
        if (delay > answer_longest) begin
          answer_longest = delay;
        end
      end
    end
    if (answers > 0) begin
      $display("%s: groups requested in the window answered after %0.1f cycles on average, %0d at most", what,
               real'(answer_sum) / answers, answer_longest);
    end
  endtask

  // one-beat writes of streams in random order (the default) or in turn
  task automatic test_park_one_beat();
    string mode;
    string what;
    int    page_writes;
    int    stream_count;
    int    draw;
    int    streams [$];
    real   park_pct;
    real   release_pct;

    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end
    if (mode == "random") begin
      what = "park_one_beat_random";
      park_one_beat_random(park_pct, release_pct);
    end else if (mode == "turns") begin
      if (!$value$plusargs("page_writes=%d", page_writes)) begin
        page_writes = 4;
      end
      if (!$value$plusargs("turn_streams=%d", stream_count)) begin
        stream_count = TURN_STREAMS;
      end
      if (!$value$plusargs("turn_draw=%d", draw)) begin
        draw = 0;
      end
      if (stream_count < 1 || stream_count > (draw == 0 ? 256 - TURN_FIRST : 256) || draw < 0) begin
        fail($sformatf("park_one_beat: %0d streams of draw %0d cannot be numbered", stream_count, draw));
        return;
      end
      turn_stream_list(stream_count, draw, streams);

      // The default run keeps the name that the sign-off figures use
      what = $sformatf("park_one_beat_turns_%0d", page_writes);
      if (stream_count != TURN_STREAMS || draw != 0) begin
        what = $sformatf("park_one_beat_turns_%0d_streams_%0d_draw_%0d", page_writes, stream_count, draw);
      end
      streams_in_turn(what, 1, page_writes, TURN_WARM_UP + TURN_WINDOW + 400, streams, park_pct, release_pct);
    end else begin
      fail($sformatf("park_one_beat: unknown mode %s", mode));
      return;
    end

    $display("FIGURE %s_park_pct %0.1f", what, park_pct);
    $display("FIGURE %s_release_pct %0.1f", what, release_pct);
    if (park_pct < 100.0 || release_pct < 100.0) begin
      model.errors++;
      $error("%s below one beat parked and one released per cycle: %0.1f%% parked and %0.1f%% released", what,
             park_pct, release_pct);
    end
  endtask

  // Two beats every three cycles, less what a window can lose to its phase
  localparam real GROUP_RATE_LEAST_PCT = 66.6;

  // every two-beat write opens a page group
  task automatic test_group_rate();
    real park_pct;
    real release_pct;
    int  streams [$];

    turn_stream_list(TURN_STREAMS, 0, streams);
    streams_in_turn("group_rate", 2, 1, (TURN_WARM_UP + TURN_WINDOW) / 2 + 200, streams, park_pct, release_pct);
    $display("FIGURE group_rate_park_pct %0.1f", park_pct);
    $display("FIGURE group_rate_release_pct %0.1f", release_pct);
    if (park_pct < GROUP_RATE_LEAST_PCT || release_pct < GROUP_RATE_LEAST_PCT) begin
      model.errors++;
      $error("group_rate below one write every three cycles: %0.1f%% parked and %0.1f%% released", park_pct,
             release_pct);
    end
  endtask

  // ==========================================================================
  // Limits
  // ==========================================================================

  // A held write waits undecided, and so do the writes behind it, of which
  // at most two can have had their TLB responses taken.
  function automatic void expect_held(write_item held, write_item behind [$], string what);
    int taken;
    taken = 0;
    foreach (behind[index]) begin
      taken += behind[index].taken;
      if (behind[index].egressed) begin
        fail($sformatf("%s: %s left behind the held write", what, behind[index].describe()));
      end
    end
    if (taken > 2) begin
      fail($sformatf("%s: TLB responses of %0d writes behind the held write taken", what, taken));
    end
    if (held.egressed || (held.group != null && held.group.requested)) begin
      fail($sformatf("%s: %s went on while it should be held", what, held.describe()));
    end
  endfunction

  // success for even group numbers in round 0 and odd ones in round 1
  function automatic logic [3:0] group_code(page_group group, int round);
    if (group.index[0] == round[0]) begin
      return CODE_SUCCESS;
    end
    return group.index[1] ? CODE_FAILURE : CODE_INVALID;
  endfunction

  function automatic write_item_queue_t pass_writes(int stream, int count, int page);
    write_item_queue_t writes;
    for (int index = 0; index < count; index++) begin
      writes.push_back(make_write(stream, 0, page_address(stream, page, index), 0));
    end
    return writes;
  endfunction

  // ==========================================================================
  // Context sweep
  // ==========================================================================

  // Each step of the sweep keeps as many streams live as there are contexts,
  // so that every context takes part whatever order they are given out in.

  localparam int SWEEP_FILLER = 250;
  localparam int RESUME_LIMIT = 12;

  // DR-05 in every context: groups of four streams pass a write and then
  // park one while AWREADY is low, and the released write must not overtake
  // the pass write. Two fillers take the AW register first, so that the pass
  // writes wait in the pass queue. A third write of each stream stays parked
  // until the end, so that the next group of streams takes other contexts.
  task automatic sweep_pass_mark(int contexts);
    write_item keepers [$];
    for (int first = 0; first < contexts; first += 4) begin
      write_item writes [$];
      write_item passes [$];
      write_item faults [$];
      bit answered [4];
      noc_aw_hold = 1;
      writes.push_back(make_write(SWEEP_FILLER, 0, page_address(SWEEP_FILLER, first, 0), 0));
      writes.push_back(make_write(SWEEP_FILLER + 1, 0, page_address(SWEEP_FILLER + 1, first, 0), 0));
      send_all(writes);
      for (int stream = first; stream < first + 4 && stream < contexts; stream++) begin
        passes.push_back(make_write(stream, 0, page_address(stream, 1, 0), 0));
        faults.push_back(make_write(stream, 1, page_address(stream, 2, 0), 0));
        keepers.push_back(make_write(stream, 1, page_address(stream, 3, 0), 0));
        send(passes[passes.size() - 1]);
        send(faults[faults.size() - 1]);
        send(keepers[keepers.size() - 1]);
      end

      // answered at once where the request is out, the rest after AWREADY rises
      cycles(100);
      foreach (faults[index]) begin
        answered[index] = faults[index].group != null && faults[index].group.requested;
        if (answered[index]) begin
          void'(software.answer(faults[index].group.index, CODE_SUCCESS, faults[index].group.stream,
                                faults[index].group.pasid));
        end
      end
      cycles(40);
      noc_aw_hold = 0;
      foreach (faults[index]) begin
        if (!answered[index]) begin
          answer(faults[index], CODE_SUCCESS);
        end
      end
      wait_all_done(writes);
      wait_all_done(passes);
      wait_all_done(faults);
      foreach (faults[index]) begin
        if (faults[index].egress_cycle <= passes[index].egress_cycle) begin
          fail($sformatf("DR-05: %s overtook the pass write of its stream", faults[index].describe()));
        end
      end
    end
    answer_groups(keepers, CODE_SUCCESS);
    wait_all_done(keepers);
    wait_idle();
    expect_status(0, 0, 0);
  endtask

  // Chains of six in every context: the group of the write behind the head
  // is answered first, the head's next, and the group of the fourth write
  // only later, so that the release reaches a write that still waits. Two
  // pass writes decided after the chains move the pass count beyond every
  // mark. Where chains in every context would need more groups or slots
  // than there are, the streams run in batches, and each batch's streams
  // then keep one parked write apiece, so that the next batch runs in the
  // contexts that are still free.
  task automatic sweep_chains(int contexts, int round);
    write_item keepers [$];
    int        batch;
    batch = contexts;
    if (batch > (GROUP_NUMBERS - contexts) / 3) begin
      batch = (GROUP_NUMBERS - contexts) / 3;
    end
    if (batch > (SLOTS - 2 - contexts) / 5) begin
      batch = (SLOTS - 2 - contexts) / 5;
    end
    for (int first = 0; first < contexts; first += batch) begin
      write_item parked [$];
      chain_batch(first, first + batch < contexts ? first + batch : contexts, round);
      if (first + batch < contexts) begin
        for (int stream = first; stream < first + batch; stream++) begin
          parked.push_back(make_write(stream, 1, page_address(stream, 10 + round, 0), 0));
        end
        send_all(parked);
        foreach (parked[index]) begin
          wait_requested(parked[index], 8000);
        end
        keepers = {keepers, parked};
      end
    end
    answer_groups(keepers, CODE_SUCCESS);
    wait_all_done(keepers);
    wait_idle();
    expect_status(0, 0, 0);
  endtask

  task automatic chain_batch(int first, int last, int round);
    write_item writes [$];
    write_item chain [][6];
    chain = new[last];
    for (int stream = first; stream < last; stream++) begin
      chain[stream][0] = make_write(stream, 1, page_address(stream, 4, 0), 0);
      chain[stream][1] = make_write(stream, 1, page_address(stream, 5, 0), 0);
      chain[stream][2] = make_write(stream, 0, page_address(stream, 6, 0), 0);
      chain[stream][3] = make_write(stream, 1, page_address(stream, 7, 0), 0);
      chain[stream][4] = make_write(stream, 0, page_address(stream, 6, 1), 0);
      chain[stream][5] = make_write(stream, 1, page_address(stream, 4, 1), 0);
      foreach (chain[stream][index]) begin
        writes.push_back(chain[stream][index]);
      end
    end
    writes.push_back(make_write(SWEEP_FILLER + 2, 0, page_address(SWEEP_FILLER + 2, round, 0), 0));
    writes.push_back(make_write(SWEEP_FILLER + 3, 0, page_address(SWEEP_FILLER + 3, round, 0), 0));
    send_all(writes);
    foreach (writes[index]) begin
      wait_taken(writes[index], 8000);
    end

    for (int stream = first; stream < last; stream++) begin
      answer(chain[stream][1], CODE_SUCCESS);
      answer(chain[stream][0], CODE_SUCCESS);
    end
    cycles(40);
    for (int stream = first; stream < last; stream++) begin
      answer(chain[stream][3], (stream + round) % 2 == 0 ? CODE_SUCCESS : CODE_INVALID);
    end
    cycles(30);
    answer_groups(writes, CODE_SUCCESS);
    wait_all_done(writes);
  endtask

  // Round-robin pick: with a chain ready in every context, a context is
  // picked twice in a row only when no other is ready, and none waits more
  // than N_CONTEXTS - 1 picks. A head counts as ready from the resume limit
  // after its answer on.
  task automatic sweep_fairness(int contexts);
    write_item writes [$];
    write_item chain [][$];
    write_item order [$];
    int length;
    length = (SLOTS - 32) / contexts;
    if (length > 12) begin
      length = 12;
    end
    chain = new[contexts];
    for (int stream = 0; stream < contexts; stream++) begin
      chain[stream].push_back(make_write(stream, 1, page_address(stream, 8, 0), 0));
      for (int index = 1; index < length; index++) begin
        chain[stream].push_back(make_write(stream, 0, page_address(stream, 9, index), 0));
      end
      foreach (chain[stream][index]) begin
        writes.push_back(chain[stream][index]);
      end
    end
    send_all(writes);
    foreach (writes[index]) begin
      wait_taken(writes[index], 8000);
    end
    cycles(20);
    foreach (chain[stream]) begin
      answer(chain[stream][0], CODE_SUCCESS);
    end
    wait_all_done(writes);

    order = writes;
    order.sort(write) with (write.egress_cycle);
    for (int index = 1; index < order.size(); index++) begin
      if (order[index].stream == order[index - 1].stream) begin
        foreach (chain[stream]) begin
          if (stream != int'(order[index].stream) &&
              chain[stream][0].group.answer_cycle + RESUME_LIMIT < order[index - 1].egress_cycle &&
              chain[stream][length - 1].egress_cycle > order[index].egress_cycle) begin
            fail($sformatf("round robin: stream %0d released twice in a row while stream %0d was ready",
                           order[index].stream, stream));
            break;
          end
        end
      end
    end
    foreach (chain[stream]) begin
      int start;
      int others;
      start = chain[stream][0].group.answer_cycle + RESUME_LIMIT;
      others = 0;
      foreach (order[index]) begin
        others += order[index].stream != stream && order[index].egress_cycle > start &&
                  order[index].egress_cycle < chain[stream][0].egress_cycle;
      end
      if (others > contexts - 1) begin
        fail($sformatf("round robin: stream %0d waited for %0d picks of other contexts", stream, others));
      end
    end
    wait_idle();
  endtask

  task automatic test_limits();
    write_item writes [$];
    write_item held;
    write_item behind [$];
    int requested;
    int contexts;
    int waited;
    int quiet;
    int last_addresses;

    // shapes: offset, length, size, burst
    int shape_offset [14] = '{0, 0, 0, 0, 0, 0, 0, 0, 32, 56, 32, 60, 63, 48};
    int shape_len [14] = '{0, 1, 0, 2, 7, 255, 0, 0, 1, 1, 1, 0, 0, 0};
    int shape_size [14] = '{5, 5, 5, 5, 3, 0, 6, 7, 5, 4, 4, 2, 0, 5};
    int shape_burst [14] = '{0, 2, 3, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1};

    set_stall(40, 1);

    // unsupported bursts, on a stream that is not live and on a live one
    for (int live = 0; live < 2; live++) begin
      writes.delete();
      if (live) begin
        writes.push_back(make_write(40, 1, page_address(40, 1, 0), 1, 8'h50));
      end
      for (int shape = 0; shape < 14; shape++) begin
        write_item write;
        write = make_write(live ? 40 : 41, shape % 3 == 0, page_address(live ? 40 : 41, 2, shape) +
                           48'(shape_offset[shape]), shape_len[shape], live ? 8'h50 : 8'h51);
        write.size = 3'(shape_size[shape]);
        write.burst = 2'(shape_burst[shape]);
        writes.push_back(write);
      end
      send_all(writes);
      foreach (writes[index]) begin
        wait_taken(writes[index]);
      end
      answer_groups(writes, CODE_SUCCESS);
      wait_all_done(writes);
      expect_order(writes, live ? "unsupported bursts, live stream" : "unsupported bursts");
      for (int shape = 0; shape < 14; shape++) begin
        if (!writes[shape + live].supported()) begin
          expect_response(writes[shape + live], RESP_SLVERR, "unsupported burst");
        end
      end
    end

    // PASID change on a live stream holds the AW channel
    set_stall(42, 1);
    writes.delete();
    writes.push_back(make_write(42, 1, page_address(42, 1, 0), 1));
    writes.push_back(make_write(42, 0, page_address(42, 2, 0), 1));
    writes[1].pasid = pasid_of(42) ^ 20'hF0F0F;
    behind = pass_writes(43, 4, 1);
    send_all(writes);
    send_all(behind);
    wait_requested(writes[0]);
    cycles(80);
    expect_held(writes[1], behind, "PASID change");
    answer(writes[0], CODE_SUCCESS);
    wait_all_done(writes);
    wait_all_done(behind);
    if (writes[1].egress_cycle <= writes[0].group.answer_cycle) begin
      fail("PASID change: the write with another PASID left before its stream's parked write was answered");
    end

    // All 512 slots in use, twice. From the second write of each stream on,
    // every other write is an unsupported burst parked as an abort, and the
    // second round swaps them, so that abort drains reach nearly every slot.
    set_stall_streams(44, 47, 1);
    for (int round = 0; round < 2; round++) begin
      writes.delete();
      for (int index = 0; index < SLOTS; index++) begin
        int serial;
        serial = index / 4;
        writes.push_back(make_write(44 + index % 4, 1, page_address(44 + index % 4, 1 + 2 * round, serial % 64), 0));
        if (serial > 0 && serial % 2 == round) begin
          writes[index].burst = BURST_FIXED;
        end
      end
      held = make_write(44, 1, page_address(44, 2 + 2 * round, 0), 0);
      behind = pass_writes(49, 3, 1 + round);
      send_all(writes);
      send(held);
      send_all(behind);
      foreach (writes[index]) begin
        wait_taken(writes[index], 8000);
      end
      cycles(100);
      expect_held(held, behind, "512 slots in use");
      expect_status(4, SLOTS, 4);
      answer(writes[0], CODE_SUCCESS);
      wait_requested(held);
      if (held.group.request_cycle <= writes[0].group.answer_cycle) begin
        fail("512 slots in use: the held write opened its group before a slot was freed");
      end
      answer(held, CODE_SUCCESS);
      answer_groups(writes, CODE_SUCCESS);
      wait_all_done(writes);
      wait_done(held);
      wait_all_done(behind);
      foreach (writes[index]) begin
        expect_response(writes[index], writes[index].supported() ? RESP_OKAY : RESP_SLVERR, "512 slots in use");
      end
    end

    // All 256 groups in use, twice. Each number is answered success in one
    // round and invalid or failure in the other.
    set_stall(48, 1);
    for (int round = 0; round < 2; round++) begin
      writes.delete();
      for (int index = 0; index < GROUP_NUMBERS; index++) begin
        writes.push_back(make_write(48, 1, page_address(48, 100 + index + 300 * round, 0), 0));
      end
      held = make_write(48, 1, page_address(48, 99 + 300 * round, 0), 0);
      behind = pass_writes(49, 3, 3 + round);
      send_all(writes);
      send(held);
      send_all(behind);
      foreach (writes[index]) begin
        wait_requested(writes[index], 8000);
      end
      cycles(100);
      expect_held(held, behind, "256 groups in use");
      expect_status(1, GROUP_NUMBERS, GROUP_NUMBERS);
      answer(writes[0], group_code(writes[0].group, round));
      wait_requested(held);
      if (held.group.index[7:0] != writes[0].group.index[7:0]) begin
        fail($sformatf("group number %0d given out while only %0d was free", held.group.index[7:0],
                       writes[0].group.index[7:0]));
      end
      for (int index = 1; index < GROUP_NUMBERS; index++) begin
        answer(writes[index], group_code(writes[index].group, round));
      end
      answer(held, group_code(held.group, round));
      wait_all_done(writes);
      wait_done(held);
      wait_all_done(behind);
      foreach (writes[index]) begin
        expect_response(writes[index], group_code(writes[index].group, round) == CODE_SUCCESS ? RESP_OKAY : RESP_SLVERR,
                        "256 groups in use");
      end
    end
    wait_idle();

    // every context in use, then a stream beyond them
    set_stall_streams(0, 255, 1);
    writes.delete();
    for (int index = 0; index < 170; index++) begin
      writes.push_back(make_write(100 + index, 1, page_address(100 + index, 1, 0), 0));
    end
    send_all(writes);
    requested = 0;
    quiet = 0;
    waited = 0;
    while (quiet < 300 && waited < 8000) begin
      int count;
      count = 0;
      foreach (writes[index]) begin
        count += writes[index].group != null && writes[index].group.requested;
      end
      quiet = count == requested ? quiet + 1 : 0;
      requested = count;
      @(posedge core_clk);
      waited++;
    end
    contexts = requested;
    $display("contexts found from page requests: %0d", contexts);
    if (contexts < CONTEXTS_LEAST || contexts > CONTEXTS_MOST) begin
      fail($sformatf("%0d contexts, outside the %0d to %0d of the specification", contexts, CONTEXTS_LEAST,
                     CONTEXTS_MOST));
    end
    if (contexts < writes.size()) begin
      expect_held(writes[contexts], writes[contexts + 1:writes.size() - 1], "every context in use");
    end
    expect_status(contexts, contexts, contexts);
    last_addresses = ingress_addresses;
    cycles(100);
    if (ingress_addresses != last_addresses || !s_axi_awvalid) begin
      fail("AW not held while a stream waits for a context");
    end
    software_auto = 1;
    software_delay_min = 1;
    software_delay_max = 1;
    answer(writes[0], CODE_SUCCESS);
    if (contexts < writes.size()) begin
      wait_requested(writes[contexts]);
      if (writes[contexts].group.request_cycle <= writes[0].group.answer_cycle) begin
        fail("every context in use: a stream beyond them opened a group before a context freed");
      end
    end
    for (int index = 1; index < contexts; index++) begin
      answer(writes[index], CODE_SUCCESS);
    end
    wait_all_done(writes, 20000);
    software_auto = 0;
    wait_idle();

    // context sweep
    sweep_pass_mark(contexts);
    sweep_chains(contexts, 0);
    sweep_chains(contexts, 1);
    sweep_fairness(contexts);
    set_stall_streams(0, 255, 0);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic test_registers();
    write_item writes [$];
    logic [31:0] value;
    logic [9:0] unlisted [5] = '{10'h00A, 10'h0FF, 10'h200, 10'h2FF, 10'h3FF};

    // every register kind
    for (int index = 0; index < 8; index++) begin
      register_write(10'(index), 32'hA5C3_0000 ^ (32'h1111_1111 * index));
    end
    for (int index = 0; index < 8; index++) begin
      register_expect(10'(index), 32'hA5C3_0000 ^ (32'h1111_1111 * index));
    end
    set_stall_streams(0, 255, 0);
    register_expect(ADDR_STATUS, 32'h0);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_expect(ADDR_STATUS, 32'h0);
    register_write(ADDR_DROPPED, 32'h1234_5678);
    register_expect(ADDR_DROPPED, 32'h0000_5678);
    register_write(ADDR_DROPPED, 32'h0);
    register_expect(ADDR_DROPPED, 32'h0);
    for (int index = 0; index < 3; index++) begin
      logic [9:0] addr;
      addr = ADDR_FAULT_COUNT + 10'(index * 127 + (index == 2 ? 1 : 0));
      register_write(addr, 32'hABCD_0000 | 32'(addr));
      register_expect(addr, 32'(addr));
      register_write(addr, 32'h0);
    end
    foreach (unlisted[index]) begin
      register_expect(unlisted[index], 32'h0);
      register_write(unlisted[index], 32'hFFFF_FFFF);
      register_expect(unlisted[index], 32'h0);
    end

    // fault counter saturation, and faults counted whatever the outcome
    register_write(ADDR_FAULT_COUNT + 10'd50, 32'h0000_FFFE);
    for (int index = 0; index < 3; index++) begin
      writes.push_back(make_write(50, 1, page_address(50, index, 0), 1));
    end
    send_all(writes);
    wait_all_done(writes);
    register_expect(ADDR_FAULT_COUNT + 10'd50, 32'h0000_FFFF);
    set_stall(51, 1);
    writes.delete();
    for (int index = 0; index < 3; index++) begin
      writes.push_back(make_write(51, 1, page_address(51, index, 0), 1));
    end
    writes.push_back(make_write(51, 1, page_address(51, 3, 0), 3));
    writes.push_back(make_write(51, 0, page_address(51, 4, 0), 1));
    send_all(writes);
    answer_groups(writes, CODE_SUCCESS);
    wait_all_done(writes);
    register_expect(ADDR_FAULT_COUNT + 10'd51, 32'd4);

    // dropped counter saturation
    register_write(ADDR_DROPPED, 32'h0000_FFFD);
    for (int index = 0; index < 4; index++) begin
      void'(software.answer(9'(index), CODE_SUCCESS, 8'd200, 20'd200));
    end
    cycles(30);
    register_expect(ADDR_DROPPED, 32'h0000_FFFF);

    // stall enable cleared and set again under parked writes
    writes.delete();
    set_stall(52, 1);
    writes.push_back(make_write(52, 1, page_address(52, 1, 0), 1, 8'h60));
    send(writes[0]);
    wait_requested(writes[0]);
    set_stall(52, 0);
    writes.push_back(make_write(52, 1, page_address(52, 2, 0), 1, 8'h60));
    writes.push_back(make_write(52, 0, page_address(52, 3, 0), 1, 8'h60));
    send(writes[1]);
    send(writes[2]);
    wait_taken(writes[2]);
    set_stall(52, 1);
    writes.push_back(make_write(52, 1, page_address(52, 4, 0), 1, 8'h60));
    send(writes[3]);
    answer(writes[3], CODE_SUCCESS);
    cycles(20);
    answer(writes[0], CODE_SUCCESS);
    wait_all_done(writes);
    expect_order(writes, "stall enable changes");
    expect_response(writes[0], RESP_OKAY, "parked before the stall enable was cleared");
    expect_response(writes[1], RESP_SLVERR, "fault with the stall enable cleared");
    expect_response(writes[2], RESP_OKAY, "follower");
    expect_response(writes[3], RESP_OKAY, "fault with the stall enable set again");

    // register accesses racing fault counter increments
    writes.delete();
    for (int index = 0; index < 40; index++) begin
      writes.push_back(make_write(53, 1, page_address(53, index, 0), 0));
      writes[index].aw_delay = 2;
    end
    send_all(writes);
    cycles(10);
    register_read(ADDR_FAULT_COUNT + 10'd53, value);
    register_write(ADDR_FAULT_COUNT + 10'd53, 32'h0000_0100);
    register_read(ADDR_FAULT_COUNT + 10'd53, value);
    register_read(ADDR_STATUS, value);
    register_read(ADDR_FAULT_COUNT + 10'd53, value);
    wait_all_done(writes);
    register_read(ADDR_FAULT_COUNT + 10'd53, value);
    if (value < 32'h100 || value > 32'h100 + 40) begin
      fail($sformatf("FAULT_COUNT of stream 53 reads %h after the racing write", value));
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Traffic for the reset tests
  // ==========================================================================

  task automatic start_traffic(int first_stream, int count);
    software_auto = 1;
    software_delay_min = 5;
    software_delay_max = 30;
    noc_delay_min = 1;
    noc_delay_max = 20;
    for (int index = 0; index < count; index++) begin
      send(random_write(first_stream, 6, 50));
    end
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  task automatic test_reset_core();
    write_item ghost;
    write_item writes [$];
    register_transfer transfer;
    real started_at;
    int transfer_cycles;

    // DR-04: a waiting context from idle, with the clock gates closed
    set_stall(70, 1);
    ghost = make_write(70, 1, page_address(70, 1, 0), 1);
    send(ghost);
    wait_requested(ghost);
    cycles(200);
    core_reset();
    access_after_core_reset(71);
    expect_registers_reset(1);
    set_stall(70, 1);
    writes.push_back(make_write(70, 1, page_address(70, 1, 0), 1));
    writes.push_back(make_write(70, 0, page_address(70, 2, 0), 1));
    send_all(writes);
    wait_requested(writes[0]);
    wait_taken(writes[1]);
    expect_status(1, 2, 1);
    answer(writes[0], CODE_SUCCESS);
    wait_all_done(writes);
    expect_status(0, 0, 0);

    // alone, in mid-traffic
    set_stall_streams(72, 74, 1);
    start_traffic(72, 200);
    while (ingress_addresses < 100) begin
      @(posedge core_clk);
    end
    core_reset();
    access_after_core_reset(75);
    expect_registers_reset(1);
    set_stall_streams(72, 74, 1);
    start_traffic(72, 60);
    wait_idle();
    software_auto = 0;

    // swept across one register transfer
    transfer = new();
    transfer.write = 1;
    transfer.addr = 10'd2;
    transfer.wdata = 32'h0000_0011;
    register_queue.push_back(transfer);
    while (!csr_req) begin
      @(posedge core_clk);
    end
    started_at = $realtime;
    while (!transfer.done) begin
      @(posedge core_clk);
    end
    transfer_cycles = int'(($realtime - started_at) / core_period_ns);
    $display("register transfer takes %0d core cycles", transfer_cycles);
    for (int step = 0; step <= transfer_cycles + 4; step++) begin
      logic [31:0] pattern;
      logic [31:0] value;
      bit request_held;
      pattern = 32'hC0DE_0000 + 32'(step);
      transfer = new();
      transfer.write = 1;
      transfer.addr = 10'd2;
      transfer.wdata = pattern;
      register_queue.push_back(transfer);
      while (!csr_req) begin
        @(posedge core_clk);
      end
      cycles(step);
      #(core_period_ns * 0.3);
      core_rst_n = 0;
      #(core_period_ns * CORE_RESET_CYCLES);
      request_held = csr_req;
      core_rst_n = 1;
      while (!transfer.done) begin
        @(posedge core_clk);
      end
      register_read(10'd2, value);

      // A write held across the reset is carried out after it. One whose
      // request fell during the reset may or may not be repeated.
      if (request_held && value != pattern) begin
        fail($sformatf("core reset at step %0d: a write held across the reset reads back %h", step, value));
      end else if (value != pattern && value != 0) begin
        fail($sformatf("core reset at step %0d: STALL_EN2 reads %h", step, value));
      end
      if (!request_held && value == pattern) begin
        $display("core reset at step %0d: a write whose request fell during the reset was repeated", step);
      end
    end
    register_write(10'd2, 32'h0);
    wait_idle();
  endtask

  // ==========================================================================
  // Register-port reset
  // ==========================================================================

  task automatic test_reset_reg();
    register_transfer transfer;
    register_transfer first;
    real started_at;
    real transfer_ns;

    // alone, in mid-traffic, with a transfer in flight
    set_stall_streams(80, 82, 1);
    register_write(ADDR_FAULT_COUNT + 10'd200, 32'h0000_1234);
    start_traffic(80, 200);
    while (ingress_addresses < 60) begin
      @(posedge core_clk);
    end
    transfer = new();
    transfer.write = 1;
    transfer.addr = ADDR_DROPPED;
    transfer.wdata = 32'h0000_0777;
    register_queue.push_back(transfer);
    while (!csr_req) begin
      @(posedge reg_clk);
    end
    reg_cycles(1);
    #0.7;
    reg_rst_n = 0;
    first = new();
    first.addr = ADDR_FAULT_COUNT + 10'd200;
    register_queue.push_back(first);
    #(REG_PERIOD_NS * REG_RESET_CYCLES);
    reg_rst_n = 1;
    while (!first.done) begin
      @(posedge reg_clk);
    end
    if (transfer.cuts != 1) begin
      fail("the register transfer was not cut by the register reset");
    end
    if (first.rdata != 32'h0000_1234) begin
      fail($sformatf("FAULT_COUNT read %h after the register reset", first.rdata));
    end
    register_expect(ADDR_DROPPED, 32'h0000_0777);
    wait_idle();
    software_auto = 0;

    // stall enables of streams 80 to 82 kept
    register_expect(10'd2, 32'h0007_0000);

    // swept across one register transfer
    transfer = new();
    transfer.write = 1;
    transfer.addr = 10'd5;
    transfer.wdata = 32'h0000_0055;
    register_queue.push_back(transfer);
    while (!csr_req) begin
      #0.1;
    end
    started_at = $realtime;
    while (!transfer.done) begin
      #0.1;
    end
    transfer_ns = $realtime - started_at;
    $display("register transfer takes %0.1f ns", transfer_ns);

    // with the request dropped in the reset, then held high through it
    for (int holding = 0; holding < 2; holding++) begin
      requester_holds_in_reset = holding;
      for (int step = 0; step <= int'(transfer_ns) + 5; step++) begin
        logic [31:0] pattern;
        logic [31:0] value;
        pattern = 32'hBEEF_0000 + 32'(holding * 256 + step);
        transfer = new();
        transfer.write = 1;
        transfer.addr = 10'd5;
        transfer.wdata = pattern;
        register_queue.push_back(transfer);
        while (!csr_req) begin
          #0.1;
        end
        #(1.0 * step);
        reg_reset();
        while (!transfer.done) begin
          @(posedge reg_clk);
        end
        register_read(10'd5, value);
        if (value != pattern) begin
          fail($sformatf("register reset %0d ns into a transfer (request %s): STALL_EN5 reads %h, expected %h",
                         step, holding ? "held" : "dropped", value, pattern));
        end
      end
    end

    // A read of a nonzero register with the request held through the reset,
    // so that the reset meets its acknowledge and read data in some step
    requester_holds_in_reset = 1;
    for (int step = 0; step <= int'(transfer_ns) + 5; step += 2) begin
      transfer = new();
      transfer.addr = 10'd2;
      register_queue.push_back(transfer);
      while (!csr_req) begin
        #0.1;
      end
      #(1.0 * step);
      reg_reset();
      while (!transfer.done) begin
        @(posedge reg_clk);
      end
      if (transfer.rdata != 32'h0007_0000) begin
        fail($sformatf("register reset %0d ns into a read: STALL_EN2 read %h", step, transfer.rdata));
      end
    end
    requester_holds_in_reset = 0;
    register_write(10'd5, 32'h0);
    wait_idle();
  endtask

  // ==========================================================================
  // Register-port reset racing a new request
  // ==========================================================================

  // A write of STALL_EN5 is cut by a register reset that falls in the cycle
  // after its request edge. At the next edge the requester lowers the request
  // and drives a write of STALL_EN3, as the register port allows once the
  // request is low, so STALL_EN3 must keep its value.
  task automatic test_reset_race();
    localparam logic [9:0]  CUT_ADDR        = 10'd5;
    localparam logic [31:0] CUT_BEFORE      = 32'h1111_1111;
    localparam logic [31:0] CUT_WDATA       = 32'h2222_2222;
    localparam logic [9:0]  STRAY_ADDR      = 10'd3;
    localparam logic [31:0] STRAY_WDATA     = 32'hDEAD_BEEF;
    localparam real         FIRST_OFFSET_NS = 0.5;
    localparam real         STEP_NS         = 0.25;
    localparam int          STEPS           = 17;
    register_transfer transfer;

    retarget_addr = STRAY_ADDR;
    retarget_wdata = STRAY_WDATA;

    // Reset swept across the cycle after the request edge
    // The transfer is queued just after a reg_clk edge, so the request rises
    // on the next one (edge 0).
    for (int step = 0; step < STEPS; step++) begin
      real offset_ns;
      string where;
      logic [31:0] value;
      int waited;
      offset_ns = FIRST_OFFSET_NS + STEP_NS * step;
      where = $sformatf("register reset %0.2f ns after the request edge", offset_ns);

      requester_retargets = 0;
      register_write(STRAY_ADDR, 32'h0);
      register_write(CUT_ADDR, CUT_BEFORE);
      requester_retargets = 1;

      @(posedge reg_clk);
      #0.5;
      transfer = new();
      transfer.write = 1;
      transfer.addr = CUT_ADDR;
      transfer.wdata = CUT_WDATA;
      register_queue.push_back(transfer);
      #(REG_PERIOD_NS - 0.5 + offset_ns);
      reg_reset();

      waited = 0;
      while (!transfer.done && waited < 2000) begin
        @(posedge reg_clk);
        waited++;
      end
      if (!transfer.done) begin
        fail($sformatf("%s: transfer not finished", where));
      end
      if (transfer.cuts != 1) begin
        fail($sformatf("%s: transfer not cut", where));
      end

      // The reference model holds STALL_EN5 to the restarted write. Either
      // value passes here, because only the stray write is under test.
      register_read(STRAY_ADDR, value);
      if (value != 32'h0) begin
        fail($sformatf("%s: STALL_EN3 reads %h, expected 0 (%h never presented with csr_req high)", where, value,
                       STRAY_WDATA));
      end
      register_read(CUT_ADDR, value);
      if (value != CUT_BEFORE && value != CUT_WDATA) begin
        fail($sformatf("%s: STALL_EN5 reads %h, expected %h or %h", where, value, CUT_BEFORE, CUT_WDATA));
      end
    end
    $display("test reset_race: %0d steps from %0.2f to %0.2f ns", STEPS, FIRST_OFFSET_NS,
             FIRST_OFFSET_NS + STEP_NS * (STEPS - 1));

    requester_retargets = 0;
    register_write(STRAY_ADDR, 32'h0);
    register_write(CUT_ADDR, 32'h0);
  endtask

  // ==========================================================================
  // Core reset while a register acknowledge crosses
  // ==========================================================================

  // A read of DROPPED rises at edge R0, and core_rst_n falls 0.34 ns after R3
  // and rises 1 ns after R6, while the read's acknowledge is on its way. The
  // requester then writes STALL_EN1 and reads it back, each request raised in
  // the edge that sees the last acknowledge low. The sequence is tried with
  // R0 in each eighth of the core_clk period.
  localparam int RESET_ACK_PHASES = 8;

  string reset_ack_trace [$];

  task automatic reset_ack_trial(int phase, real core_edge, real core_period);
    localparam logic [9:0]  ENABLE_ADDR  = 10'd1;
    localparam logic [31:0] ENABLE_WDATA = 32'h0000_0114;
    localparam int          TRACE_EDGES  = 20;
    register_transfer dropped_read;
    register_transfer write;
    register_transfer read;
    real core_phase;
    int waited;
    int errors_before;

    // edge before R0, picked by the core_clk phase at R0
    do begin
      @(posedge reg_clk);
      core_phase = ($realtime + REG_PERIOD_NS - core_edge) / core_period;
      core_phase = core_phase - $floor(core_phase);
    end while (int'($floor(core_phase * RESET_ACK_PHASES)) != phase);

    errors_before = model.errors;
    requester_back_to_back = 1;
    dropped_read = new();
    dropped_read.addr = ADDR_DROPPED;
    write = new();
    write.write = 1;
    write.addr = ENABLE_ADDR;
    write.wdata = ENABLE_WDATA;
    read = new();
    read.addr = ENABLE_ADDR;
    #0.5;
    register_queue.push_back(dropped_read);
    register_queue.push_back(write);
    register_queue.push_back(read);

    // port as sampled at each edge from R0 on
    reset_ack_trace.delete();
    fork
      for (int edge_index = 0; edge_index <= TRACE_EDGES; edge_index++) begin
        @(posedge reg_clk);
        reset_ack_trace.push_back($sformatf("R%0d: csr_req %0d csr_ack %0d csr_write %0d csr_addr %h csr_rdata %h",
                                            edge_index, csr_req, csr_ack, csr_write, csr_addr, csr_rdata));
      end
    join_none

    @(posedge reg_clk);
    reg_cycles(3);
    #0.34;
    core_rst_n = 0;
    reg_cycles(3);
    #1.0;
    core_rst_n = 1;

    waited = 0;
    while (!read.done && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!read.done) begin
      fail($sformatf("reset_ack at core_clk phase %0.2f: the read of STALL_EN1 did not finish", core_phase));
    end else if (read.rdata != ENABLE_WDATA) begin
      fail($sformatf("reset_ack at core_clk phase %0.2f: STALL_EN1 read %h after the write of %h", core_phase,
                     read.rdata, ENABLE_WDATA));
    end
    requester_back_to_back = 0;
    reg_cycles(TRACE_EDGES);
    if (model.errors != errors_before) begin
      foreach (reset_ack_trace[index]) begin
        $display("reset_ack at core_clk phase %0.2f %s", core_phase, reset_ack_trace[index]);
      end
    end
    register_write(ENABLE_ADDR, 32'h0);
  endtask

  // The period is measured, because the simulator rounds the half period to
  // its time precision.
  task automatic test_reset_ack();
    real core_edge;
    real core_period;
    @(posedge core_clk);
    core_edge = $realtime;
    @(posedge core_clk);
    core_period = $realtime - core_edge;
    core_edge = $realtime;
    for (int phase = 0; phase < RESET_ACK_PHASES; phase++) begin
      reset_ack_trial(phase, core_edge, core_period);
    end
  endtask

  // the forked register traffic shares these with the test
  bit register_traffic_stop = 0;
  bit register_traffic_stopped = 0;
  int register_transfers = 0;

  // Register transfers run alone while core resets of random length fall at
  // random times in them. Requests follow one another back to back or with
  // gaps. The reference model judges every acknowledge and every read.
  task automatic test_reset_ack_random();
    localparam int RESETS          = 300;
    localparam int LONGEST_RESET   = 60;
    localparam int LATEST_RESET_NS = 45;
    logic [9:0] addresses [12] = '{10'h000, 10'h001, 10'h003, 10'h005, 10'h007, ADDR_STATUS, ADDR_DROPPED,
                                   ADDR_FAULT_COUNT, ADDR_FAULT_COUNT + 10'd77, ADDR_FAULT_COUNT + 10'd255,
                                   10'h00A, 10'h2F0};
    register_traffic_stop = 0;
    register_traffic_stopped = 0;
    register_transfers = 0;

    // register traffic in bursts of up to four
    fork
      begin
        while (!register_traffic_stop) begin
          register_transfer burst [$];
          int waited;
          requester_back_to_back = chance(60);
          repeat (random_range(1, 4)) begin
            register_transfer transfer;
            transfer = new();
            transfer.write = chance(50);
            transfer.addr = addresses[random_range(0, 11)];
            transfer.wdata = {$urandom} & (chance(30) ? 32'h0000_FFFF : 32'hFFFF_FFFF);
            if (chance(20)) begin
              transfer.wdata = 32'h0;
            end
            burst.push_back(transfer);
            register_queue.push_back(transfer);
          end
          waited = 0;
          while (!burst[burst.size() - 1].done && waited < 2000) begin
            @(posedge reg_clk);
            waited++;
          end
          if (!burst[burst.size() - 1].done) begin
            fail("reset_ack_random: register transfers not finished");
          end
          register_transfers += burst.size();
          reg_cycles(random_range(0, 3));
        end
        register_traffic_stopped = 1;
      end
    join_none

    // core resets, each started at a random time after a request rises
    for (int index = 0; index < RESETS; index++) begin
      int length;
      @(posedge csr_req);
      #(0.001 * random_range(0, LATEST_RESET_NS * 1000));
      length = chance(75) ? random_range(CORE_RESET_CYCLES, CORE_RESET_CYCLES + 8) :
                            random_range(CORE_RESET_CYCLES, LONGEST_RESET);
      core_rst_n = 0;
      #(0.001 * random_range(int'(core_period_ns * length * 1000.0), int'(core_period_ns * (length + 1) * 1000.0)));
      core_rst_n = 1;
      reg_cycles(random_range(0, 12));
    end

    register_traffic_stop = 1;
    while (!register_traffic_stopped) begin
      @(posedge reg_clk);
    end
    requester_back_to_back = 0;
    $display("test reset_ack_random: %0d core resets over %0d register transfers", RESETS,
             register_transfers);
  endtask

  // ==========================================================================
  // Both resets, from a random start
  // ==========================================================================

  register_transfer first_status;

  // Both resets at their minimum length, with an access in the first cycle
  // after each ends.
  task automatic random_start();
    scramble = 1;
    core_rst_n = 1;
    reg_rst_n = 1;
    cycles(40);
    #(core_period_ns * 0.4);
    core_rst_n = 0;
    reg_rst_n = 0;
    scramble = 0;
    fork
      begin
        #(core_period_ns * CORE_RESET_CYCLES);
        core_rst_n = 1;
        started = 1;
        model.start();
        access_after_core_reset(90);
      end
      begin
        #(REG_PERIOD_NS * REG_RESET_CYCLES);
        reg_rst_n = 1;
        first_status = new();
        first_status.addr = ADDR_STATUS;
        register_queue.push_back(first_status);
      end
    join
  endtask

  task automatic test_reset_both();
    register_transfer transfer;

    // first accesses after the random start
    while (!first_status.done) begin
      @(posedge reg_clk);
    end
    if (first_status.rdata != 0) begin
      fail($sformatf("STATUS read %h after the random start", first_status.rdata));
    end
    expect_registers_reset(1);
    for (int group = 0; group < 16; group++) begin
      read_counters(group);
    end
    set_stall_streams(90, 92, 1);
    start_traffic(90, 80);
    wait_idle();

    // together in mid-traffic, register reset first
    start_traffic(90, 150);
    while (ingress_addresses < 120) begin
      @(posedge core_clk);
    end
    transfer = new();
    transfer.write = 1;
    transfer.addr = 10'd3;
    transfer.wdata = 32'h3333_0000;
    register_queue.push_back(transfer);
    while (!csr_req) begin
      @(posedge reg_clk);
    end
    fork
      reg_reset();
      begin
        #(core_period_ns * 3.5);
        core_reset();
        access_after_core_reset(93);
      end
    join
    while (!transfer.done) begin
      @(posedge reg_clk);
    end
    register_expect(10'd3, 32'h3333_0000);
    set_stall_streams(90, 92, 1);
    start_traffic(90, 60);
    wait_idle();

    // core reset first and last out
    start_traffic(90, 100);
    while (ingress_addresses < 40) begin
      @(posedge core_clk);
    end
    fork
      core_reset(60);
      begin
        #5.0;
        reg_reset();
      end
    join
    access_after_core_reset(94);
    expect_registers_reset(1);
    set_stall_streams(90, 92, 1);
    start_traffic(90, 60);
    wait_idle();
    software_auto = 0;
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  // the forked register traffic shares these with the test
  bit background_stop = 0;
  bit background_stopped = 0;
  int random_first = 0;

  task automatic test_random(int seed);
    localparam int PHASES = 4;
    localparam int PHASE_WRITES = 500;
    localparam int STREAMS = 16;
    localparam int STRIDE = 4;
    write_item writes [$];
    background_stop = 0;
    background_stopped = 0;

    dma_aw_gap_pct = 20;
    dma_w_gap_pct = 20;
    dma_bready_pct = 70;
    tlb_req_ready_pct = 80;
    tlb_latency_min = 1;
    tlb_latency_max = 6;
    page_req_ready_pct = 70;
    software_auto = 1;
    software_delay_min = 4;
    software_delay_max = 60;
    software_invalid_pct = 8;
    software_failure_pct = 6;
    noc_awready_pct = 70;
    noc_wready_pct = 70;
    noc_delay_min = 1;
    noc_delay_max = 40;
    noc_error_pct = 10;
    random_first = seed % STRIDE;

    // register traffic, stall enable changes and stray responses alongside
    fork
      begin
        while (!background_stop) begin
          logic [31:0] value;
          int pick;
          pick = random_range(0, 3);
          case (pick)
            0: register_read(ADDR_FAULT_COUNT + 10'(random_first + STRIDE * random_range(0, STREAMS - 1)), value);
            1: register_read(ADDR_DROPPED, value);
            2: set_stall(random_first + STRIDE * random_range(0, STREAMS - 1), chance(70));
            default: void'(software.answer(9'(random_range(0, 511)), CODE_SUCCESS, 8'd250, 20'd250));
          endcase
          cycles(random_range(50, 300));
        end
        background_stopped = 1;
      end
    join_none

    // Each phase takes 16 streams, every fourth of a block of 64, so that the
    // phases reach every group of 16 fault counters and every AWID. A phase
    // ends with its last B response, because the next one reuses the AWIDs.
    for (int phase = 0; phase < PHASES; phase++) begin
      random_first = 64 * phase + seed % STRIDE;
      for (int index = 0; index < STREAMS; index++) begin
        if (chance(66)) begin
          set_stall(random_first + STRIDE * index, 1);
        end
      end
      writes.delete();
      for (int index = 0; index < PHASE_WRITES; index++) begin
        write_item write;
        write = random_write(random_first, chance(50) ? 4 : STREAMS, 40, 6, STRIDE);
        write.aw_delay = random_range(0, 2);
        write.w_delay = chance(5) ? random_range(20, 60) : random_range(0, 3);
        if (chance(1)) begin
          write.pasid = write.pasid ^ 20'h00100;
        end
        writes.push_back(write);
      end
      send_all(writes);
      wait_all_done(writes, 60000);
    end

    background_stop = 1;
    while (!background_stopped) begin
      @(posedge core_clk);
    end
    wait_idle(60000);
    software_auto = 0;
  endtask

  // ==========================================================================
  // Broken AWID rule
  // ==========================================================================

  // Two streams with one AWID outstanding at once, which the DMA cluster must
  // never do. The assertion of the reference model must fire on it.
  task automatic break_awid_rule_stimulus();
    write_item first;
    write_item second;
    $display("breaking the AWID rule on purpose: streams 12 and 13 share AWID 30");
    first = make_write(12, 0, page_address(12, 1, 0), 1, 8'h30);
    second = make_write(13, 0, page_address(13, 1, 0), 1, 8'h30);
    noc.delay_for(first.addr, 200);
    send(first);
    send(second);
    wait_done(first);
    wait_done(second);
  endtask

  // Test list
  task automatic split_tests(string list, ref string names[$]);
    int first;
    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        names.push_back(list.substr(first, position - 1));
        first = position + 1;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    int failures;
    string test_names[$];
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    break_awid_rule = $test$plusargs("break_awid_rule");
    default_settings();
    wait (core_period_ns > 0.0);

    if (test_name == "reset_both") begin
      random_start();
    end else begin
      first_reset();
    end
    started = 1;
    model.start();
    cycles(2);

    if (break_awid_rule) begin
      break_awid_rule_stimulus();
    end
    // A run can hold several tests, separated by commas. Each later test
    // starts from an idle queue and a reset of both domains.
    split_tests(test_name, test_names);
    for (int index = 0; index < test_names.size(); index++) begin
      if (index > 0) begin
        wait_idle();
        check_registers();
        default_settings();
        first_reset();
        cycles(2);
      end
      case (test_names[index])
        "workload":    test_workload();
        "latency":     test_latency();
        "abort_order": test_abort_order();
        "hazards":     test_hazards();
        "groups":      test_groups();
        "group_window": test_group_window();
        "park_release": test_park_release();
        "park_mixed":  test_park_mixed();
        "park_one_beat": test_park_one_beat();
        "group_rate":  test_group_rate();
        "limits":      test_limits();
        "registers":   test_registers();
        "reset_core":  test_reset_core();
        "reset_reg":   test_reset_reg();
        "reset_both":  test_reset_both();
        "reset_race":  test_reset_race();
        "reset_ack":   test_reset_ack();
        "reset_ack_random": test_reset_ack_random();
        "random":      test_random(seed);
        default:       fail($sformatf("unknown test %s", test_names[index]));
      endcase
    end

    wait_idle();
    check_registers();
    model.report_left();
    failures = model.errors + slave_checker.failures + master_checker.failures + tlb.unknown_requests +
               requester.timeouts;
    $display("test %s: %0d writes accepted, %0d page requests, %0d page responses, %0d discarded",
             test_name, model.accepted, model.page_requests, model.page_answers, model.dropped_answers);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", failures);
    end
    $finish;
  end

endmodule
