// ============================================================================
// tlb_responder.sv : TLB model answering lookups in request order
// ============================================================================

`timescale 1ns / 1ps

module tlb_responder
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [35:0] req_page,
  input  logic [15:0] req_user,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [7:0]  rsp_stream,
  output logic [19:0] rsp_pasid,
  output logic        rsp_fault
);

  write_item answers [$];
  int        due [$];
  int        cycle;
  int        unknown_requests;
  draw_source draws;

  initial begin
    draws = new(run_seed(), 2);
    cycle = 0;
    unknown_requests = 0;
    req_ready = 0;
    rsp_valid = 0;
    rsp_stream = '0;
    rsp_pasid = '0;
    rsp_fault = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      answers.delete();
      due.delete();
      lookup_offered = -1;
      req_ready <= 0;
      rsp_valid <= 0;
    end else begin

      // lookup requests
      if (req_valid && req_ready) begin
        if (item_by_tag.exists(int'(req_user))) begin
          answers.push_back(item_by_tag[int'(req_user)]);
        end else begin
          unknown_requests++;
          $display("ERROR %0.3f ns: TLB request with user %h names no write", $realtime, req_user);
          answers.push_back(null);
        end
        due.push_back(cycle + draws.range(tlb_latency_min, tlb_latency_max) - 1);
      end
      req_ready <= draws.chance(tlb_req_ready_pct);

      // responses, in request order
      if (rsp_valid && rsp_ready) begin
        if (answers[0] != null) begin
          lookup_taken[page_key(answers[0].stream, answers[0].addr[47:12])] = cycle;
        end
        void'(answers.pop_front());
        void'(due.pop_front());
      end
      if (!rsp_valid || rsp_ready) begin
        longint key;
        key = -1;
        if (answers.size() > 0) begin
          if (answers[0] != null) begin
            key = page_key(answers[0].stream, answers[0].addr[47:12]);
          end
        end
        if (answers.size() > 0 && cycle >= due[0] && !tlb_pause &&
            (key < 0 || key != answer_offered || !software_join_guard)) begin
          rsp_valid <= 1;
          rsp_stream <= answers[0] == null ? 8'd0 : answers[0].stream;
          rsp_pasid <= answers[0] == null ? 20'd0 : answers[0].pasid;
          rsp_fault <= answers[0] == null ? 1'b0 : answers[0].fault;
          lookup_offered = key;
          lookup_offered_cycle = cycle;
        end else begin
          rsp_valid <= 0;
          lookup_offered = -1;
        end
      end
    end
  end

endmodule
