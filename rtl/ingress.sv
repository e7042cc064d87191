// ============================================================================
// ingress.sv : AXI4 slave, TLB pairing, park or pass decision
// ============================================================================

module ingress
  import fsq_pkg::*;
#(
  parameter int N_CONTEXTS = 128,
  localparam int CONTEXT_WIDTH = $clog2(N_CONTEXTS)
) (
  input  logic                     clk,
  input  logic                     port_clk,
  input  logic                     rst,
  input  logic                     scan_en,
  output logic                     busy,
  output logic                     deciding,

  // AXI4 slave write address and data
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  aw_t                      s_axi_aw,
  input  logic [15:0]              s_axi_awuser,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  beat_t                    s_axi_w,

  // TLB link
  output logic                     tlb_req_valid,
  input  logic                     tlb_req_ready,
  output logic [35:0]              tlb_req_page,
  output logic [15:0]              tlb_req_user,
  input  logic                     tlb_rsp_valid,
  output logic                     tlb_rsp_ready,
  input  logic [7:0]               tlb_rsp_stream,
  input  logic [19:0]              tlb_rsp_pasid,
  input  logic                     tlb_rsp_fault,

  // Stream lookup in the tracker
  output logic [7:0]               lookup_stream,
  input  logic                     lookup_found,
  input  logic [CONTEXT_WIDTH-1:0] lookup_context,
  input  logic [19:0]              lookup_pasid,
  input  logic [1:0]               lookup_bank_pointer,
  input  logic [N_CONTEXTS-1:0]    context_live,
  input  logic                     free_context_available,
  input  logic [CONTEXT_WIDTH-1:0] free_context,
  input  logic [255:0]             stall_enable,

  // Resources
  input  logic [3:0]               slot_available,
  input  logic [3:0][6:0]          free_slot,
  input  logic [3:0]               bank_queue_room,
  input  logic [1:0]               tag_queue_room,
  input  logic [1:0]               link_bank_room,
  input  logic                     pass_queue_room,
  output logic [7:0]               coalesce_stream,
  output logic [19:0]              coalesce_pasid,
  output logic [35:0]              coalesce_page,
  output logic                     incoming_taken,
  output logic [7:0]               incoming_stream,
  output logic [19:0]              incoming_pasid,
  input  logic                     join_hit,
  input  logic [7:0]               join_group,
  input  logic                     group_available,
  input  logic [7:0]               free_group,
  input  logic                     request_room,

  // Decision, in its own cycle
  output logic                     allocate,
  output logic                     open_group,
  output logic [3:0]               slot_take,
  output logic [1:0]               take_beats,
  output logic                     park,
  output logic [CONTEXT_WIDTH-1:0] park_context,
  output logic [1:0]               park_bank_pointer,
  output logic [7:0]               allocate_stream,
  output logic [19:0]              allocate_pasid,
  output logic [MARK_WIDTH-1:0]    allocate_mark,

  // Decision, registered
  output decision_t                decision,
  output logic [CONTEXT_WIDTH-1:0] decision_context,

  // W beats by route
  output logic                     pass_beat_valid,
  input  logic                     pass_beat_ready,
  output logic                     park_beat_valid,
  input  logic [3:0]               park_beat_ready,
  output logic [8:0]               park_beat_slot,
  output logic                     park_beat_index,
  output beat_t                    beat,
  output logic                     pass_abort_drained,
  output logic                     park_abort_drained,
  output logic [8:0]               park_abort_slot
);

  localparam int AW_DEPTH    = 4;
  localparam int ROUTE_DEPTH = 8;

  typedef enum logic [1:0] {
    ROUTE_PASS       = 2'd0,
    ROUTE_PARK       = 2'd1,
    ROUTE_DRAIN_PASS = 2'd2,
    ROUTE_DRAIN_PARK = 2'd3
  } route_kind_t;

  typedef struct packed {
    route_kind_t kind;
    logic [8:0]  slot;
  } route_t;

  typedef struct packed {
    aw_t  aw;
    logic supported;
  } pending_t;

  typedef struct packed {
    logic [7:0]  stream;
    logic [19:0] pasid;
    logic        fault;
  } translation_t;

  // --------------------------------------------------------------------------
  // Write address slice, TLB request and pairing FIFO
  // --------------------------------------------------------------------------

  logic            aw_valid;
  logic            aw_ready;
  aw_t             aw_head;
  logic [15:0]     aw_user;
  logic            aw_accept;
  logic            supported;
  logic [5:0]      aligned_offset;
  logic [6:0]      burst_end;
  logic            tlb_slot_ready;
  logic            pending_full;
  logic [$clog2(AW_DEPTH):0] pending_count;
  logic            pending_valid;
  pending_t        pending_head;
  logic            pending_pop;

  register_slice #(
    .WIDTH ($bits(aw_t) + 16)
  ) u_aw_slice (
    .clk       (port_clk),
    .rst       (rst),
    .in_valid  (s_axi_awvalid),
    .in_ready  (s_axi_awready),
    .in_data   ({s_axi_aw, s_axi_awuser}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_head, aw_user})
  );

  // Supported burst: INCR, one or two beats, at most 32 bytes a beat, one line
  assign aligned_offset = aw_head.addr[5:0] & ~((6'd1 << aw_head.size) - 6'd1);
  assign burst_end      = {1'b0, aligned_offset} + ({6'd0, 1'b1} + {6'd0, aw_head.len[0]} << aw_head.size);
  assign supported      = aw_head.burst == 2'd1
                       && aw_head.len[7:1] == 7'd0
                       && aw_head.size <= 3'd5
                       && burst_end <= 7'd64;

  assign pending_full = pending_count == AW_DEPTH[$clog2(AW_DEPTH):0];
  assign aw_accept = aw_valid && !pending_full && tlb_slot_ready;
  assign aw_ready  = !pending_full && tlb_slot_ready;

  register_slice #(
    .WIDTH      (52),
    .RESET_BITS (52)
  ) u_tlb_request (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (aw_accept),
    .in_ready  (tlb_slot_ready),
    .in_data   ({aw_head.addr[47:12], aw_user}),
    .out_valid (tlb_req_valid),
    .out_ready (tlb_req_ready),
    .out_data  ({tlb_req_page, tlb_req_user})
  );

  fifo #(
    .WIDTH ($bits(pending_t)),
    .DEPTH (AW_DEPTH)
  ) u_pending (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (aw_accept),
    .push_data ({aw_head, supported}),
    .pop       (pending_pop),
    .pop_data  (pending_head),
    .not_empty (pending_valid),
    .count     (pending_count)
  );

  // --------------------------------------------------------------------------
  // TLB response and stream lookup
  // --------------------------------------------------------------------------

  logic            translation_valid;
  translation_t    translation;
  logic            lookup_valid;
  logic            decide_free;

  register_slice #(
    .WIDTH ($bits(translation_t))
  ) u_tlb_response (
    .clk       (port_clk),
    .rst       (rst),
    .in_valid  (tlb_rsp_valid),
    .in_ready  (tlb_rsp_ready),
    .in_data   ({tlb_rsp_stream, tlb_rsp_pasid, tlb_rsp_fault}),
    .out_valid (translation_valid),
    .out_ready (pending_pop),
    .out_data  (translation)
  );

  assign lookup_stream = translation.stream;
  assign lookup_valid  = translation_valid && pending_valid;
  assign pending_pop   = lookup_valid && decide_free;

  // --------------------------------------------------------------------------
  // Decision register
  // --------------------------------------------------------------------------

  logic                     decide_valid;
  pending_t                 decide_write;
  translation_t             decide_translation;
  logic                     decide_live;
  logic [CONTEXT_WIDTH-1:0] decide_context;
  logic                     decide_pasid_match;
  logic [1:0]               decide_pointer;
  logic                     decide_stall;
  logic [7:0]               stall_stream;
  logic                     decided;

  logic                     follows;
  logic                     live;
  logic                     pasid_match;
  logic                     stall_on;
  logic                     abort_kind;
  kind_t                    kind;
  logic                     parked;
  logic                     need_context;
  logic                     need_group;
  logic [1:0]               global_pointer;
  logic [1:0]               start_bank;
  logic [3:0]               bank_ok;
  logic                     slot_ok;
  logic                     link_ok;
  logic [1:0]               pointer_bank;
  logic [1:0]               chosen_bank;
  logic                     run_ahead;
  logic [1:0]               recent_half;
  logic                     resources_ok;
  logic                     route_room;
  logic [MARK_WIDTH-1:0]    pass_count;

  assign decide_free = !decide_valid || decided;
  assign deciding    = decide_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else if (decide_free) begin
      decide_valid <= lookup_valid;
    end
  end

  // The lookup cannot see a write parked in this same cycle, so a write of
  // that stream takes its context, PASID and bank pointer from the decision.
  assign follows = decided && parked && decide_translation.stream == translation.stream;

  always_ff @(posedge clk) begin
    if (pending_pop) begin
      decide_write       <= pending_head;
      decide_translation <= translation;
      decide_live        <= follows || lookup_found;
      decide_context     <= follows ? park_context : lookup_context;
      decide_pasid_match <= follows ? decide_translation.pasid == translation.pasid
                                    : lookup_pasid == translation.pasid;
      decide_pointer     <= follows ? park_bank_pointer : lookup_bank_pointer;
    end
  end

  // The stall enable is sampled every cycle, so a held write sees a change.
  // The stream is kept a second time for this lookup alone, because the
  // 256-way select would otherwise load the decision's stream flops.
  always_ff @(posedge clk) begin
    if (pending_pop) begin
      stall_stream <= translation.stream;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_pop) begin
      decide_stall <= stall_enable[translation.stream];
    end else begin
      decide_stall <= stall_enable[stall_stream];
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  // A context seen by the lookup may have freed since
  assign live        = decide_live && context_live[decide_context];
  assign pasid_match = decide_pasid_match;

  assign stall_on   = decide_stall;
  assign abort_kind = !decide_write.supported || (decide_translation.fault && !stall_on);

  always_comb begin
    if (abort_kind) begin
      kind = live ? KIND_PARK_ABORT : KIND_PASS_ABORT;
    end else if (decide_translation.fault) begin
      kind = KIND_PARK;
    end else begin
      kind = live ? KIND_FOLLOWER : KIND_PASS;
    end
  end

  assign parked       = kind == KIND_PARK || kind == KIND_PARK_ABORT || kind == KIND_FOLLOWER;
  assign need_context = kind == KIND_PARK && !live;
  assign need_group   = kind == KIND_PARK && !join_hit;

  // Banks in the order 0, 2, 1, 3, so that successive writes change half
  function automatic logic [1:0] next_bank(logic [1:0] bank);
    return {!bank[1], bank[0] ^ bank[1]};
  endfunction

  // Bank: the stream's pointer first, then the other bank of its half, then
  // the other half. The link of a slot lives in link bank slot[1], so while
  // a stream's writes alternate halves its link writes and reads alternate
  // link banks, and the tag bank (slot[0]) stays free to follow tag room.
  // A half that the last two parked writes took gives way to the other one.
  assign pointer_bank = live ? decide_pointer : global_pointer;
  assign run_ahead    = recent_half == {2{pointer_bank[1]}};
  assign start_bank   = pointer_bank ^ {run_ahead, 1'b0};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_ok
    assign bank_ok[bank] = slot_available[bank] && bank_queue_room[bank] && tag_queue_room[bank % 2];
  end

  always_comb begin
    slot_ok     = 1'b0;
    chosen_bank = start_bank;
    for (int step = 3; step >= 0; step--) begin
      if (bank_ok[start_bank ^ step[1:0]]) begin
        slot_ok     = 1'b1;
        chosen_bank = start_bank ^ step[1:0];
      end
    end
  end

  // A parked write appends its link in the link bank of the stream's tail,
  // which is the half the stream's pointer does not name
  assign link_ok = !decide_live || link_bank_room[!decide_pointer[1]];

  always_comb begin
    if (parked) begin
      resources_ok = slot_ok
                  && link_ok
                  && (!need_context || free_context_available)
                  && (!need_group || (group_available && request_room));
    end else begin
      resources_ok = pass_queue_room;
    end
  end

  // A live stream with another PASID holds AW until its context frees
  assign decided = decide_valid
                && !(live && !pasid_match)
                && route_room
                && resources_ok;

  assign allocate          = decided && need_context;
  assign open_group        = decided && need_group;
  assign park              = decided && parked;
  assign park_context      = need_context ? free_context : decide_context;
  assign park_bank_pointer = next_bank(chosen_bank);
  assign allocate_stream   = decide_translation.stream;
  assign allocate_pasid    = decide_translation.pasid;
  assign allocate_mark     = pass_count;
  assign coalesce_stream   = decide_translation.stream;
  assign coalesce_pasid    = decide_translation.pasid;
  assign incoming_taken    = pending_pop;
  assign incoming_stream   = translation.stream;
  assign incoming_pasid    = translation.pasid;
  assign coalesce_page     = decide_write.aw.addr[47:12];

  for (genvar bank = 0; bank < 4; bank++) begin : g_take
    assign slot_take[bank] = decided && parked && chosen_bank == bank;
  end

  // Beats that the write will leave in its data bank. A parked abort drains
  // its beats, and the select uses flops alone to keep the bank choice short.
  assign take_beats = abort_kind ? 2'd0 : {decide_write.aw.len[0], !decide_write.aw.len[0]};

  // New contexts start on the bank after the last one given out
  always_ff @(posedge clk) begin
    if (rst) begin
      global_pointer <= 2'd0;
      pass_count     <= '0;
      recent_half    <= 2'b01;
    end else begin
      if (park) begin
        recent_half <= {recent_half[0], chosen_bank[1]};
      end
      if (allocate) begin
        global_pointer <= next_bank(chosen_bank);
      end
      if (decided && !parked) begin
        pass_count <= pass_count + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Decision event
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (decided) begin
      decision.kind            <= kind;
      decision.aw              <= decide_write.aw;
      decision.stream          <= decide_translation.stream;
      decision.pasid           <= decide_translation.pasid;
      decision.fault           <= decide_translation.fault;
      decision.parked          <= parked;
      decision.open            <= need_group;
      decision.entry.slot      <= {free_slot[chosen_bank], chosen_bank};
      decision.entry.group     <= need_group ? free_group : join_group;
      decision.entry.follower  <= kind == KIND_FOLLOWER;
      decision.entry.aborted     <= kind == KIND_PARK_ABORT;
      decision.entry.two_beats <= decide_write.aw.len[0];
      decision_context         <= park_context;
    end
    if (rst) begin
      decision.valid <= 1'b0;
    end else begin
      decision.valid <= decided;
    end
  end

  // --------------------------------------------------------------------------
  // W routes
  // --------------------------------------------------------------------------

  route_t          route_push;
  logic            route_valid;
  route_t          route_head;
  logic            route_pop;
  logic [$clog2(ROUTE_DEPTH):0] route_count;
  logic            w_valid;
  logic            w_ready;
  beat_t           w_head;
  logic            beat_index;
  logic            beat_taken;

  always_comb begin
    route_push.slot = decision.entry.slot;
    case (decision.kind)
      KIND_PASS_ABORT: route_push.kind = ROUTE_DRAIN_PASS;
      KIND_PARK_ABORT: route_push.kind = ROUTE_DRAIN_PARK;
      KIND_PARK:       route_push.kind = ROUTE_PARK;
      KIND_FOLLOWER:   route_push.kind = ROUTE_PARK;
      default:         route_push.kind = ROUTE_PASS;
    endcase
  end

  // The registered decision still has to enter the FIFO
  assign route_room = route_count + {{$clog2(ROUTE_DEPTH){1'b0}}, decision.valid} < ROUTE_DEPTH[$clog2(ROUTE_DEPTH):0];

  fifo #(
    .WIDTH ($bits(route_t)),
    .DEPTH (ROUTE_DEPTH)
  ) u_route (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (decision.valid),
    .push_data (route_push),
    .pop       (route_pop),
    .pop_data  (route_head),
    .not_empty (route_valid),
    .count     (route_count)
  );

  register_slice #(
    .WIDTH ($bits(beat_t))
  ) u_w_slice (
    .clk       (port_clk),
    .rst       (rst),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   (s_axi_w),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  (w_head)
  );

  // W beats wait until the route of their write exists
  always_comb begin
    case (route_head.kind)
      ROUTE_PASS: w_ready = route_valid && pass_beat_ready;
      ROUTE_PARK: w_ready = route_valid && park_beat_ready[route_head.slot[1:0]];
      default:    w_ready = route_valid;
    endcase
  end

  assign beat_taken         = w_valid && w_ready;
  assign route_pop          = beat_taken && w_head.last;
  assign beat               = w_head;
  assign pass_beat_valid    = w_valid && route_valid && route_head.kind == ROUTE_PASS;
  assign park_beat_valid    = w_valid && route_valid && route_head.kind == ROUTE_PARK;
  assign park_beat_slot     = route_head.slot;
  assign park_beat_index    = beat_index;
  assign pass_abort_drained = route_pop && route_head.kind == ROUTE_DRAIN_PASS;
  assign park_abort_drained = route_pop && route_head.kind == ROUTE_DRAIN_PARK;
  assign park_abort_slot    = route_head.slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 1'b0;
    end else if (beat_taken) begin
      beat_index <= !w_head.last;
    end
  end

  // --------------------------------------------------------------------------
  // Activity for the unit clock gate
  // --------------------------------------------------------------------------

  // The port slices are clocked ahead of the gate, so a transfer is seen
  // here one cycle after its handshake, as the slice's valid.
  assign busy = aw_valid
             || w_valid
             || tlb_req_valid
             || pending_valid
             || translation_valid
             || decide_valid
             || decision.valid
             || route_valid;

endmodule
