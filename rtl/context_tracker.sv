// ============================================================================
// context_tracker.sv : stream contexts, lookup and sequence links
// ============================================================================

module context_tracker
  import fsq_pkg::*;
#(
  parameter int N_CONTEXTS = 128,
  localparam int CONTEXT_WIDTH = $clog2(N_CONTEXTS)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  output logic                     busy,
  input  logic                     deciding,
  input  logic                     release_pending,

  // Stream lookup for the decision
  input  logic [7:0]               lookup_stream,
  output logic                     lookup_found,
  output logic [CONTEXT_WIDTH-1:0] lookup_context,
  output logic [19:0]              lookup_pasid,
  output logic [1:0]               lookup_bank_pointer,
  output logic [N_CONTEXTS-1:0]    context_live,
  output logic                     free_context_available,
  output logic [CONTEXT_WIDTH-1:0] free_context,
  output logic [1:0]               link_bank_room,
  output logic [8:0]               contexts_in_use,

  // Decision cycle
  input  logic                     allocate,
  input  logic [7:0]               allocate_stream,
  input  logic [19:0]              allocate_pasid,
  input  logic [MARK_WIDTH-1:0]    allocate_mark,
  input  logic                     park,
  input  logic [CONTEXT_WIDTH-1:0] park_context,
  input  logic [1:0]               park_bank_pointer,

  // Decided write, one cycle later
  /* verilator lint_off UNUSEDSIGNAL */
  // The shared decision record is read only in part here
  input  decision_t                decision,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CONTEXT_WIDTH-1:0] decision_context,

  // Pick
  output logic [N_CONTEXTS-1:0]    eligible,
  input  logic [N_CONTEXTS-1:0]    grant,
  output entry_t                   picked,
  output logic                     picked_abort,
  input  logic [CONTEXT_WIDTH-1:0] user_context,
  output logic [27:0]              user,

  // Slot and group state
  input  logic [SLOT_COUNT-1:0]    slot_complete,
  input  logic                     completion_valid,
  input  logic [8:0]               completion_slot,
  input  logic [GROUP_COUNT-1:0]   group_answered,
  input  logic [GROUP_COUNT-1:0]   group_success,
  input  logic                     answer_valid,
  input  logic [7:0]               answer_group,
  input  logic                     answer_success,

  // Egress
  input  logic                     issued,
  input  logic [CONTEXT_WIDTH-1:0] issued_context,
  input  logic [MARK_WIDTH-1:0]    pass_issued
);

  localparam int LINK_DEPTH = 16;

  typedef struct packed {
    logic   valid;
    logic   [7:0] address;
    entry_t entry;
  } link_write_t;

  // --------------------------------------------------------------------------
  // Contexts
  // --------------------------------------------------------------------------

  logic [N_CONTEXTS-1:0]        match;
  logic [N_CONTEXTS-1:0][19:0]  pasid;
  logic [N_CONTEXTS-1:0][7:0]   stream;
  logic [N_CONTEXTS-1:0][1:0]   bank_pointer;
  entry_t                       head [N_CONTEXTS];
  logic [N_CONTEXTS-1:0]        head_success;
  logic [N_CONTEXTS-1:0][8:0]   next_slot;
  logic [N_CONTEXTS-1:0]        link_pending;
  logic [N_CONTEXTS-1:0]        link_needed;
  logic [N_CONTEXTS-1:0][8:0]   tail;
  logic [N_CONTEXTS-1:0]        tail_read;
  logic [N_CONTEXTS-1:0]        freed;
  logic [N_CONTEXTS-1:0]        housekeeping;
  logic                         joined;
  entry_t                       link_entry;
  logic                         link_complete;
  logic                         link_answered;
  logic                         link_success;
  logic                         link_ready;

  assign joined        = decision.valid && decision.parked;

  for (genvar index = 0; index < N_CONTEXTS; index++) begin : g_context
    stream_context u_context (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .deciding          (deciding),
      .candidate         (free_context_available && free_context == index),
      .allocate          (allocate && free_context == index),
      .allocate_stream   (allocate_stream),
      .allocate_pasid    (allocate_pasid),
      .allocate_mark     (allocate_mark),
      .park              (park && park_context == index),
      .park_bank_pointer (park_bank_pointer),
      .attach              (joined && decision_context == index),
      .attach_entry        (decision.entry),
      .grant             (grant[index]),
      .link_entry        (link_entry),
      .link_complete     (link_complete),
      .link_answered     (link_answered),
      .link_success      (link_success),
      .link_ready        (link_ready),
      .completion_valid  (completion_valid),
      .completion_slot   (completion_slot),
      .answer_valid      (answer_valid),
      .answer_group      (answer_group),
      .answer_success    (answer_success),
      .issued            (issued && issued_context == index),
      .pass_issued       (pass_issued),
      .lookup_stream     (lookup_stream),
      .live              (context_live[index]),
      .match             (match[index]),
      .pasid             (pasid[index]),
      .bank_pointer      (bank_pointer[index]),
      .stream            (stream[index]),
      .eligible          (eligible[index]),
      .head              (head[index]),
      .head_success      (head_success[index]),
      .next_slot         (next_slot[index]),
      .link_pending      (link_pending[index]),
      .link_needed       (link_needed[index]),
      .tail              (tail[index]),
      .tail_read         (tail_read[index]),
      .freed             (freed[index]),
      .housekeeping      (housekeeping[index])
    );
  end

  // --------------------------------------------------------------------------
  // Stream lookup; at most one valid context holds a stream
  // --------------------------------------------------------------------------

  always_comb begin
    lookup_found        = match != '0;
    lookup_context      = '0;
    lookup_pasid        = '0;
    lookup_bank_pointer = '0;
    for (int index = 0; index < N_CONTEXTS; index++) begin
      lookup_context      = lookup_context | (match[index] ? index[CONTEXT_WIDTH-1:0] : '0);
      lookup_pasid        = lookup_pasid | (match[index] ? pasid[index] : '0);
      lookup_bank_pointer = lookup_bank_pointer | (match[index] ? bank_pointer[index] : '0);
    end
  end

  // --------------------------------------------------------------------------
  // Free contexts
  // --------------------------------------------------------------------------

  logic refill_pending;
  logic allocated;

  free_pool #(
    .SIZE (N_CONTEXTS)
  ) u_free (
    .clk            (clk),
    .rst            (rst),
    .release_mask   (freed),
    .take           (allocate),
    .available      (free_context_available),
    .index          (free_context),
    .refill_pending (refill_pending)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      contexts_in_use <= 9'd0;
    end else if (allocated != (freed != '0)) begin
      contexts_in_use <= allocated ? contexts_in_use + 9'd1 : contexts_in_use - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
    end else begin
      allocated <= allocate;
    end
  end

  // --------------------------------------------------------------------------
  // Picked head
  // --------------------------------------------------------------------------

  logic picked_success;

  always_comb begin
    picked         = '0;
    picked_success = 1'b0;
    user           = '0;
    for (int index = 0; index < N_CONTEXTS; index++) begin
      picked         = picked | (grant[index] ? head[index] : '0);
      picked_success = picked_success | (grant[index] && head_success[index]);
      user           = user | ((user_context == index[CONTEXT_WIDTH-1:0]) ? {pasid[index], stream[index]} : 28'd0);
    end
  end

  assign picked_abort = picked.aborted || (!picked.follower && !picked_success);

  // --------------------------------------------------------------------------
  // Link writes: append at the old tail
  // --------------------------------------------------------------------------

  // A tail that is also the head is never read as a link, so its word is
  // not written.

  logic        append;
  logic [8:0]  append_slot;
  logic        link_read;
  logic [8:0]  link_read_slot;
  logic        repick;
  logic [8:0]  advance_slot;

  always_comb begin
    append      = 1'b0;
    append_slot = '0;
    for (int index = 0; index < N_CONTEXTS; index++) begin
      if (decision_context == index[CONTEXT_WIDTH-1:0]) begin
        append      = joined && tail_read[index];
        append_slot = tail[index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link reads: the word of the new head gives the write after it
  // --------------------------------------------------------------------------

  // A stream picked again straight away takes its new head from the link
  // word that arrives this cycle, so the next read is addressed from it.
  always_comb begin
    repick       = 1'b0;
    link_read    = 1'b0;
    advance_slot = '0;
    for (int index = 0; index < N_CONTEXTS; index++) begin
      repick       = repick | (grant[index] && link_pending[index]);
      link_read    = link_read | (grant[index] && link_needed[index]);
      advance_slot = advance_slot | (grant[index] ? next_slot[index] : '0);
    end
  end

  assign link_read_slot = repick ? link_entry.slot : advance_slot;

  // --------------------------------------------------------------------------
  // Link banks and their write queues
  // --------------------------------------------------------------------------

  // Link bank slot[1]; the ingress sends a stream's writes to the two halves
  // in turn
  /* verilator lint_off UNUSEDSIGNAL */
  // The bank bit selects the macro, not the word
  function automatic logic [7:0] link_address(logic [8:0] slot);
    return {slot[8:2], slot[0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic       read_valid_q;
  logic       read_bank_q;
  logic [1:0] bank_room;
  logic [1:0] forward_hit;
  entry_t     forward_entry [2];
  /* verilator lint_off UNUSEDSIGNAL */
  // Link bits 33:20 are spare, written as zero and never read
  logic [1:0][33:0] bank_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]       queue_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= link_read;
    end
  end

  always_ff @(posedge clk) begin
    if (link_read) begin
      read_bank_q <= link_read_slot[1];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_link_bank
    localparam int POINTER_WIDTH = $clog2(LINK_DEPTH);

    link_write_t                 queue [LINK_DEPTH];
    logic [LINK_DEPTH-1:0]       occupied;
    logic [$clog2(LINK_DEPTH):0] queue_count;
    logic [POINTER_WIDTH-1:0]    write_pointer;
    logic [POINTER_WIDTH-1:0]    read_pointer;
    link_write_t                 queue_head;
    logic                        push;
    logic                        read_here;
    logic                        write_here;
    logic                        pop;
    logic                        append_match;
    logic [LINK_DEPTH-1:0]       read_match;
    logic [LINK_DEPTH-1:0]       hits;
    logic                        consume;

    assign push       = append && append_slot[1] == bank;
    assign read_here  = link_read && link_read_slot[1] == bank;
    assign queue_head = queue[read_pointer];
    assign pop        = occupied[read_pointer] && (!read_here || !queue_head.valid);
    assign write_here = pop && queue_head.valid;

    // The pending decision may still append here
    assign bank_room[bank] = queue_count + {{POINTER_WIDTH{1'b0}}, joined} < LINK_DEPTH[$clog2(LINK_DEPTH):0];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count   <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
        occupied      <= '0;
      end else begin
        queue_count <= queue_count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        for (int position = 0; position < LINK_DEPTH; position++) begin
          if (push && write_pointer == position[POINTER_WIDTH-1:0]) begin
            occupied[position] <= 1'b1;
          end else if (pop && read_pointer == position[POINTER_WIDTH-1:0]) begin
            occupied[position] <= 1'b0;
          end
        end
      end
    end

    // An append supersedes a queued word for the same slot, so at most one
    // valid entry matches any address and the forward needs no age order.
    always_ff @(posedge clk) begin
      for (int position = 0; position < LINK_DEPTH; position++) begin
        if (push && write_pointer == position[POINTER_WIDTH-1:0]) begin
          queue[position] <= '{valid: 1'b1, address: link_address(append_slot), entry: decision.entry};
        end else if (push && queue[position].address == link_address(append_slot)) begin
          queue[position].valid <= 1'b0;
        end else if (consume && hits[position]) begin
          queue[position].valid <= 1'b0;
        end
      end
    end

    assign queue_active[bank] = occupied != '0;

    // Forward from the queue. The addresses are compared in the cycle of the
    // read, against the queue as it will stand when the data return, so that
    // only flops feed the select in the release loop.
    assign append_match = link_address(append_slot) == link_address(link_read_slot);

    always_ff @(posedge clk) begin
      if (read_here) begin
        for (int position = 0; position < LINK_DEPTH; position++) begin
          if (push && write_pointer == position[POINTER_WIDTH-1:0]) begin
            read_match[position] <= append_match;
          end else begin
            read_match[position] <= queue[position].address == link_address(link_read_slot);
          end
        end
      end
    end

    for (genvar position = 0; position < LINK_DEPTH; position++) begin : g_hit
      assign hits[position] = occupied[position] && queue[position].valid && read_match[position];
    end

    always_comb begin
      forward_entry[bank] = '0;
      for (int position = 0; position < LINK_DEPTH; position++) begin
        forward_entry[bank] = forward_entry[bank] | (hits[position] ? queue[position].entry : '0);
      end
    end

    // Each link is read once, so a forwarded word need not reach the macro
    assign forward_hit[bank] = hits != '0;
    assign consume           = read_valid_q && read_bank_q == bank && forward_hit[bank];

    sram_256x34 u_link (
      .clk          (clk),
      .enable       (read_here || write_here),
      .write_enable (write_here),
      .address      (read_here ? link_address(link_read_slot) : queue_head.address),
      .write_data   ({14'd0, queue_head.entry}),
      .read_data    (bank_word[bank])
    );
  end

  assign link_bank_room = bank_room;

  // --------------------------------------------------------------------------
  // Link word, state of its slot and group
  // --------------------------------------------------------------------------

  // The queued word and the macro word are looked up separately, so the
  // macro output meets only the final select.
  entry_t queued_entry;
  entry_t macro_entry;
  logic   forward_taken;
  logic   queued_complete;
  logic   macro_complete;
  logic   queued_answered;
  logic   macro_answered;
  logic   queued_success;
  logic   macro_success;

  assign forward_taken = forward_hit[read_bank_q];
  assign queued_entry  = forward_entry[read_bank_q];
  assign macro_entry   = bank_word[read_bank_q][$bits(entry_t)-1:0];
  assign link_entry    = forward_taken ? queued_entry : macro_entry;

  assign queued_complete = slot_complete[queued_entry.slot];
  assign macro_complete  = slot_complete[macro_entry.slot];
  assign queued_answered = group_answered[queued_entry.group];
  assign macro_answered  = group_answered[macro_entry.group];
  assign queued_success  = group_success[queued_entry.group];
  assign macro_success   = group_success[macro_entry.group];

  assign link_complete = forward_taken ? queued_complete : macro_complete;
  assign link_answered = forward_taken ? queued_answered : macro_answered;
  assign link_success  = forward_taken ? queued_success : macro_success;
  assign link_ready    = link_complete && (link_entry.follower || link_entry.aborted || link_answered);

  // Only flops feed the coarse gate: a decision or pick can happen only
  // while the ingress holds a write or some context is eligible.
  assign busy = deciding
             || decision.valid
             || eligible != '0
             || housekeeping != '0
             || completion_valid
             || answer_valid
             || release_pending
             || read_valid_q
             || queue_active != 2'b00
             || refill_pending;

endmodule
