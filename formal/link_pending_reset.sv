// ============================================================================
// link_pending_reset.sv : miter of the context and its reset mutant
// ============================================================================

module link_pending_reset
  import fsq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   deciding,
  input  logic                   candidate,
  input  logic                   allocate,
  input  logic [7:0]             allocate_stream,
  input  logic [19:0]            allocate_pasid,
  input  logic [MARK_WIDTH-1:0]  allocate_mark,
  input  logic                   park,
  input  logic [1:0]             park_bank_pointer,
  input  logic                   attach,
  input  entry_t                 attach_entry,
  input  logic                   grant,
  input  entry_t                 link_entry,
  input  logic                   link_complete,
  input  logic                   link_answered,
  input  logic                   link_success,
  input  logic                   link_ready,
  input  logic                   completion_valid,
  input  logic [8:0]             completion_slot,
  input  logic                   answer_valid,
  input  logic [7:0]             answer_group,
  input  logic                   answer_success,
  input  logic                   issued,
  input  logic [MARK_WIDTH-1:0]  pass_issued,
  input  logic [7:0]             lookup_stream
);

  logic live_a, live_b, match_a, match_b, eligible_a, eligible_b, head_success_a, head_success_b;
  logic link_pending_a, link_pending_b, link_needed_a, link_needed_b, tail_read_a, tail_read_b;
  logic freed_a, freed_b, housekeeping_a, housekeeping_b;
  logic [19:0] pasid_a, pasid_b;
  logic [1:0] bank_pointer_a, bank_pointer_b;
  logic [7:0] stream_a, stream_b;
  entry_t head_a, head_b;
  logic [8:0] next_slot_a, next_slot_b, tail_a, tail_b;
  logic valid_a, valid_b, dying_a, dying_b, mark_passed_a, mark_passed_b;
  logic [COUNT_WIDTH-1:0] count_a, count_b;
  logic [FLIGHT_WIDTH-1:0] in_flight_a, in_flight_b;
  logic lpq_a, lpq_b;
  logic [MARK_WIDTH-1:0] mark_a, mark_b;
  logic [22:0] vhead_a, vhead_b, vnext_a, vnext_b;

  context_original original (
    .clk, .rst, .scan_en(1'b0), .deciding, .candidate, .allocate, .allocate_stream, .allocate_pasid,
    .allocate_mark, .park, .park_bank_pointer, .attach, .attach_entry, .grant, .link_entry, .link_complete,
    .link_answered, .link_success, .link_ready, .completion_valid, .completion_slot, .answer_valid,
    .answer_group, .answer_success, .issued, .pass_issued, .lookup_stream,
    .live(live_a), .match(match_a), .pasid(pasid_a), .bank_pointer(bank_pointer_a), .stream(stream_a),
    .eligible(eligible_a), .head(head_a), .head_success(head_success_a), .next_slot(next_slot_a),
    .link_pending(link_pending_a), .link_needed(link_needed_a), .tail(tail_a), .tail_read(tail_read_a),
    .freed(freed_a), .housekeeping(housekeeping_a),
    .view_valid(valid_a), .view_dying(dying_a), .view_mark_passed(mark_passed_a), .view_count(count_a),
    .view_in_flight(in_flight_a), .view_link_pending(lpq_a), .view_mark(mark_a), .view_head(vhead_a),
    .view_next(vnext_a)
  );

  context_mutant mutant (
    .clk, .rst, .scan_en(1'b0), .deciding, .candidate, .allocate, .allocate_stream, .allocate_pasid,
    .allocate_mark, .park, .park_bank_pointer, .attach, .attach_entry, .grant, .link_entry, .link_complete,
    .link_answered, .link_success, .link_ready, .completion_valid, .completion_slot, .answer_valid,
    .answer_group, .answer_success, .issued, .pass_issued, .lookup_stream,
    .live(live_b), .match(match_b), .pasid(pasid_b), .bank_pointer(bank_pointer_b), .stream(stream_b),
    .eligible(eligible_b), .head(head_b), .head_success(head_success_b), .next_slot(next_slot_b),
    .link_pending(link_pending_b), .link_needed(link_needed_b), .tail(tail_b), .tail_read(tail_read_b),
    .freed(freed_b), .housekeeping(housekeeping_b),
    .view_valid(valid_b), .view_dying(dying_b), .view_mark_passed(mark_passed_b), .view_count(count_b),
    .view_in_flight(in_flight_b), .view_link_pending(lpq_b), .view_mark(mark_b), .view_head(vhead_b),
    .view_next(vnext_b)
  );

  // Environment
  // Reset holds for the first two cycles, and every later reset lasts two
  // cycles or more, since the core reset lasts at least 16. SHORT_RESET
  // lets a reset last one cycle, and the proof must then fail.
  logic [1:0] age = 2'd0;
  logic       rst_1 = 1'b0;
  logic       rst_2 = 1'b0;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
    rst_1 <= rst;
    rst_2 <= rst_1;
  end

  always_comb begin
    if (age < 2'd2)
      assume (rst);
`ifndef SHORT_RESET
    if (age >= 2'd2 && rst_1 && !rst_2)
      assume (rst);
`endif

    // The release engine builds each grant from the eligible bits alone
    if (grant)
      assume (eligible_a);

    // Same start state
    if (age == 2'd0) begin
      assume (valid_a == valid_b && dying_a == dying_b && mark_passed_a == mark_passed_b);
      assume (count_a == count_b && in_flight_a == in_flight_b && lpq_a == lpq_b && eligible_a == eligible_b);
      assume (mark_a == mark_b && pasid_a == pasid_b && stream_a == stream_b && bank_pointer_a == bank_pointer_b);
      assume (tail_a == tail_b && vhead_a == vhead_b && vnext_a == vnext_b);
    end
  end

  // Equal from the third cycle on, wherever the value is used
  // link_pending and housekeeping may differ while reset is asserted, when
  // every clock gate is open and no pick is made. The link word is read
  // only once the count is two or more.
  always_comb begin
    if (age >= 2'd2) begin
      assert (valid_a == valid_b);
      assert (dying_a == dying_b);
      assert (count_a == count_b);
      assert (in_flight_a == in_flight_b);
      assert (eligible_a == eligible_b);
      assert (live_a == live_b);
      assert (match_a == match_b);
      assert (link_needed_a == link_needed_b);
      assert (tail_read_a == tail_read_b);
      assert (freed_a == freed_b);
      assert (mark_passed_a == mark_passed_b);
      assert (mark_a == mark_b);
      assert (pasid_a == pasid_b);
      assert (stream_a == stream_b);
      assert (bank_pointer_a == bank_pointer_b);
      assert (tail_a == tail_b);
      assert (vhead_a == vhead_b);
      assert (head_a == head_b);
      assert (head_success_a == head_success_b);
      if (!rst) begin
        assert (lpq_a == lpq_b);
        assert (link_pending_a == link_pending_b);
        assert (housekeeping_a == housekeeping_b);
      end
      if (count_a > COUNT_WIDTH'(1)) begin
        assert (vnext_a == vnext_b);
        assert (next_slot_a == next_slot_b);
      end
    end
  end

  // The mutant's register does differ from the original's
  always_comb begin
    cover (age == 2'd3 && lpq_b && !lpq_a);
  end

endmodule
