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

endmodule
