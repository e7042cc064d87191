// ============================================================================
// bench_pkg.sv : testbench types, settings and mailboxes
// ============================================================================

`timescale 1ns / 1ps

package bench_pkg;

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_EXOKAY = 2'd1;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;

  localparam logic [3:0] CODE_SUCCESS = 4'd0;
  localparam logic [3:0] CODE_INVALID = 4'd1;
  localparam logic [3:0] CODE_FAILURE = 4'd15;

  localparam logic [9:0] ADDR_STALL_EN    = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h008;
  localparam logic [9:0] ADDR_DROPPED     = 10'h009;
  localparam logic [9:0] ADDR_FAULT_COUNT = 10'h100;

  localparam int SLOTS          = 512;
  localparam int GROUP_NUMBERS  = 256;
  localparam int RECENT_GROUPS  = 16;
  localparam int COUNTER_MAX    = 16'hFFFF;
  localparam int CONTEXTS_LEAST = 40;
  localparam int CONTEXTS_MOST  = 144;

  // outcome of a write at its decision
  typedef enum int {
    PENDING,
    FORWARD,
    ABORT,
    GROUP
  } outcome_t;

  // ==========================================================================
  // Page group
  // ==========================================================================

  typedef class write_item;

  // A placeholder stands for a group that a write may have opened after a
  // page response that it may or may not have been decided before. It is
  // settled by the page requests that follow.
  class page_group;
    int          ordinal;
    int          order;
    bit          placeholder;
    bit          certain;
    write_item   opener;
    page_group   base;
    write_item   member_list [$];
    logic [7:0]  stream;
    logic [19:0] pasid;
    logic [35:0] page;
    bit          requested;
    logic [8:0]  index;
    bit          answered;
    logic [3:0]  code;
    int          open_cycle;
    int          request_cycle;
    int          answer_cycle;
    int          members;

    function new();
      ordinal = -1;
      order = -1;
      placeholder = 0;
      certain = 0;
      opener = null;
      base = null;
      stream = '0;
      pasid = '0;
      page = '0;
      requested = 0;
      index = '0;
      answered = 0;
      code = '0;
      open_cycle = -1;
      request_cycle = -1;
      answer_cycle = -1;
      members = 0;
    endfunction

    function bit success();
      return answered && code == CODE_SUCCESS;
    endfunction

  endclass

  // ==========================================================================
  // Write
  // ==========================================================================

  class write_item;
    int           tag;
    logic [7:0]   id;
    logic [47:0]  addr;
    logic [7:0]   len;
    logic [2:0]   size;
    logic [1:0]   burst;
    logic [3:0]   cache;
    logic [2:0]   prot;
    logic [3:0]   qos;
    logic [255:0] data [$];
    logic [31:0]  strb [$];

    // TLB answer
    logic [7:0]   stream;
    logic [19:0]  pasid;
    logic         fault;

    // stimulus timing, in core cycles
    int           aw_delay;
    int           w_delay;
    int           noc_delay;

    // filled in by the reference model
    bit           accepted;
    bit           taken;
    bit           proven;
    bit           presented;
    bit           egressed;
    bit           noc_done;
    bit           b_done;
    outcome_t     outcome;
    page_group    group;
    page_group    maybe;
    page_group    earlier;
    logic [255:0] data_in [$];
    logic [31:0]  strb_in [$];
    int           beats_out;
    logic [1:0]   noc_resp;
    logic [1:0]   b_resp;
    int           accept_cycle;
    int           take_cycle;
    int           take_index;
    int           last_w_cycle;
    int           egress_cycle;
    int           noc_cycle;
    int           b_cycle;

    function new();
      tag = -1;
      id = '0;
      addr = '0;
      len = '0;
      size = 3'd5;
      burst = BURST_INCR;
      cache = '0;
      prot = '0;
      qos = '0;
      stream = '0;
      pasid = '0;
      fault = 0;
      aw_delay = 0;
      w_delay = 0;
      noc_delay = -1;
      accepted = 0;
      taken = 0;
      proven = 0;
      presented = 0;
      egressed = 0;
      noc_done = 0;
      b_done = 0;
      outcome = PENDING;
      group = null;
      maybe = null;
      earlier = null;
      beats_out = 0;
      noc_resp = RESP_OKAY;
      b_resp = RESP_OKAY;
      accept_cycle = -1;
      take_cycle = -1;
      take_index = -1;
      last_w_cycle = -1;
      egress_cycle = -1;
      noc_cycle = -1;
      b_cycle = -1;
    endfunction

    function bit supported();
      int bytes;
      bytes = 1 << size;
      if (burst != BURST_INCR || len > 1 || size > 5) begin
        return 0;
      end
      return (int'(addr[5:0]) & ~(bytes - 1)) + (int'(len) + 1) * bytes <= 64;
    endfunction

    function bit will_forward();
      return outcome == FORWARD || (outcome == GROUP && group.success());
    endfunction

    function bit will_abort();
      return outcome == ABORT || (outcome == GROUP && group.answered && group.code != CODE_SUCCESS);
    endfunction

    function string describe();
      return $sformatf("write %0d (stream %0d, id %0h, addr %h, len %0d)", tag, stream, id, addr, len);
    endfunction
  endclass

  typedef write_item write_item_queue_t [$];

  // ==========================================================================
  // Page response and register transfer
  // ==========================================================================

  class page_answer;
    logic [8:0]  group;
    logic [35:0] page;
    logic [3:0]  code;
    logic [7:0]  stream;
    logic [19:0] pasid;
    int          due;
    int          handshake_cycle;
    bit          done;

    function new();
      group = '0;
      page = '0;
      code = '0;
      stream = '0;
      pasid = '0;
      due = 0;
      handshake_cycle = -1;
      done = 0;
    endfunction
  endclass

  class register_transfer;
    bit          write;
    logic [9:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          done;
    int          cuts;
    real         request_time;
    real         ack_time;

    function new();
      write = 0;
      addr = '0;
      wdata = '0;
      rdata = '0;
      done = 0;
      cuts = 0;
      request_time = 0.0;
      ack_time = 0.0;
    endfunction
  endclass

  // ==========================================================================
  // Mailboxes
  // ==========================================================================

  write_item        item_by_tag [int];
  write_item        dma_queue [$];
  page_answer       answer_queue [$];
  register_transfer register_queue [$];
  int               next_tag = 0;

  // Automatic page responses keep clear of lookups of their own page, so
  // that only the directed race test meets a response in flight with a write
  // that could still join its group. A response waits this long after such a
  // lookup was taken, and eight times as long while such a write is not known
  // decided. Neither side starts to offer while the other does. A lookup that
  // the design has held for the guard time stops holding responses back,
  // because the response may be what releases it.
  // Clearing software_join_guard turns the guard off on both sides, so that
  // answers leave when due while lookups of their page go on, and the
  // reference model settles each race from what follows.
  localparam int    JOIN_GUARD_CYCLES = 8;

  int               lookup_taken [longint];
  int               unproven_faults [longint];
  longint           lookup_offered = -1;
  int               lookup_offered_cycle = 0;
  longint           answer_offered = -1;

  function automatic longint page_key(logic [7:0] stream, logic [35:0] page);
    return longint'({stream, page});
  endfunction

  // ==========================================================================
  // Settings of the bench models
  // ==========================================================================

  // DMA cluster
  int dma_aw_gap_pct  = 0;
  int dma_w_gap_pct   = 0;
  int dma_w_lead      = 0;
  int dma_bready_pct  = 100;
  bit break_awid_rule = 0;

  // TLB
  int tlb_req_ready_pct = 100;
  int tlb_latency_min   = 1;
  int tlb_latency_max   = 1;
  bit tlb_pause         = 0;

  // software
  int page_req_ready_pct   = 100;
  bit software_auto        = 0;
  bit software_join_guard  = 1;
  int software_delay_min   = 8;
  int software_delay_max   = 8;
  int software_invalid_pct = 0;
  int software_failure_pct = 0;

  // NoC
  int noc_awready_pct = 100;
  int noc_wready_pct  = 100;
  bit noc_aw_hold     = 0;
  bit noc_b_hold      = 0;
  int noc_delay_min   = 2;
  int noc_delay_max   = 2;
  int noc_error_pct   = 0;

  // register requester
  bit          requester_holds_in_reset = 0;
  bit          requester_retargets      = 0;
  logic [9:0]  retarget_addr            = '0;
  logic [31:0] retarget_wdata           = '0;
  bit          requester_back_to_back   = 0;

  function automatic void default_settings();
    dma_aw_gap_pct = 0;
    dma_w_gap_pct = 0;
    dma_w_lead = 0;
    dma_bready_pct = 100;
    tlb_req_ready_pct = 100;
    tlb_latency_min = 1;
    tlb_latency_max = 1;
    tlb_pause = 0;
    page_req_ready_pct = 100;
    software_auto = 0;
    software_join_guard = 1;
    software_delay_min = 8;
    software_delay_max = 8;
    software_invalid_pct = 0;
    software_failure_pct = 0;
    noc_awready_pct = 100;
    noc_wready_pct = 100;
    noc_aw_hold = 0;
    noc_b_hold = 0;
    noc_delay_min = 2;
    noc_delay_max = 2;
    noc_error_pct = 0;
    requester_holds_in_reset = 0;
    requester_retargets = 0;
    requester_back_to_back = 0;
  endfunction

  // ==========================================================================
  // Random draws of the bench models
  // ==========================================================================

  // Every model draws from a generator of its own, seeded from the run's
  // seed. Models that act on one clock edge then get the same values in
  // whatever order the simulator runs them, so the RTL and every netlist see
  // the same stimulus from one seed.
  class draw_source;
    local longint unsigned state;

    function new(int seed, int stream);
      longint unsigned mixed;
      mixed = {32'(seed), 32'(stream)} + 64'h9E37_79B9_7F4A_7C15;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      state = mixed ^ (mixed >> 31);
      if (state == 0) begin
        state = 64'h9E37_79B9_7F4A_7C15;
      end
    endfunction

    // xorshift64*
    function int unsigned word();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(word() % 100) < percent;
    endfunction
  endclass

  function automatic int run_seed();
    int seed;
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    return seed;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

endpackage
