// ============================================================================
// egress.sv : AW issue point, W order, B return with SLVERR
// ============================================================================

module egress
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

  // AXI4 master
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output aw_t                      m_axi_aw,
  output logic [27:0]              m_axi_awuser,
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output beat_t                    m_axi_w,
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  response_t                m_axi_b,

  // AXI4 slave response
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output response_t                s_axi_b,

  // Pass queue
  /* verilator lint_off UNUSEDSIGNAL */
  // The shared decision record is read only in part here
  input  decision_t                decision,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     pass_queue_room,
  input  logic                     pass_abort_drained,
  input  logic                     pass_beat_valid,
  output logic                     pass_beat_ready,
  input  beat_t                    pass_beat,
  output logic [MARK_WIDTH-1:0]    pass_issued,

  // Release pipeline
  input  logic                     release_valid,
  input  issue_t                   release_head,
  input  logic [CONTEXT_WIDTH-1:0] release_context,
  output logic                     release_pop,
  input  logic                     release_beat_valid,
  input  beat_t                    release_beat,
  output logic                     release_beat_pop,
  output logic                     issued,
  output logic [CONTEXT_WIDTH-1:0] issued_context
);

  localparam int PASS_DEPTH   = 4;
  localparam int PASS_DATA    = 2;
  localparam int ORDER_DEPTH  = 8;
  localparam int ABORT_SLOTS  = 4;
  localparam int ID_WIDTH     = 4;

  typedef struct packed {
    logic [7:0]          id;
    logic [ID_WIDTH-1:0] remaining;
  } abort_t;

  // --------------------------------------------------------------------------
  // Pass queue and pass data
  // --------------------------------------------------------------------------

  logic                          pass_push;
  logic                          pass_valid;
  issue_t                        pass_head;
  logic                          pass_pop;
  logic [$clog2(PASS_DEPTH):0]   pass_count;
  logic [2:0]                    drained;
  logic                          pass_data_full;
  logic [$clog2(PASS_DATA):0]    pass_data_count;
  logic                          pass_data_valid;
  beat_t                         pass_data_head;
  logic                          pass_data_pop;

  assign pass_push       = decision.valid && !decision.parked;
  assign pass_queue_room = pass_count + {{$clog2(PASS_DEPTH){1'b0}}, pass_push} < PASS_DEPTH[$clog2(PASS_DEPTH):0];

  fifo #(
    .WIDTH ($bits(issue_t)),
    .DEPTH (PASS_DEPTH)
  ) u_pass (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (pass_push),
    .push_data ({decision.aw, decision.pasid, decision.stream, decision.kind == KIND_PASS_ABORT}),
    .pop       (pass_pop),
    .pop_data  (pass_head),
    .not_empty (pass_valid),
    .count     (pass_count)
  );

  assign pass_data_full  = pass_data_count == PASS_DATA[$clog2(PASS_DATA):0];
  assign pass_beat_ready = !pass_data_full;

  fifo #(
    .WIDTH       ($bits(beat_t)),
    .DEPTH       (PASS_DATA),
    .ENTRY_GATES (1'b1)
  ) u_pass_data (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (pass_beat_valid && !pass_data_full),
    .push_data (pass_beat),
    .pop       (pass_data_pop),
    .pop_data  (pass_data_head),
    .not_empty (pass_data_valid),
    .count     (pass_data_count)
  );

  // --------------------------------------------------------------------------
  // Issue point
  // --------------------------------------------------------------------------

  logic [255:0]                  id_full;
  logic                          aw_room;
  logic                          order_room;
  logic                          abort_room;
  logic                          pass_ready;
  logic                          release_ready;
  logic                          prefer_release;
  logic                          issue_pass;
  logic                          issue_release;
  issue_t                        chosen;
  logic                          aw_push;
  logic                          abort_push;

  // A pass abort issues only after its last W beat has been drained
  assign pass_ready = pass_valid
                   && (pass_head.aborted ? (drained != 3'd0 && abort_room)
                                       : (aw_room && order_room && !id_full[pass_head.aw.id]));
  assign release_ready = release_valid
                      && (release_head.aborted ? abort_room
                                             : (aw_room && order_room && !id_full[release_head.aw.id]));

  assign issue_pass    = pass_ready && (!release_ready || !prefer_release);
  assign issue_release = release_ready && !issue_pass;
  assign chosen        = issue_pass ? pass_head : release_head;
  assign aw_push       = (issue_pass || issue_release) && !chosen.aborted;
  assign abort_push    = (issue_pass || issue_release) && chosen.aborted;

  assign pass_pop       = issue_pass;
  assign release_pop    = issue_release;
  assign issued         = issue_release;
  assign issued_context = release_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_release <= 1'b0;
      pass_issued    <= '0;
      drained        <= 3'd0;
    end else begin
      if (issue_pass || issue_release) begin
        prefer_release <= issue_pass;
      end
      if (issue_pass) begin
        pass_issued <= pass_issued + 1'b1;
      end
      drained <= drained
               + {2'd0, pass_abort_drained}
               - {2'd0, issue_pass && pass_head.aborted};
    end
  end

  register_slice #(
    .WIDTH      ($bits(aw_t) + 28),
    .RESET_BITS ($bits(aw_t) + 28)
  ) u_aw_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (aw_push),
    .in_ready  (aw_room),
    .in_data   ({chosen.aw, chosen.user}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_aw, m_axi_awuser})
  );

  // --------------------------------------------------------------------------
  // W in AW issue order
  // --------------------------------------------------------------------------

  logic  order_full;
  logic [$clog2(ORDER_DEPTH):0] order_count;
  logic  order_valid;
  logic  order_release;
  logic  order_pop;
  logic  w_room;
  logic  source_valid;
  beat_t source_beat;
  logic  w_push;

  assign order_full = order_count == ORDER_DEPTH[$clog2(ORDER_DEPTH):0];
  assign order_room = !order_full;

  fifo #(
    .WIDTH (1),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (aw_push),
    .push_data (issue_release),
    .pop       (order_pop),
    .pop_data  (order_release),
    .not_empty (order_valid),
    .count     (order_count)
  );

  assign source_valid     = order_release ? release_beat_valid : pass_data_valid;
  assign source_beat      = order_release ? release_beat : pass_data_head;
  assign w_push           = order_valid && source_valid && w_room;
  assign order_pop        = w_push && source_beat.last;
  assign pass_data_pop    = w_push && !order_release;
  assign release_beat_pop = w_push && order_release;

  // Only WLAST among the W payload is cleared by the reset
  register_slice #(
    .WIDTH      ($bits(beat_t)),
    .RESET_BITS (1)
  ) u_w_out (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (w_push),
    .in_ready  (w_room),
    .in_data   (source_beat),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (m_axi_w)
  );

  // --------------------------------------------------------------------------
  // Writes outstanding at the NoC, per AWID
  // --------------------------------------------------------------------------

  logic                          noc_valid;
  response_t                     noc_head;
  logic                          noc_push;
  logic [255:0][ID_WIDTH-1:0]    outstanding;
  logic [ID_WIDTH-1:0]           pass_copy;
  logic [ID_WIDTH-1:0]           release_copy;
  logic [ID_WIDTH-1:0]           abort_copy;

  logic [255:0] pass_id;
  logic [255:0] release_id;
  logic         pass_push_aw;
  logic         release_push_aw;
  logic [255:0] id_up;
  logic [255:0] id_down;

  // The shift amounts are masked by their valid bits, because the IDs come
  // from entries without reset. Both queue heads are decoded before the
  // issue choice, which then only selects, so the counters' enables stay
  // early enough for their clock gates.
  assign pass_id         = {255'd0, pass_valid} << ({8{pass_valid}} & pass_head.aw.id);
  assign release_id      = {255'd0, release_valid} << ({8{release_valid}} & release_head.aw.id);
  assign pass_push_aw    = issue_pass && !pass_head.aborted;
  assign release_push_aw = issue_release && !release_head.aborted;
  assign id_up           = ({256{pass_push_aw}} & pass_id) | ({256{release_push_aw}} & release_id);
  assign id_down         = {255'd0, noc_push} << ({8{noc_push}} & noc_head.id);

  for (genvar id = 0; id < 256; id++) begin : g_id
    logic count_up;
    logic count_down;

    assign count_up    = id_up[id];
    assign count_down  = id_down[id];
    assign id_full[id] = outstanding[id] == '1;

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding[id] <= '0;
      end else if (count_up != count_down) begin
        outstanding[id] <= count_up ? outstanding[id] + 1'b1 : outstanding[id] - 1'b1;
      end
    end
  end

  // The count is looked up for both queue heads, and the issue choice
  // selects only the result, to keep the 256-way select behind the
  // arbitration off the abort table's path. A NoC response of the same AWID
  // in this cycle is already behind the abort.
  assign pass_copy    = outstanding[pass_head.aw.id]
                      - {{(ID_WIDTH-1){1'b0}}, noc_push && noc_head.id == pass_head.aw.id};
  assign release_copy = outstanding[release_head.aw.id]
                      - {{(ID_WIDTH-1){1'b0}}, noc_push && noc_head.id == release_head.aw.id};
  assign abort_copy   = issue_pass ? pass_copy : release_copy;

  // --------------------------------------------------------------------------
  // Aborts waiting for their turn on B, oldest first
  // --------------------------------------------------------------------------

  logic [ABORT_SLOTS-1:0] abort_valid;
  abort_t                 abort_entry [ABORT_SLOTS];
  logic [ABORT_SLOTS-1:0] abort_zero;
  logic                   zero_found;
  logic [$clog2(ABORT_SLOTS)-1:0] zero_index;
  logic                   b_room;
  logic                   b_push;
  response_t              b_push_data;
  logic [ABORT_SLOTS-1:0] next_valid;
  abort_t                 next_entry [ABORT_SLOTS];
  abort_t                 counted_entry [ABORT_SLOTS];
  abort_t                 shifted_entry [ABORT_SLOTS];
  logic [ABORT_SLOTS-1:0] shifted_valid;
  logic [$clog2(ABORT_SLOTS):0] fill;

  assign abort_room = !abort_valid[ABORT_SLOTS-1];

  for (genvar slot = 0; slot < ABORT_SLOTS; slot++) begin : g_abort_zero
    assign abort_zero[slot] = abort_valid[slot] && abort_entry[slot].remaining == '0;
  end

  lowest_one #(
    .WIDTH (ABORT_SLOTS)
  ) u_zero (
    .bits  (abort_zero),
    .found (zero_found),
    .index (zero_index)
  );

  // A zero-count abort goes first, so a NoC response never passes it
  assign noc_push = noc_valid && !zero_found && b_room;

  always_comb begin
    if (zero_found) begin
      b_push      = b_room;
      b_push_data = '{id: abort_entry[zero_index].id, resp: RESP_SLVERR};
    end else begin
      b_push      = noc_push;
      b_push_data = noc_head;
    end
  end

  always_comb begin
    for (int slot = 0; slot < ABORT_SLOTS; slot++) begin
      counted_entry[slot] = abort_entry[slot];
      if (noc_push && abort_entry[slot].id == noc_head.id && abort_entry[slot].remaining != '0) begin
        counted_entry[slot].remaining = abort_entry[slot].remaining - 1'b1;
      end
    end

    for (int slot = 0; slot < ABORT_SLOTS; slot++) begin
      shifted_valid[slot] = abort_valid[slot];
      shifted_entry[slot] = counted_entry[slot];
      if (zero_found && b_room && slot >= zero_index) begin
        if (slot + 1 < ABORT_SLOTS) begin
          shifted_valid[slot] = abort_valid[(slot + 1) % ABORT_SLOTS];
          shifted_entry[slot] = counted_entry[(slot + 1) % ABORT_SLOTS];
        end else begin
          shifted_valid[slot] = 1'b0;
        end
      end
    end

    fill = '0;
    for (int slot = 0; slot < ABORT_SLOTS; slot++) begin
      fill = fill + {{$clog2(ABORT_SLOTS){1'b0}}, shifted_valid[slot]};
    end

    next_valid = shifted_valid;
    next_entry = shifted_entry;
    if (abort_push) begin
      for (int slot = 0; slot < ABORT_SLOTS; slot++) begin
        if (fill == slot[$clog2(ABORT_SLOTS):0]) begin
          next_valid[slot] = 1'b1;
          next_entry[slot] = '{id: chosen.aw.id, remaining: abort_copy};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_valid <= '0;
    end else begin
      abort_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ABORT_SLOTS; slot++) begin
      if (next_valid[slot]) begin
        abort_entry[slot] <= next_entry[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // B return
  // --------------------------------------------------------------------------

  register_slice #(
    .WIDTH ($bits(response_t))
  ) u_b_in (
    .clk       (port_clk),
    .rst       (rst),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   (m_axi_b),
    .out_valid (noc_valid),
    .out_ready (noc_push),
    .out_data  (noc_head)
  );

  register_slice #(
    .WIDTH      ($bits(response_t)),
    .RESET_BITS ($bits(response_t))
  ) u_b (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (b_push),
    .in_ready  (b_room),
    .in_data   (b_push_data),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  (s_axi_b)
  );

  // The NoC response slice runs ahead of the gate, so its valid opens the
  // gate in the cycle after the handshake.
  assign busy = pass_push
             || pass_valid
             || pass_abort_drained
             || drained != 3'd0
             || pass_beat_valid
             || pass_data_valid
             || release_valid
             || release_beat_valid
             || m_axi_awvalid
             || m_axi_wvalid
             || order_valid
             || noc_valid
             || abort_valid != '0
             || s_axi_bvalid;

endmodule
