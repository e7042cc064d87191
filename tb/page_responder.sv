// ============================================================================
// page_responder.sv : software model answering page requests
// ============================================================================

`timescale 1ns / 1ps

module page_responder
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [35:0] req_page,
  input  logic [8:0]  req_group,
  input  logic [19:0] req_pasid,
  input  logic [7:0]  req_stream,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [8:0]  rsp_group,
  output logic [3:0]  rsp_code,
  output logic [7:0]  rsp_stream,
  output logic [19:0] rsp_pasid
);

  page_answer automatic_answers [$];
  bit         trace;
  page_answer current;
  bit         offering;
  int         cycle;
  int         requests;
  draw_source draws;

  initial begin
    draws = new(run_seed(), 3);
    current = null;
    offering = 0;
    trace = $test$plusargs("trace");
    cycle = 0;
    requests = 0;
    req_ready = 0;
    rsp_valid = 0;
    rsp_group = '0;
    rsp_code = '0;
    rsp_stream = '0;
    rsp_pasid = '0;
  end

  function automatic logic [3:0] pick_code();
    int draw;
    draw = draws.range(0, 99);
    if (draw < software_invalid_pct) begin
      return CODE_INVALID;
    end
    if (draw < software_invalid_pct + software_failure_pct) begin
      return draws.chance(50) ? CODE_FAILURE : 4'(draws.range(2, 14));
    end
    return CODE_SUCCESS;
  endfunction

  function automatic bit joinable(page_answer entry);
    longint key;
    key = page_key(entry.stream, entry.page);
    if (!software_join_guard) begin
      return 0;
    end
    if (key == lookup_offered && cycle - lookup_offered_cycle < JOIN_GUARD_CYCLES) begin
      return 1;
    end
    if (unproven_faults.exists(key) && unproven_faults[key] > 0 && lookup_taken.exists(key) &&
        cycle - lookup_taken[key] < 8 * JOIN_GUARD_CYCLES) begin
      return 1;
    end
    return lookup_taken.exists(key) && cycle - lookup_taken[key] < JOIN_GUARD_CYCLES;
  endfunction

  // queue an answer for the test, due after delay cycles
  function automatic page_answer answer(logic [8:0] group, logic [3:0] code, logic [7:0] stream,
                                        logic [19:0] pasid, int delay = 0);
    page_answer entry;
    entry = new();
    entry.group = group;
    entry.code = code;
    entry.stream = stream;
    entry.pasid = pasid;
    entry.due = cycle + delay;
    answer_queue.push_back(entry);
    return entry;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      automatic_answers.delete();
      answer_queue.delete();
      current = null;
      offering = 0;
      answer_offered = -1;
      req_ready <= 0;
      rsp_valid <= 0;
    end else begin

      // page requests
      if (req_valid && req_ready) begin
        requests++;
        if (software_auto) begin
          page_answer entry;
          entry = new();
          entry.group = req_group;
          entry.page = req_page;
          entry.code = pick_code();
          entry.stream = req_stream;
          entry.pasid = req_pasid;
          entry.due = cycle + draws.range(software_delay_min, software_delay_max) - 1;
          automatic_answers.push_back(entry);
        end
      end
      req_ready <= draws.chance(page_req_ready_pct);

      // page group response taken
      if (offering && rsp_ready) begin
        current.done = 1;
        current.handshake_cycle = cycle;
        current = null;
        offering = 0;
        answer_offered = -1;
        rsp_valid <= 0;
      end
    end
  end

  // The next response is chosen at the falling edge, once the lookups that
  // the TLB model offers from this cycle on are known. Queued answers go
  // first.
  always @(negedge clk) begin
    if (rst_n && !offering) begin
      if (answer_queue.size() > 0 && cycle >= answer_queue[0].due) begin
        current = answer_queue.pop_front();
        offering = 1;
      end else if (automatic_answers.size() > 0 && cycle >= automatic_answers[0].due &&
                   !joinable(automatic_answers[0])) begin
        current = automatic_answers.pop_front();
        answer_offered = page_key(current.stream, current.page);
        offering = 1;
      end
      if (offering) begin
        if (trace) begin
          $display("%0.3f ns cycle %0d: software offers index %h code %0d", $realtime, cycle, current.group,
                   current.code);
        end
        rsp_valid <= 1;
        rsp_group <= current.group;
        rsp_code <= current.code;
        rsp_stream <= current.stream;
        rsp_pasid <= current.pasid;
      end
    end
  end

endmodule
