// ============================================================================
// stream_context.sv : one stream context of the tracker
// ============================================================================

module stream_context
  import fsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Decision cycle
  input  logic                   deciding,
  input  logic                   candidate,
  input  logic                   allocate,
  input  logic [7:0]             allocate_stream,
  input  logic [19:0]            allocate_pasid,
  input  logic [MARK_WIDTH-1:0]  allocate_mark,
  input  logic                   park,
  input  logic [1:0]             park_bank_pointer,

  // Decided write, one cycle later
  input  logic                   attach,
  input  entry_t                 attach_entry,

  // Pick and the link word of the write after the new head
  input  logic                   grant,
  input  entry_t                 link_entry,
  input  logic                   link_complete,
  input  logic                   link_answered,
  input  logic                   link_success,
  input  logic                   link_ready,

  // Broadcasts
  input  logic                   completion_valid,
  input  logic [8:0]             completion_slot,
  input  logic                   answer_valid,
  input  logic [7:0]             answer_group,
  input  logic                   answer_success,
  input  logic                   issued,
  input  logic [MARK_WIDTH-1:0]  pass_issued,
  input  logic [7:0]             lookup_stream,

  // State seen by the lookup, the pick and the link port
  output logic                   live,
  output logic                   match,
  output logic [19:0]            pasid,
  output logic [1:0]             bank_pointer,
  output logic [7:0]             stream,
  output logic                   eligible,
  output entry_t                 head,
  output logic                   head_success,
  output logic [8:0]             next_slot,
  output logic                   link_pending,
  output logic                   link_needed,
  output logic [8:0]             tail,
  output logic                   tail_read,
  output logic                   freed,
  output logic                   housekeeping
);

  logic                    valid;
  logic [MARK_WIDTH-1:0]   mark;
  logic                    mark_passed;
  logic [COUNT_WIDTH-1:0]  count;
  logic [FLIGHT_WIDTH-1:0] in_flight;
  logic                    dying;
  logic                    head_complete;
  logic                    head_answered;
  entry_t                  next;
  logic                    next_complete;
  logic                    next_answered;
  logic                    next_success;
  logic                    link_pending_q;

  // --------------------------------------------------------------------------
  // Chain length
  // --------------------------------------------------------------------------

  logic count_zero;
  logic count_one;
  logic count_two;
  logic count_three;
  logic next_held;

  assign count_zero  = count == '0;
  assign count_one   = count == COUNT_WIDTH'(1);
  assign count_two   = count == COUNT_WIDTH'(2);
  assign count_three = !count_zero && !count_one && !count_two;
  assign next_held   = !count_zero && !count_one && !link_pending;

  // --------------------------------------------------------------------------
  // Broadcast hits on head and next
  // --------------------------------------------------------------------------

  logic completion_head;
  logic completion_next;
  logic answer_head;
  logic answer_next;
  logic head_complete_now;
  logic head_answered_now;
  logic head_success_now;
  logic next_complete_now;
  logic next_answered_now;
  logic next_success_now;

  assign completion_head = completion_valid && !count_zero && completion_slot == head.slot;
  assign completion_next = completion_valid && next_held && completion_slot == next.slot;
  assign answer_head     = answer_valid && !count_zero && answer_group == head.group;
  assign answer_next     = answer_valid && next_held && answer_group == next.group;

  assign head_complete_now = head_complete || completion_head;
  assign head_answered_now = head_answered || answer_head;
  assign head_success_now  = answer_head ? answer_success : head_success;
  assign next_complete_now = next_complete || completion_next;
  assign next_answered_now = next_answered || answer_next;
  assign next_success_now  = answer_next ? answer_success : next_success;

  // --------------------------------------------------------------------------
  // Head and next after this cycle
  // --------------------------------------------------------------------------

  // The write behind the head: the link word when it arrives this cycle
  entry_t upcoming;
  logic   upcoming_complete;
  logic   upcoming_answered;
  logic   upcoming_success;

  assign upcoming          = link_pending ? link_entry : next;
  assign upcoming_complete = link_pending ? link_complete : next_complete_now;
  assign upcoming_answered = link_pending ? link_answered : next_answered_now;
  assign upcoming_success  = link_pending ? link_success : next_success_now;

  entry_t head_new;
  logic   head_complete_new;
  logic   head_answered_new;
  logic   head_success_new;
  entry_t next_new;
  logic   next_complete_new;
  logic   next_answered_new;
  logic   next_success_new;

  // Head and next load in every clocked cycle; where the chain has no
  // head or next, the value loaded is not used. An attached write joins
  // only a group that is still unanswered after its decision cycle, so it
  // starts unanswered and waits for the broadcast.
  always_comb begin
    head_new          = head;
    head_complete_new = head_complete_now;
    head_answered_new = head_answered_now;
    head_success_new  = head_success_now;
    if (grant && !count_one) begin
      head_new          = upcoming;
      head_complete_new = upcoming_complete;
      head_answered_new = upcoming_answered;
      head_success_new  = upcoming_success;
    end else if (attach && (count_zero || (grant && count_one))) begin
      head_new          = attach_entry;
      head_complete_new = 1'b0;
      head_answered_new = 1'b0;
      head_success_new  = 1'b0;
    end
  end

  always_comb begin
    next_new          = upcoming;
    next_complete_new = upcoming_complete;
    next_answered_new = upcoming_answered;
    next_success_new  = upcoming_success;
    if (attach && ((grant && count_two) || (!grant && count_one))) begin
      next_new          = attach_entry;
      next_complete_new = 1'b0;
      next_answered_new = 1'b0;
      next_success_new  = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Eligibility, precomputed for both outcomes of the pick
  // --------------------------------------------------------------------------

  // The pick arrives late, so each outcome is prepared from flops and the
  // link word, and the grant only selects. An appended write is never
  // complete, so it never makes the new head ready.
  logic head_ready_now;
  logic next_ready_now;
  logic upcoming_ready;
  logic eligible_held;
  logic eligible_granted;

  assign head_ready_now   = head_complete_now && (head.follower || head.aborted || head_answered_now);
  assign next_ready_now   = next_complete_now && (next.follower || next.aborted || next_answered_now);
  assign upcoming_ready   = link_pending ? link_ready : next_ready_now;
  assign eligible_held    = !count_zero && head_ready_now;
  assign eligible_granted = !count_one && upcoming_ready;

  // --------------------------------------------------------------------------
  // Lifetime
  // --------------------------------------------------------------------------

  // A context frees two cycles after it runs empty, unless a write joins it
  // in between; the lookup stops seeing it one cycle before the free.
  logic idle;
  logic free_now;
  logic mark_passed_new;

  assign idle            = valid && count_zero && in_flight == '0;
  assign free_now        = dying && !attach;
  assign mark_passed_new = valid && (mark_passed || pass_issued == mark);

  logic [COUNT_WIDTH-1:0]  count_held;
  logic [COUNT_WIDTH-1:0]  count_granted;
  logic [FLIGHT_WIDTH-1:0] flight_held;
  logic [FLIGHT_WIDTH-1:0] flight_granted;

  assign count_held     = count + COUNT_WIDTH'(attach);
  assign count_granted  = count - COUNT_WIDTH'(!attach);
  assign flight_held    = in_flight - FLIGHT_WIDTH'(issued);
  assign flight_granted = in_flight + FLIGHT_WIDTH'(!issued);

  assign live         = valid && !free_now;
  assign match        = valid && stream == lookup_stream;
  assign freed        = free_now;
  assign link_pending = link_pending_q;
  assign link_needed  = count_three;
  assign next_slot    = next.slot;
  assign tail_read    = !count_zero && !count_one;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic enable;
  logic clock_request;
  logic context_clk;

  // Housekeeping comes from flops only, for the tracker's coarse gate
  assign housekeeping  = link_pending_q || (valid && !mark_passed) || idle || dying;
  // The gate opens on flop states only: a pick needs an eligible context,
  // an issue a write in flight, and an allocation or bank update a pending
  // decision on a valid context or on the next free one.
  assign enable        = rst || clock_request;
  assign clock_request = (deciding && (valid || candidate))
               || attach
               || eligible
               || in_flight != '0
               || completion_head
               || completion_next
               || answer_head
               || answer_next
               || housekeeping;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_ff @(posedge context_clk) begin
    if (rst) begin
      valid          <= 1'b0;
      dying          <= 1'b0;
      mark_passed    <= 1'b0;
      count          <= '0;
      in_flight      <= '0;
      link_pending_q <= 1'b0;
      eligible       <= 1'b0;
    end else begin
      valid          <= allocate || (valid && !free_now);
      dying          <= idle && !attach && !free_now;
      mark_passed    <= mark_passed_new;
      count          <= grant ? count_granted : count_held;
      in_flight      <= grant ? flight_granted : flight_held;
      link_pending_q <= grant && count_three;
      eligible       <= mark_passed_new && (grant ? eligible_granted : eligible_held);
    end
  end

  always_ff @(posedge context_clk) begin
    // A free context follows the decision, so it holds the right values in
    // the cycle it is allocated.
    if (!valid) begin
      stream <= allocate_stream;
      pasid  <= allocate_pasid;
      mark   <= allocate_mark;
    end
    if (park) begin
      bank_pointer <= park_bank_pointer;
    end
    if (attach) begin
      tail <= attach_entry.slot;
    end
    head          <= head_new;
    head_complete <= head_complete_new;
    head_answered <= head_answered_new;
    head_success  <= head_success_new;
    next          <= next_new;
    next_complete <= next_complete_new;
    next_answered <= next_answered_new;
    next_success  <= next_success_new;
  end

endmodule
