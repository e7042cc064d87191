// ============================================================================
// fault_stall_queue.sv : fault-stall write queue, top level
// ============================================================================

module fault_stall_queue #(
  parameter int N_CONTEXTS = 128
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // AXI4 slave from the DMA cluster
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awid,
  input  logic [47:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic [15:0]  s_axi_awuser,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [7:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,

  // AXI4 master to the NoC
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [7:0]   m_axi_awid,
  output logic [47:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic [27:0]  m_axi_awuser,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [7:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  // TLB link
  output logic         tlb_req_valid,
  input  logic         tlb_req_ready,
  output logic [35:0]  tlb_req_page,
  output logic [15:0]  tlb_req_user,
  input  logic         tlb_rsp_valid,
  output logic         tlb_rsp_ready,
  input  logic [7:0]   tlb_rsp_stream,
  input  logic [19:0]  tlb_rsp_pasid,
  input  logic         tlb_rsp_fault,

  // page-request link
  output logic         page_req_valid,
  input  logic         page_req_ready,
  output logic [35:0]  page_req_page,
  output logic [8:0]   page_req_group,
  output logic         page_req_last,
  output logic         page_req_read,
  output logic         page_req_write,
  output logic [19:0]  page_req_pasid,
  output logic [7:0]   page_req_stream,
  input  logic         page_rsp_valid,
  output logic         page_rsp_ready,
  input  logic [8:0]   page_rsp_group,
  input  logic [3:0]   page_rsp_code,
  input  logic [7:0]   page_rsp_stream,
  input  logic [19:0]  page_rsp_pasid,

  // register port
  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [9:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and register port
  // --------------------------------------------------------------------------

  logic         core_rst;
  logic         reg_rst;
  logic         access_valid;
  logic         access_write;
  logic [9:0]   access_address;
  logic [31:0]  access_write_data;
  logic [31:0]  access_read_data;
  logic [255:0] stall_enable;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  csr_port u_csr_port (
    .reg_clk    (reg_clk),
    .reg_rst    (reg_rst),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .scan_en    (scan_en),
    .csr_req    (csr_req),
    .csr_ack    (csr_ack),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_rdata  (csr_rdata),
    .acc_valid  (access_valid),
    .acc_write  (access_write),
    .acc_addr   (access_address),
    .acc_wdata  (access_write_data),
    .acc_rdata  (access_read_data)
  );

  csr_registers u_csr_registers (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .acc_valid       (access_valid),
    .acc_write       (access_write),
    .acc_addr        (access_address),
    .acc_wdata       (access_write_data),
    .acc_rdata       (access_read_data),
    .fault_valid     (1'b0),
    .fault_stream    (8'd0),
    .rsp_dropped     (1'b0),
    .contexts_in_use (9'd0),
    .slots_in_use    (10'd0),
    .groups_in_use   (9'd0),
    .stall_enable    (stall_enable)
  );

  // --------------------------------------------------------------------------
  // Floorplan placeholder: every macro behind its unit
  // --------------------------------------------------------------------------

  logic         core_gclk;
  logic         write_valid;
  logic [8:0]   write_slot;
  logic [255:0] write_data;
  logic [31:0]  write_strobe;
  logic [255:0] read_data;
  logic [31:0]  read_strobe;
  logic [127:0] tag_data;
  logic [33:0]  link_data;
  logic [63:0]  table_data;

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (s_axi_wvalid || core_rst),
    .test_enable (scan_en),
    .gclk        (core_gclk)
  );

  always_ff @(posedge core_gclk) begin
    write_valid  <= s_axi_wvalid && !core_rst;
    write_slot   <= s_axi_awaddr[14:6];
    write_data   <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  stall_buffer u_stall_buffer (
    .clk          (core_clk),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_beat   (s_axi_wlast),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .read_valid   (m_axi_wready),
    .read_slot    (s_axi_awaddr[23:15]),
    .read_beat    (s_axi_awlen[0]),
    .read_data    (read_data),
    .read_strobe  (read_strobe)
  );

  release_engine u_release_engine (
    .clk             (core_clk),
    .tag_write_valid (write_valid),
    .tag_write_slot  (write_slot),
    .tag_write_data  (write_data[127:0]),
    .tag_read_valid  (m_axi_awready),
    .tag_read_slot   (s_axi_awaddr[23:15]),
    .tag_read_data   (tag_data)
  );

  context_tracker u_context_tracker (
    .clk              (core_clk),
    .link_write_valid (write_valid),
    .link_write_slot  (write_slot),
    .link_write_data  (write_data[161:128]),
    .link_read_valid  (m_axi_bvalid),
    .link_read_slot   (s_axi_awaddr[23:15]),
    .link_read_data   (link_data)
  );

  page_request_unit u_page_request_unit (
    .clk               (core_clk),
    .table_write_valid (write_valid),
    .table_read_valid  (page_rsp_valid),
    .table_group       (page_rsp_group[7:0]),
    .table_write_data  (write_data[255:192]),
    .table_read_data   (table_data)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign s_axi_awready   = !core_rst;
  assign s_axi_wready    = !core_rst;
  assign s_axi_bvalid    = 1'b0;
  assign s_axi_bid       = 8'd0;
  assign s_axi_bresp     = 2'd0;
  assign m_axi_awvalid   = 1'b0;
  assign m_axi_awid      = tag_data[7:0];
  assign m_axi_awaddr    = tag_data[55:8];
  assign m_axi_awlen     = 8'd0;
  assign m_axi_awsize    = 3'd5;
  assign m_axi_awburst   = 2'd1;
  assign m_axi_awcache   = link_data[3:0];
  assign m_axi_awprot    = 3'd0;
  assign m_axi_awqos     = 4'd0;
  assign m_axi_awuser    = {table_data[19:0], stall_enable[7:0]};
  assign m_axi_wvalid    = 1'b0;
  assign m_axi_wdata     = read_data;
  assign m_axi_wstrb     = read_strobe;
  assign m_axi_wlast     = 1'b1;
  assign m_axi_bready    = !core_rst;
  assign tlb_req_valid   = 1'b0;
  assign tlb_req_page    = 36'd0;
  assign tlb_req_user    = 16'd0;
  assign tlb_rsp_ready   = !core_rst;
  assign page_req_valid  = 1'b0;
  assign page_req_page   = 36'd0;
  assign page_req_group  = 9'd0;
  assign page_req_last   = 1'b1;
  assign page_req_read   = 1'b0;
  assign page_req_write  = 1'b1;
  assign page_req_pasid  = 20'd0;
  assign page_req_stream = 8'd0;
  assign page_rsp_ready  = !core_rst;
  assign scan_out        = 16'd0;

endmodule
