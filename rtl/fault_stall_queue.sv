// ============================================================================
// fault_stall_queue.sv : fault-stall write queue, top level
// ============================================================================

module fault_stall_queue #(
  parameter int N_CONTEXTS = 40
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

  import fsq_pkg::*;

  localparam int CONTEXT_WIDTH = $clog2(N_CONTEXTS);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst;
  logic reg_rst;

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

  // One register stage per unit keeps the reset fanout within a cycle
  logic ingress_rst;
  logic buffer_rst;
  logic tracker_rst;
  logic release_rst;
  logic page_rst;
  logic egress_rst;
  logic settle;

  // The gates stay open one cycle past the unit resets, so that the ready
  // flops of the inner slices are set without waiting for traffic.
  always_ff @(posedge core_clk) begin
    settle      <= ingress_rst;
    ingress_rst <= core_rst;
    buffer_rst  <= core_rst;
    tracker_rst <= core_rst;
    release_rst <= core_rst;
    page_rst    <= core_rst;
    egress_rst  <= core_rst;
  end

  // --------------------------------------------------------------------------
  // Unit clock gates, forced open through reset
  // --------------------------------------------------------------------------

  // Each gate sits at the top of its unit's clock tree and sees the clock
  // well before the flops do, so its enable is built from flops alone. The
  // slices that take a transfer from a port run on core_clk itself, ahead of
  // the gates, and their registered valids open the gates.

  logic ingress_busy;
  logic buffer_busy;
  logic tracker_busy;
  logic release_busy;
  logic page_busy;
  logic egress_busy;
  logic ingress_clk;
  logic buffer_clk;
  logic tracker_clk;
  logic release_clk;
  logic page_clk;
  logic egress_clk;

  clock_gate u_ingress_gate (
    .clk         (core_clk),
    .enable      (ingress_busy || ingress_rst || settle),
    .test_enable (scan_en),
    .gclk        (ingress_clk)
  );

  clock_gate u_buffer_gate (
    .clk         (core_clk),
    .enable      (buffer_busy || buffer_rst || settle),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  clock_gate u_tracker_gate (
    .clk         (core_clk),
    .enable      (tracker_busy || tracker_rst || settle),
    .test_enable (scan_en),
    .gclk        (tracker_clk)
  );

  clock_gate u_release_gate (
    .clk         (core_clk),
    .enable      (release_busy || release_rst || settle),
    .test_enable (scan_en),
    .gclk        (release_clk)
  );

  clock_gate u_page_gate (
    .clk         (core_clk),
    .enable      (page_busy || page_rst || settle),
    .test_enable (scan_en),
    .gclk        (page_clk)
  );

  clock_gate u_egress_gate (
    .clk         (core_clk),
    .enable      (egress_busy || egress_rst || settle),
    .test_enable (scan_en),
    .gclk        (egress_clk)
  );

  // --------------------------------------------------------------------------
  // Constant and scan outputs
  // --------------------------------------------------------------------------

  assign page_req_last  = 1'b1;
  assign page_req_read  = 1'b0;
  assign page_req_write = 1'b1;

  // Chains are stitched in the layout, so scan_in has no load in RTL
  assign scan_out = 16'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_open = scan_in;

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  logic         access_valid;
  logic         access_write;
  logic [9:0]   access_address;
  logic [31:0]  access_write_data;
  logic [31:0]  access_read_data;
  logic [255:0] stall_enable;
  logic         rsp_dropped;
  logic [8:0]   contexts_in_use;
  logic [9:0]   slots_in_use;
  logic [8:0]   groups_in_use;
  decision_t    decision;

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
    .fault_valid     (decision.valid && decision.fault),
    .fault_stream    (decision.stream),
    .rsp_dropped     (rsp_dropped),
    .contexts_in_use (contexts_in_use),
    .slots_in_use    (slots_in_use),
    .groups_in_use   (groups_in_use),
    .stall_enable    (stall_enable)
  );

  // --------------------------------------------------------------------------
  // Ingress
  // --------------------------------------------------------------------------

  logic                         deciding;
  logic [7:0]                   lookup_stream;
  logic                         lookup_found;
  logic [CONTEXT_WIDTH-1:0]     lookup_context;
  logic [19:0]                  lookup_pasid;
  logic [1:0]                   lookup_bank_pointer;
  logic [N_CONTEXTS-1:0]        context_live;
  logic                         free_context_available;
  logic [CONTEXT_WIDTH-1:0]     free_context;
  logic [3:0]                   slot_available;
  logic [3:0][6:0]              free_slot;
  logic [3:0]                   bank_queue_room;
  logic [1:0]                   tag_queue_room;
  logic [1:0]                   link_bank_room;
  logic                         pass_queue_room;
  logic [7:0]                   coalesce_stream;
  logic [19:0]                  coalesce_pasid;
  logic [35:0]                  coalesce_page;
  logic                         incoming_taken;
  logic [7:0]                   incoming_stream;
  logic [19:0]                  incoming_pasid;
  logic                         join_hit;
  logic [7:0]                   join_group;
  logic                         group_available;
  logic [7:0]                   free_group;
  logic                         request_room;
  logic                         allocate;
  logic                         open_group;
  logic [3:0]                   slot_take;
  logic [1:0]                   take_beats;
  logic                         park;
  logic [CONTEXT_WIDTH-1:0]     park_context;
  logic [1:0]                   park_bank_pointer;
  logic [7:0]                   allocate_stream;
  logic [19:0]                  allocate_pasid;
  logic [MARK_WIDTH-1:0]        allocate_mark;
  logic [CONTEXT_WIDTH-1:0]     decision_context;
  logic                         pass_beat_valid;
  logic                         pass_beat_ready;
  logic                         park_beat_valid;
  logic [3:0]                   park_beat_ready;
  logic [8:0]                   park_beat_slot;
  logic                         park_beat_index;
  beat_t                        beat;
  logic                         pass_abort_drained;
  logic                         park_abort_drained;
  logic [8:0]                   park_abort_slot;
  aw_t                          s_axi_aw;
  beat_t                        s_axi_w;

  assign s_axi_aw = '{id:    s_axi_awid,
                      addr:  s_axi_awaddr,
                      len:   s_axi_awlen,
                      size:  s_axi_awsize,
                      burst: s_axi_awburst,
                      cache: s_axi_awcache,
                      prot:  s_axi_awprot,
                      qos:   s_axi_awqos};

  assign s_axi_w = '{data: s_axi_wdata, strobe: s_axi_wstrb, last: s_axi_wlast};

  ingress #(
    .N_CONTEXTS (N_CONTEXTS)
  ) u_ingress (
    .clk                    (ingress_clk),
    .port_clk               (core_clk),
    .rst                    (ingress_rst),
    .scan_en                (scan_en),
    .busy                   (ingress_busy),
    .deciding               (deciding),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_aw               (s_axi_aw),
    .s_axi_awuser           (s_axi_awuser),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_w                (s_axi_w),
    .tlb_req_valid          (tlb_req_valid),
    .tlb_req_ready          (tlb_req_ready),
    .tlb_req_page           (tlb_req_page),
    .tlb_req_user           (tlb_req_user),
    .tlb_rsp_valid          (tlb_rsp_valid),
    .tlb_rsp_ready          (tlb_rsp_ready),
    .tlb_rsp_stream         (tlb_rsp_stream),
    .tlb_rsp_pasid          (tlb_rsp_pasid),
    .tlb_rsp_fault          (tlb_rsp_fault),
    .lookup_stream          (lookup_stream),
    .lookup_found           (lookup_found),
    .lookup_context         (lookup_context),
    .lookup_pasid           (lookup_pasid),
    .lookup_bank_pointer    (lookup_bank_pointer),
    .context_live           (context_live),
    .free_context_available (free_context_available),
    .free_context           (free_context),
    .stall_enable           (stall_enable),
    .slot_available         (slot_available),
    .free_slot              (free_slot),
    .bank_queue_room        (bank_queue_room),
    .tag_queue_room         (tag_queue_room),
    .link_bank_room         (link_bank_room),
    .pass_queue_room        (pass_queue_room),
    .coalesce_stream        (coalesce_stream),
    .coalesce_pasid         (coalesce_pasid),
    .coalesce_page          (coalesce_page),
    .incoming_taken         (incoming_taken),
    .incoming_stream        (incoming_stream),
    .incoming_pasid         (incoming_pasid),
    .join_hit               (join_hit),
    .join_group             (join_group),
    .group_available        (group_available),
    .free_group             (free_group),
    .request_room           (request_room),
    .allocate               (allocate),
    .open_group             (open_group),
    .slot_take              (slot_take),
    .take_beats             (take_beats),
    .park                   (park),
    .park_context           (park_context),
    .park_bank_pointer      (park_bank_pointer),
    .allocate_stream        (allocate_stream),
    .allocate_pasid         (allocate_pasid),
    .allocate_mark          (allocate_mark),
    .decision               (decision),
    .decision_context       (decision_context),
    .pass_beat_valid        (pass_beat_valid),
    .pass_beat_ready        (pass_beat_ready),
    .park_beat_valid        (park_beat_valid),
    .park_beat_ready        (park_beat_ready),
    .park_beat_slot         (park_beat_slot),
    .park_beat_index        (park_beat_index),
    .beat                   (beat),
    .pass_abort_drained     (pass_abort_drained),
    .park_abort_drained     (park_abort_drained),
    .park_abort_slot        (park_abort_slot)
  );

  // --------------------------------------------------------------------------
  // Stall buffer
  // --------------------------------------------------------------------------

  logic                  tags_queued;
  logic [1:0]            tag_written;
  logic [1:0][7:0]       tag_written_address;
  logic                  read_valid;
  logic [8:0]            read_slot;
  logic                  read_beat;
  logic [255:0]          read_data;
  logic [31:0]           read_strobe;
  logic [1:0]            slot_free;
  logic [1:0][8:0]       slot_free_index;
  logic [SLOT_COUNT-1:0] slot_complete;
  logic                  completion_valid;
  logic [8:0]            completion_slot;

  stall_buffer u_stall_buffer (
    .clk                 (buffer_clk),
    .rst                 (buffer_rst),
    .scan_en             (scan_en),
    .busy                (buffer_busy),
    .deciding            (deciding),
    .tags_queued         (tags_queued),
    .slot_available      (slot_available),
    .free_slot           (free_slot),
    .bank_queue_room     (bank_queue_room),
    .slot_take           (slot_take),
    .take_beats          (take_beats),
    .slots_in_use        (slots_in_use),
    .park_beat_valid     (park_beat_valid),
    .park_beat_ready     (park_beat_ready),
    .park_beat_slot      (park_beat_slot),
    .park_beat_index     (park_beat_index),
    .beat                (beat),
    .park_abort_drained  (park_abort_drained),
    .park_abort_slot     (park_abort_slot),
    .tag_written         (tag_written),
    .tag_written_address (tag_written_address),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_beat           (read_beat),
    .read_data           (read_data),
    .read_strobe         (read_strobe),
    .slot_free           (slot_free),
    .slot_free_index     (slot_free_index),
    .slot_complete       (slot_complete),
    .completion_valid    (completion_valid),
    .completion_slot     (completion_slot)
  );

  // --------------------------------------------------------------------------
  // Context tracker and release engine
  // --------------------------------------------------------------------------

  logic [N_CONTEXTS-1:0]    eligible;
  logic [N_CONTEXTS-1:0]    grant;
  entry_t                   picked;
  logic                     picked_abort;
  logic [CONTEXT_WIDTH-1:0] user_context;
  logic [27:0]              user;
  logic [GROUP_COUNT-1:0]   group_answered;
  logic [GROUP_COUNT-1:0]   group_success;
  logic                     answer_valid;
  logic [7:0]               answer_group;
  logic                     answer_success;
  logic                     issued;
  logic [CONTEXT_WIDTH-1:0] issued_context;
  logic [MARK_WIDTH-1:0]    pass_issued;
  logic                     member_done;
  logic [7:0]               member_group;
  logic [8:0]               member_slot;
  logic                     release_valid;
  issue_t                   release_head;
  logic [CONTEXT_WIDTH-1:0] release_context;
  logic                     release_pop;
  logic                     release_beat_valid;
  beat_t                    release_beat;
  logic                     release_beat_pop;

  context_tracker #(
    .N_CONTEXTS (N_CONTEXTS)
  ) u_context_tracker (
    .clk                    (tracker_clk),
    .rst                    (tracker_rst),
    .scan_en                (scan_en),
    .busy                   (tracker_busy),
    .deciding               (deciding),
    .release_pending        (release_valid),
    .lookup_stream          (lookup_stream),
    .lookup_found           (lookup_found),
    .lookup_context         (lookup_context),
    .lookup_pasid           (lookup_pasid),
    .lookup_bank_pointer    (lookup_bank_pointer),
    .context_live           (context_live),
    .free_context_available (free_context_available),
    .free_context           (free_context),
    .link_bank_room         (link_bank_room),
    .contexts_in_use        (contexts_in_use),
    .allocate               (allocate),
    .allocate_stream        (allocate_stream),
    .allocate_pasid         (allocate_pasid),
    .allocate_mark          (allocate_mark),
    .park                   (park),
    .park_context           (park_context),
    .park_bank_pointer      (park_bank_pointer),
    .decision               (decision),
    .decision_context       (decision_context),
    .eligible               (eligible),
    .grant                  (grant),
    .picked                 (picked),
    .picked_abort           (picked_abort),
    .user_context           (user_context),
    .user                   (user),
    .slot_complete          (slot_complete),
    .completion_valid       (completion_valid),
    .completion_slot        (completion_slot),
    .group_answered         (group_answered),
    .group_success          (group_success),
    .answer_valid           (answer_valid),
    .answer_group           (answer_group),
    .answer_success         (answer_success),
    .issued                 (issued),
    .issued_context         (issued_context),
    .pass_issued            (pass_issued)
  );

  release_engine #(
    .N_CONTEXTS (N_CONTEXTS)
  ) u_release_engine (
    .clk                 (release_clk),
    .rst                 (release_rst),
    .scan_en             (scan_en),
    .busy                (release_busy),
    .eligible            (eligible),
    .grant               (grant),
    .picked              (picked),
    .picked_abort        (picked_abort),
    .user_context        (user_context),
    .user                (user),
    .decision            (decision),
    .tag_queue_room      (tag_queue_room),
    .tag_written         (tag_written),
    .tag_written_address (tag_written_address),
    .tags_queued         (tags_queued),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_beat           (read_beat),
    .read_data           (read_data),
    .read_strobe         (read_strobe),
    .slot_free           (slot_free),
    .slot_free_index     (slot_free_index),
    .member_done         (member_done),
    .member_group        (member_group),
    .member_slot         (member_slot),
    .release_valid       (release_valid),
    .release_head        (release_head),
    .release_context     (release_context),
    .release_pop         (release_pop),
    .release_beat_valid  (release_beat_valid),
    .release_beat        (release_beat),
    .release_beat_pop    (release_beat_pop)
  );

  // --------------------------------------------------------------------------
  // Page-request unit
  // --------------------------------------------------------------------------

  page_request_unit u_page_request_unit (
    .clk             (page_clk),
    .port_clk        (core_clk),
    .rst             (page_rst),
    .scan_en         (scan_en),
    .busy            (page_busy),
    .deciding        (deciding),
    .page_req_valid  (page_req_valid),
    .page_req_ready  (page_req_ready),
    .page_req_page   (page_req_page),
    .page_req_group  (page_req_group),
    .page_req_pasid  (page_req_pasid),
    .page_req_stream (page_req_stream),
    .page_rsp_valid  (page_rsp_valid),
    .page_rsp_ready  (page_rsp_ready),
    .page_rsp_group  (page_rsp_group),
    .page_rsp_code   (page_rsp_code),
    .page_rsp_stream (page_rsp_stream),
    .page_rsp_pasid  (page_rsp_pasid),
    .coalesce_stream (coalesce_stream),
    .coalesce_pasid  (coalesce_pasid),
    .coalesce_page   (coalesce_page),
    .incoming_taken  (incoming_taken),
    .incoming_stream (incoming_stream),
    .incoming_pasid  (incoming_pasid),
    .join_hit        (join_hit),
    .join_group      (join_group),
    .group_available (group_available),
    .free_group      (free_group),
    .request_room    (request_room),
    .open_group      (open_group),
    .decision        (decision),
    .member_done     (member_done),
    .member_group    (member_group),
    .member_slot     (member_slot),
    .group_answered  (group_answered),
    .group_success   (group_success),
    .answer_valid    (answer_valid),
    .answer_group    (answer_group),
    .answer_success  (answer_success),
    .rsp_dropped     (rsp_dropped),
    .groups_in_use   (groups_in_use)
  );

  // --------------------------------------------------------------------------
  // Egress
  // --------------------------------------------------------------------------

  aw_t       m_axi_aw;
  beat_t     m_axi_w;
  response_t m_axi_b;
  response_t s_axi_b;

  assign m_axi_awid    = m_axi_aw.id;
  assign m_axi_awaddr  = m_axi_aw.addr;
  assign m_axi_awlen   = m_axi_aw.len;
  assign m_axi_awsize  = m_axi_aw.size;
  assign m_axi_awburst = m_axi_aw.burst;
  assign m_axi_awcache = m_axi_aw.cache;
  assign m_axi_awprot  = m_axi_aw.prot;
  assign m_axi_awqos   = m_axi_aw.qos;
  assign m_axi_wdata   = m_axi_w.data;
  assign m_axi_wstrb   = m_axi_w.strobe;
  assign m_axi_wlast   = m_axi_w.last;
  assign m_axi_b       = '{id: m_axi_bid, resp: m_axi_bresp};
  assign s_axi_bid     = s_axi_b.id;
  assign s_axi_bresp   = s_axi_b.resp;

  egress #(
    .N_CONTEXTS (N_CONTEXTS)
  ) u_egress (
    .clk                (egress_clk),
    .port_clk           (core_clk),
    .rst                (egress_rst),
    .scan_en            (scan_en),
    .busy               (egress_busy),
    .m_axi_awvalid      (m_axi_awvalid),
    .m_axi_awready      (m_axi_awready),
    .m_axi_aw           (m_axi_aw),
    .m_axi_awuser       (m_axi_awuser),
    .m_axi_wvalid       (m_axi_wvalid),
    .m_axi_wready       (m_axi_wready),
    .m_axi_w            (m_axi_w),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .m_axi_b            (m_axi_b),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_b            (s_axi_b),
    .decision           (decision),
    .pass_queue_room    (pass_queue_room),
    .pass_abort_drained (pass_abort_drained),
    .pass_beat_valid    (pass_beat_valid),
    .pass_beat_ready    (pass_beat_ready),
    .pass_beat          (beat),
    .pass_issued        (pass_issued),
    .release_valid      (release_valid),
    .release_head       (release_head),
    .release_context    (release_context),
    .release_pop        (release_pop),
    .release_beat_valid (release_beat_valid),
    .release_beat       (release_beat),
    .release_beat_pop   (release_beat_pop),
    .issued             (issued),
    .issued_context     (issued_context)
  );

endmodule
